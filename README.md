# Bunting-RTU

Bunting-RTU is the ray traversal sequencer of a GPU ray-tracing core. It holds up to 288 rays in six identical
traversal partitions (48 ray slots each) and walks every ray through a top-level acceleration structure, into one level
of instances and through their bottom-level structures. Node tests go to three external intersection pipes and
instance transforms to an external transform unit. The block is built in ASAP7 at 937.5 MHz: six hardened partitions,
each with four SRAM macros, around a top-level spine.

![Traversal partition after global routing](runs/pictures/partition_grt.png)

The picture shows the partition of run C02 after global routing: the two ray stores on the west edge, the stack banks on
the north and south edges, the pins on the east edge that faces the spine, and the rows kept free beside the south-half
pins.

## Status

The design is not signed off. The RTL is frozen at commit 005fade: later RTL changes need a reason from a report, a
review or a failing test, given in their commit. The partition's outline is frozen at a core of 122.58 x 183.60 um, set
so that cells, taps and macros fill 54% of it within one point once the clock tree and repair have added their cells.
The partition has been taken through its clock tree and global routing with no overflow (run C05), but its detailed
routing has not yet converged: every run so far met about 22,000 violations in its first pass of 46 to 48 minutes at
8 threads, and C02 needed more than two and a half hours to bring them down to about 4,200. The top has been placed,
given its clock tree and globally routed on an abstract of the globally routed partition (run T06). GDS, hand-off
views from a routed partition and the full `signoff run` at both levels are open. The table gives each target against
its latest measured figure.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained node visits | at least 2987 per 1000 cycles (2.8 G/s) | 2998, bench run `workload` | V01 (732b45a) |
| Turnaround, result to next request | 8 cycles in the partition, 13 at the ports | 6 in the partition, 11 at the ports | B01 (0e8dbb6) |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 32 ps | slack not negative | partition after global route repair -28.9 ps (TNS -459.6 ps); top after its tree -65.1 ps (TNS -307.9 ps) on the north partitions' scan_out paths in func, -84.5 ps on C05's views | C05 (1b04ead), T06 (0de55b0) |
| Hold at SS and FF, 8 ps | slack not negative | partition after global route repair -3.8 ps at FF, -11.5 ps at SS; top after its tree met (+5.3 ps at FF on C05's views); routed figures open | C05 (1b04ead), T06 (0de55b0) |
| Partition cells | about 24,000 | 37,530 after synthesis (48 slots), 45,551 after global route | C05 (1b04ead) |
| Top cells | about 17,000 | 47,713 after synthesis, 63,470 after the tree | S01 (a4d6d98), T06 (0de55b0) |
| Partition utilization | 54% within one point | 54.4% after global route (detailed routing adds no cells) | C05 (1b04ead) |
| SLVT share | at most 32% at each level | partition 1.73% after global route, top 0.80% after its tree | V02 (28633ce) |
| Idle power | at most 15% of full load | 6.1% (estimate: partition after global route, top after its tree, parasitics from placement) | V02 (28633ce) |
| Partial-load power | at most 60% of full load | 46.0% (same estimate) | V02 (28633ce) |
| Static IR drop at 1.25 x full load | 3% per rail; 1.0% partition and 2.0% top | both levels added: VDD 1.24%, VSS 1.67%; partition VDD 1.03%, over its share at the clock input's buffer; top VDD 1.28%, VSS 1.45% (estimates) | V02 (28633ce) |
| Global route of the top | no overflow | after the tree, 270 after a 5-round probe, all but 2 in the keep-out row; the stage does not converge | T06 (0de55b0) |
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

- Detailed routing of the partition to zero violations. Every run met about 22,000 violations in its first pass of
  46 to 48 minutes at 8 threads, half of them on M2, spread evenly over the core (C02, C05). The locked routing limit
  keeps the partition on M1 to M6, which leaves M3 and M5 as its only vertical layers. The next run starts detailed
  routing first, with most of the machine's cores, then its ECO, GDS, views and the full `signoff run`.
- The top's global route after its tree, with no overflow (design review DR-1), then its routing, GDS and the full
  `signoff run` on the routed partition's views.
- The north partitions' chains end about 280 ps from their `scan_out` pins, so their scan paths miss the top's func
  budget by up to 84.5 ps: the partition's chains should end beside their scan pins.
- A transform skid gate enable at the top misses setup by 17.3 ps after the tree.
- The partition's VDD drop at 1.25 times full load reads 1.03% against its 1.0% share, at its clock input buffer.
- Routed figures for power, IR, SLVT share and port clocks, flat timing across the levels, and the scan shift
  simulation on the final netlists.
