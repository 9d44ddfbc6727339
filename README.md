# Bunting-RTU

Bunting-RTU is the ray traversal sequencer of a GPU ray-tracing core. It holds up to 288 rays in six identical
traversal partitions (48 ray slots each) and walks every ray through a top-level acceleration structure, into one level
of instances and through their bottom-level structures. Node tests go to three external intersection pipes and
instance transforms to an external transform unit. The block is built in ASAP7 at 937.5 MHz: six hardened partitions,
each with four SRAM macros, around a top-level spine.

![Traversal partition after detailed routing](runs/pictures/partition_route.png)

The picture shows the partition of run C05 after detailed routing: the two ray stores on the west edge, the stack banks
on the north and south edges, the pins on the east edge that faces the spine, and the rows kept free beside the
south-half pins.

## Status

The design is not signed off. The RTL is frozen at commit 005fade: later RTL changes need a reason from a report, a
review or a failing test, given in their commit. The partition's outline is frozen at a core of 122.58 x 183.60 um, set
so that cells, taps and macros fill 54% of it within one point once the clock tree and repair have added their cells.
The partition of run C05 is routed: detailed routing took 4 h 13 min at 11 threads and left one violation. On its
extracted wires it misses setup at SS by 51.7 ps, and the ECO stage cannot repair setup on the routed database
(RSZ-0074 in every form tried), so its ECO, final database, GDS, views and the full `signoff run` are open. Run C07,
which ends each scan chain at its own pins and moves the M5 straps for the clock input's drop, reached global routing
with -12.6 ps of setup and met hold, and is the database that the next detailed route starts from. The top routes
globally with no overflow after its tree (run T07, on an abstract of C05's globally routed partition); its detailed
route needs more memory than was free beside the partition's. The table gives each target against its latest
measured figure.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained node visits | at least 2987 per 1000 cycles (2.8 G/s) | 2998, bench run `workload` | V01 (732b45a) |
| Turnaround, result to next request | 8 cycles in the partition, 13 at the ports | 6 in the partition, 11 at the ports | B01 (0e8dbb6) |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 32 ps | slack not negative | partition routed and extracted -51.7 ps (TNS -4108.0 ps); C07 after global route repair -12.6 ps; top after global route repair -46.3 ps (TNS -3309.6 ps), after its tree -102.8 ps on the north partitions' scan_out paths | C05 (1b04ead), C07 (69de4a1), T07 (0b541fe) |
| Hold at SS and FF, 8 ps | slack not negative | partition routed and extracted -3.4 ps at FF, -5.1 ps at SS; C07 after global route repair +3.8 ps at FF; top after global route repair -10.1 ps at FF | C05 (1b04ead), C07 (69de4a1), T07 (0b541fe) |
| Partition cells | about 24,000 | 37,530 after synthesis (48 slots), 45,551 after global route | C05 (1b04ead) |
| Top cells | about 17,000 | 47,713 after synthesis, 63,470 after the tree | S01 (a4d6d98), T06 (0de55b0) |
| Partition utilization | 54% within one point | 54.4% after global route (detailed routing adds no cells) | C05 (1b04ead) |
| SLVT share | at most 32% at each level | partition 1.73% after global route, top 0.80% after its tree | V02 (28633ce) |
| Idle power | at most 15% of full load | 6.1% (estimate: partition after global route, top after its tree, parasitics from placement) | V02 (28633ce) |
| Partial-load power | at most 60% of full load | 46.0% (same estimate) | V02 (28633ce) |
| Static IR drop at 1.25 x full load | 3% per rail; 1.0% partition and 2.0% top | both levels added: VDD 1.24%, VSS 1.67%; partition VDD 1.03%, over its share at the clock input's buffer; top VDD 1.28%, VSS 1.45% (estimates) | V02 (28633ce) |
| Global route of the top | no overflow | 0 after the tree, in 3 extra rounds | T07 (0b541fe) |
| Detailed route of the partition | no violation | 1 (M4 spacing at an SRAM pin) after 4 h 13 min at 11 threads | C05 (1b04ead) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | V01 (732b45a) |
| Mutants | 26 of 30, and 14 of 20 in control | top 26 and 20; partition 26 and 18 | V02 (bca7008) |
| Four-state simulation | no unknown control output after reset | passes | V01 (732b45a) |
| Scan shift | every chain shifts | all 29 chains shift on the partition's globally routed and the top's placed netlists | V02 (e7f8660) |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench, coverage and mutants pass at both levels; the full run is open | V02 (bca7008) |

Runs C05, T06 and V02 ran on the RTL of 005fade (the top's RTL is unchanged since a365539), with the flow and scripts
as the named commits hold them. Every top figure rests on views of a globally routed partition, not a routed one. The
runs table is [runs/runs.rst](runs/runs.rst), and each run that decided something has a record there.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification data |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench and the SRAM simulation models |
| `model/` | reference model of the traversal and the test case generator |
| `tests/cases/` | generated scenes, rays and expected results |
| `flow/` | Tcl flow library (`flow/lib/`) and each level's setup, floorplan, clock and constraints |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits |
| `scripts/` | floorplan and scan check, bump generator, layout picture, and the project's own checks: scan shift, four-state simulation, power shares, IR map, SLVT share, clock report, flat timing |
| `mk/` | make targets of the project's own checks |
| `runs/` | runs table, run records, pictures and report excerpts |

## Tools

You need the tools installed on this machine: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout's Python module, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off. The reference model needs only Python 3.

## Building

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through global
placement with its constraint, macro and supply checks, the floorplan and scan check, and `signoff run --early` at both
levels. The four groups run side by side with three threads each and took 20 minutes on a clean checkout. Misses that may land stand
in `signoff/pending`, one row each with its figure.

`make signoff` rebuilds both levels from the RTL to GDS, runs `signoff run` at each level, and then the project's own
checks. It takes hours, and every step runs even after one has failed.

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `gpl`, `place` | partition stages under `build/traversal_partition/` |
| `make cts`, `grt`, `route`, `eco`, `final`, `gds`, `views` | partition clock tree, routing, ECO on the routed design, GDS and hand-off views |
| `make place-top`, `cts-top`, `grt-top`, `final-top`, `gds-top` | top stages under `build/bunting_rtu/` |
| `make bumps-top`, `grid-ir-top`, `route-top` | the bumps' feed points, early drop at the bumps, the spine cut table of the global route |
| `make scan-sim`, `four-state` | scan shift through every chain, four-state simulation of the top |
| `make power-share`, `ir-map` | idle and partial-load power shares, IR map at 1.25 times full load |
| `make vt-share`, `clock-report`, `flat-timing` | SLVT share, utilization and port clocks, flat timing across the levels |
| `python3 model/generate.py` | regenerates `tests/cases/` |

Each stage saves its database and reruns only when the content of its inputs changes.

## Open items

- Setup on the routed partition. The ECO stage's repair stops with RSZ-0074 on a routed database, and its detailed
  route reroutes every net (about four hours here), so timing must close at global routing with the extracted
  wires' 23 ps in hand, or the ECO must route only the nets that it changes.
- Detailed routing of C07, then its ECO, GDS, views and the full `signoff run`. Detailed routing of the partition takes
  about four hours, whatever the thread count beyond eight, so it starts first in a session.
- The top's detailed route (design review DR-1), which held 22.4 GB at 4 threads in its first pass, then its GDS and
  the full `signoff run` on the routed partition's views.
- The north partitions' `scan_out` paths miss the top's func budget by up to 102.8 ps on C05's views. C07's chains end
  at their pins, which gives 67 to 124 ps back at the partition.
- Gate enables fed from ports at the top: `pipe0_req_ready` into the crossbar's pipe 0 output gates misses by 27.2 ps
  after global route repair. The tree stage now clocks such gates one buffer later, which has not run in the flow.
- The partition's VDD drop at 1.25 times full load read 1.03% against its 1.0% share (V02), at its clock input buffer.
  C07 moves the M5 straps there, and its drop has not been measured.
- Routed figures for power, IR, SLVT share and port clocks, flat timing across the levels, and the scan shift
  simulation on the final netlists.
