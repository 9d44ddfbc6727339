# Bunting-RTU

Bunting-RTU is the ray traversal sequencer of a GPU ray-tracing core. It holds up to 288 rays in six identical
traversal partitions (48 ray slots each) and walks every ray through a top-level acceleration structure, into one level
of instances and through their bottom-level structures. Node tests go to three external intersection pipes and
instance transforms to an external transform unit. The block is built in ASAP7 at 937.5 MHz: six hardened partitions,
each with four SRAM macros, around a top-level spine.

![Traversal partition after detailed routing](runs/pictures/partition_route.png)

The picture shows the partition of run C07 after detailed routing and its ECO: the two ray stores on the west edge,
the stack banks on the north and south edges, the pins on the east edge that faces the spine, and the rows kept free
beside the south-half pins.

## Status

The design is not signed off. The RTL is frozen at commit 005fade: later RTL changes need a reason from a report, a
review or a failing test, given in their commit. The partition's outline is frozen at a core of 122.58 x 183.60 um, set
so that cells, taps and macros fill 54% of it within one point once the clock tree and repair have added their cells.

The partition of run C07 is routed, through its ECO, to GDS and hand-off views. Detailed routing took 3 h 34 min at
12 threads and left one violation, at the north-east corner of the active ray store, as in run C05. The ECO stage swaps
cells between their LVT, RVT and SLVT twins on the extracted wires, which changes no wire: it took setup at SS from
-37.0 ps to +12.1 ps and hold at FF from -3.8 ps to +3.2 ps (run E01 gives the method). Its full `signoff run` reads setup
at +8.6 ps and hold at +3.2 ps over every mode and corner, and passes drc, lvs, gate-level simulation, equivalence,
power and IR. Besides a stale pending row of the slack check, since removed, it fails routing on that one violation
and clocks on one leaf of the tree, which gives the flops of
`node_req_data[4]` 66.6 ps of clock slew at TT (limit 60 ps) and clocks that register 57.4 ps ahead of the port
registers' mean at SS (limit 53.3 ps). Both stand in `signoff/pending`.

The top routes globally with no overflow and meets setup and hold on its global routes (run T08, on views of C07's
globally routed partition, and again on the routed partition's views). Its detailed route has not run to the end: the
router keeps 22 to 30 MB for every spine tile that it has routed, and a trial at 6 threads passed 25 GB before a fifth
of its first pass. The rails' V1 arrays, half of that memory, now have a coarser cut pitch that has not yet run. The
top's GDS and its full `signoff run` are therefore open. The table gives each target against its latest measured
figure.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained node visits | at least 2987 per 1000 cycles (2.8 G/s) | 2998, bench run `workload` | V01 (732b45a) |
| Turnaround, result to next request | 8 cycles in the partition, 13 at the ports | 6 in the partition, 11 at the ports | B01 (0e8dbb6) |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 32 ps | slack not negative | partition routed: +8.6 ps at sign-off; flow's extraction -37.0 ps before the ECO and +12.1 ps after it; top after global route repair +3.9 ps, +1.4 ps on the routed partition's views | C07 (8bde6a5), T08 (1a2f7c5) |
| Hold at SS and FF, 8 ps | slack not negative | partition routed: +3.2 ps at sign-off; flow's extraction +3.2 ps at FF after the ECO; top after global route repair +6.0 ps at FF, +3.8 ps on the routed partition's views | C07 (8bde6a5), T08 (1a2f7c5) |
| Partition cells | about 24,000 | 37,530 after synthesis (48 slots), 45,958 routed | C07 (8bde6a5) |
| Top cells | about 17,000 | 47,713 after synthesis, 64,443 after global route repair | S01 (a4d6d98), T08 (1a2f7c5) |
| Partition utilization | 54% within one point | 54.49% on the final database (clock report) | C07 (8bde6a5) |
| SLVT share | at most 32% at each level | partition 3.68% routed, after the ECO; top 1.05% after global route | C07 (8bde6a5), T08 (1a2f7c5) |
| Idle power | at most 15% of full load | 6.2% (5.502 of 89.047 mW); partition routed with extracted wires, top after global route with parasitics from placement | C07 (8bde6a5), T08 (1a2f7c5) |
| Partial-load power | at most 60% of full load | 46.0% (40.938 mW), same netlists | C07 (8bde6a5), T08 (1a2f7c5) |
| Static IR drop at 1.25 x full load | 3% per rail; 1.0% partition and 2.0% top | partition routed VDD 0.65%, VSS 0.65%; top VDD 1.32%, VSS 1.65% (placed grid of T08, before the V1 pitch change); both added VDD 0.88%, VSS 1.42% ([partition](runs/pictures/ir_partition.png), [top](runs/pictures/ir_top.png)) | C07 (8bde6a5), T08 (1a2f7c5) |
| Global route of the top | no overflow | 0 after the tree, in 2 extra rounds | T08 (1a2f7c5) |
| Detailed route of the partition | no violation | 1 (M4 spacing at the active ray store's north-east corner) after 3 h 34 min at 12 threads | C07 (69de4a1) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | V01 (732b45a) |
| Mutants | 26 of 30, and 14 of 20 in control | top 26 and 20; partition 26 and 18 | V02 (bca7008) |
| Four-state simulation | no unknown control output after reset | passes | V01 (732b45a) |
| Scan shift | every chain shifts | all 4 chains of the routed partition (final netlist of C07); all 29 on the top's placed netlist | C07 (8bde6a5), V02 (e7f8660) |
| Sign-off | SIGNOFF PASS at both levels | partition: full run fails routing (one marker) and clocks (one leaf), both pending, with 24 checks passing; top: lock, design, bench, coverage and mutants pass, and its full run waits on its detailed route | C07 (8bde6a5), V02 (bca7008) |

Run C07's detailed route ran with the flow of 69de4a1, its ECO, final stage and GDS with that of 8bde6a5, and all of
C07 on the RTL of 005fade (the top's RTL is unchanged since a365539). Every top figure rests on views of the partition,
not on a routed top. The runs table is [runs/runs.rst](runs/runs.rst), and each run that decided something has a
record there.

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
| `make cts`, `grt`, `route`, `eco`, `final`, `gds`, `views` | partition clock tree, routing, flavour swaps on the extracted routed wires, GDS and hand-off views |
| `make place-top`, `cts-top`, `grt-top`, `final-top`, `gds-top` | top stages under `build/bunting_rtu/` |
| `make bumps-top`, `grid-ir-top`, `route-top` | the bumps' feed points, early drop at the bumps, the spine cut table of the global route |
| `make scan-sim`, `four-state` | scan shift through every chain, four-state simulation of the top |
| `make power-share`, `ir-map` | idle and partial-load power shares, IR map at 1.25 times full load |
| `make vt-share`, `clock-report`, `flat-timing` | SLVT share, utilization and port clocks, flat timing across the levels |
| `python3 model/generate.py` | regenerates `tests/cases/` |

Each stage saves its database and reruns only when the content of its inputs changes.

## Open items

- The partition's last routing marker, at the north-east corner of the active ray store, came back in runs C05 and
  C07. The next floorplan keeps M4 out of the strip above that corner.
- One leaf of the partition's tree, at `node_req_data[4]`, misses sign-off's clock slew at TT and port skew at SS by
  a few ps. The ECO keeps clock cells as built, so the tree stage must mend it in the next run.
- The top's detailed route. The router keeps 22 to 30 MB for every spine tile it has routed, and half of that came
  from the rails' V1 arrays, which now have a 0.54 um cut pitch. The top rebuilds from its grid stage (about 80 min
  at 3 threads) and needs 35 GB or more for its route, then its ECO, GDS and full `signoff run` on the routed
  partition's views.
- The top's drop on its new grid, whose rail vias now have a 0.54 um cut pitch, has not been measured.
- Flat timing across both levels and the top's scan shift simulation wait on the top's final database.
