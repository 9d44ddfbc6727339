# Bunting-RTU

Bunting-RTU is the ray traversal sequencer of a GPU ray-tracing core. It holds up to 288 rays in six identical
traversal partitions (48 ray slots each) and walks every ray through a top-level acceleration structure, into one level
of instances and through their bottom-level structures. Node tests go to three external intersection pipes and
instance transforms to an external transform unit. The block is built in ASAP7 at 937.5 MHz: six hardened partitions,
each with four SRAM macros, around a top-level spine.

![Traversal partition after detailed routing](runs/pictures/partition_route.png)

The picture shows the partition of run C13 after detailed routing and its ECOs: the two ray stores on the west edge,
the stack banks on the north and south edges, the pins on the east edge that faces the spine, and the rows kept free
beside the south-half pins.

## Status

The design is not signed off. The RTL is frozen at commit 005fade, and each later RTL change gives its reason from a
report, a review or a failing test in its commit; the last one (7954e7b) mends the counter crossing after an APB
reset. The partition's outline is frozen at a core of 122.58 x 183.60 um, so that cells, taps and macros fill 54%
of it within one point once the clock tree and repair have added their cells.

The SRAM macros have a typical view only. Their SS and FF views are that view scaled by the kit's own flop's
clock-to-output ratios (the specification's timing section gives the basis), so every setup and hold figure of the
partition, and every top figure built on the partition's views, is an estimate. Figures of runs before C12 rest on
the typical view itself under a 10% derate and are marked so below.

Run C12 rebuilt the partition from synthesis on those views. It missed hold on the two registers behind one input,
`transform_rsp_data[88]` (-17.0 ps at SS at sign-off), and 9 register clock pins of one leaf of stack bank 1
exceeded the 60 ps clock edge at TT (64.6 ps). Run C13 mended both on the routed database with the hold and clock
leaf ECO stage: four delay cells, one clock buffer among the leaf's 18 registers, and a detailed route of only the
nets that changed. The partition now routes clean, meets setup (+9.0 ps at sign-off) and hold (at least 1.6 ps
at FF and 4.9 ps at SS), every SRAM path meets setup by at least 89.5 ps at SS, and its whole `signoff run` gives
SIGNOFF PASS on the scaled SRAM views. Its GDS and views are written; the top's stages from its flavour ECO on (T19, T20) time it on them.

Run T19 built the top on the current RTL to GDS. Its global placement holds the result return in a fence north
of the keep-out's row, which took setup after the place stage from -390.1 ps (T18) to -42.4 ps, and it routes
globally without overflow and in detail with no violation. Run T20 added a timing ECO stage on T19's routed
database (`make DESIGN=bunting_rtu close`). The stage counts the port delays from the reference register that
sign-off's slow corner chooses, after which the flow's extraction reads the same slack as sign-off; it delays the
node-visit counter's clock gate, clocks the synchronized reset's register one tree level earlier, buffers the
partition inputs with slow edges, and adds delay cells, and it routes only the nets that it changed, clean.
On T20's final database the top's whole `signoff run` passes every group but slack and clocks (see Open items;
electrical passed all its items and failed only on its pending row, now removed), and the top's floorplan and scan
check passes. Run T21 tried a port register clock ECO on T20's routed database (`make DESIGN=bunting_rtu skew`):
on the flow's extraction it left 88 port registers beyond 5% of the period from the mean clock arrival instead of
512, but broke hold (-30.8 ps at FF) and setup between the register tree's leaves that it fed one level up, so the
final stage still reads T20's database and T21 was not signed off. Its rerun with whole branches only (T22) left 50
port registers outside the window, setup at -80.6 ps (T20: -81.8 ps) and hold at -6.5 ps at FF on the flow's
extraction; it was not signed off either. Top figures from T15 to T17 are on the RTL before the mend and on the
typical SRAM view.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained node visits | at least 2987 per 1000 cycles (2.8 G/s) | 2998, bench run `workload` | V01 (732b45a); again at 7954e7b |
| Turnaround, result to next request | 8 cycles in the partition, 13 at the ports | 6 in the partition, 11 at the ports | B01 (0e8dbb6) |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 32 ps | slack not negative | partition, estimate on the scaled SRAM views: +9.0 ps at sign-off, +5.5 ps on the flow's extraction after the hold ECO; SRAM read paths +89.5 ps and more; top, estimate on C13's views: -19.6 ps at sign-off on T20's final database (7 endpoints, input ports into clock gate enables), output setup -84.7 ps (9 endpoints: north partitions' scan outputs against their outside delay, and the reset to `hit_out_valid`), -81.8 ps on the flow's extraction (missed) | C13 (7d8d556), T20 (eb893ab) |
| Hold at SS and FF, 8 ps | slack not negative | partition, estimate on the scaled SRAM views: +4.9 ps at SS, +3.9 ps at TT, +1.6 ps at FF at sign-off after the hold ECO (C12: -17.0 ps at SS behind `transform_rsp_data[88]`); top, estimate on C13's views: -2.3 ps at SS (26 endpoints, the top's transform response bus into u_partition_0), -2.1 ps at TT and -0.8 ps at FF at sign-off on T20's final database (missed) | C13 (7d8d556), T20 (eb893ab) |
| Partition cells | about 24,000 | 37,530 after synthesis (48 slots), 45,155 routed | C12 (db122b9), C13 (7d8d556) |
| Top cells | about 17,000 | 46,959 after synthesis; 66,607 on the final database (taps left out) | T18 (ba04ad3), T20 (eb893ab) |
| Partition utilization | 54% within one point | 54.2% on the final database (flow's report) | C13 (7d8d556) |
| SLVT share | at most 32% at each level | partition 4.2% on the final database (flow's report); top 5.3% on T20's (flow's report) | C13 (7d8d556), T20 (eb893ab) |
| Idle power | at most 15% of full load | 6.2% (5.680 of 91.474 mW), on the routed final netlists and extracted wires of C10 and T15 (typical SRAM view, RTL before the mend) | T16 (f555e16) |
| Partial-load power | at most 60% of full load | 46.2% (42.244 mW), same netlists | T16 (f555e16) |
| Static IR drop at 1.25 x full load | 3% per rail; 1.0% partition and 2.0% top | partition VDD 0.64%, VSS 0.59%; top VDD 1.53%, VSS 1.83%; both added VDD 0.88%, VSS 1.37%, on the routed final databases of C10 and T15 ([partition](runs/pictures/ir_partition.png), [top](runs/pictures/ir_top.png)) | T16 (f555e16) |
| Global route of the top | no overflow | 0 on T19 (T18 overflowed and was stopped) | T19 (b940256) |
| Detailed route of the partition | no violation | 0 after the route stage and after the hold ECO's route of the changed nets, and sign-off's routing check passes | C12 (db122b9), C13 (7d8d556) |
| Detailed route of the top | no violation | 0 after the router's sixteenth pass (T19), and after the hold and timing ECOs' routes of the changed nets; sign-off's routing and drc checks pass on T20 | T19 (b940256), T20 (eb893ab) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | V01 (732b45a) |
| Mutants | 26 of 30, and 14 of 20 in control | top 26 and 20; partition 26 and 18 | V02 (bca7008) |
| Four-state simulation | no unknown control output after reset | passes | 7954e7b, again at 7d8d556 |
| Scan shift | every chain shifts | all 4 chains of the routed partition (final netlist of C13, 11,064 flops); all 29 on the top's final netlist of T20 (80,988 flops) | C13 (7d8d556), T20 (eb893ab) |
| Floorplan and scan targets | keep-out, pin sides, partitions, channels, layers, chains | partition passes on its global placement in CI; top passes on its floorplan and grid in CI and on T20's final database (`make check-floorplan-top-final`) | C12 (db122b9), T20 (eb893ab) |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS on C13 (on the scaled SRAM views, so its timing is an estimate); top: the whole `signoff run` on T20's final database passes every group but slack and clocks, which stay open | C13 (7d8d556), T20 (eb893ab) |

The runs table is [runs/runs.rst](runs/runs.rst), and each run that decided something has a record there.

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
| `scripts/` | floorplan and scan checks of both levels, SRAM corner views, bump generator, layout picture, and the project's own checks: scan shift, four-state simulation, power shares, IR map, SLVT share, clock report, flat timing |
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
placement with its constraint, macro and supply checks and its floorplan and scan check, `signoff run --early` at
both levels, and the top's floorplan and grid on interim views of the partition's global placement with the top's
floorplan check. The groups run side by side with three threads each and took 19 minutes on a clean checkout
beside a detailed route. Misses that may land stand
in `signoff/pending`, one row each with its figure.

`make signoff` rebuilds both levels from the RTL to GDS, runs `signoff run` at each level, and then the project's own
checks. It takes hours, and every step runs even after one has failed.

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `gpl`, `place` | partition stages under `build/traversal_partition/` |
| `make cts`, `grt`, `route`, `eco`, `hold`, `final`, `gds`, `views` | partition clock tree, routing, flavour swaps on the extracted routed wires, delay cells on the hold endpoints that remain and a buffer in each slow clock leaf, GDS and hand-off views |
| `make place-top`, `cts-top`, `grt-top`, `final-top`, `gds-top` | top stages under `build/bunting_rtu/` |
| `make DESIGN=bunting_rtu close` | the top's timing ECO on its hold stage database: the port reference pin that sign-off's slow corner chooses, clock delay for a counter whose registers miss setup, an earlier clock for registers that start short output paths, smaller delay cells and SLVT on short setup paths, delay cells at short hold endpoints, buffers at partition inputs with slow edges, and a detailed route of only the nets it changes; the final stage reads its database |
| `make DESIGN=bunting_rtu skew` | a trial that the final stage does not read (T21 at 084e145, T22 at 46a137f): the top's port register clock ECO on the timing ECO's database, which moves whole branches of the tree toward the mean clock arrival (and on T21 fed late leaves one level up), strengthens slow leaf drivers, adds delay cells, routes the output paths that miss setup on M4 to M7, and routes only the nets it changes |
| `make DESIGN=bunting_rtu wire` | the top's wire ECO on its routed database: buffers on the nets that break the slew limit or slow setup on extracted wires, delay cells on hold misses, clock buffers for slow register clock edges, and a detailed route of only the nets it changes; with `WIRE_ECO=1` the flavour ECO reads its database, and without it the route stage's, since the stage's detailed route has not yet been seen to end (T16) |
| `make bumps-top`, `grid-ir-top`, `route-top` | the bumps' feed points, early drop at the bumps, the spine cut table of the global route |
| `make scan-sim`, `four-state` | scan shift through every chain, four-state simulation of the top |
| `make power-share`, `ir-map` | idle and partial-load power shares, IR map at 1.25 times full load |
| `make vt-share`, `clock-report`, `flat-timing` | SLVT share, utilization and port clocks, flat timing across the levels |
| `make sram-paths` | slack of the partition's SRAM read and write paths |
| `make check-floorplan-top` | the top's floorplan and scan check on its latest database; `make signoff` runs it on the final one |
| `python3 model/generate.py` | regenerates `tests/cases/` |

Each stage saves its database and reruns only when the content of its inputs changes.

## Open items

- The top misses setup on T20's final database at sign-off: output setup by 84.7 ps and setup by 19.6 ps (run
  T20). The north partitions' scan outputs cross about 400 um of spine to their south-edge ports under the func
  mode's 425 ps outside delay, through repeaters whose wires lie mostly on M2 and M3; the global router has no
  per-net layer range, so the ECO could not move them up (run T20). The synchronized reset still reaches
  `hit_out_valid` 31.3 ps late on the flow's extraction after its register was clocked one level earlier. Input
  ports into clock gate enables miss by up to 19.6 ps.
- Hold misses by 2.3 ps at SS on 26 endpoints (the top's transform response bus into u_partition_0), 2.1 ps at TT
  and 0.8 ps at FF at sign-off (run T20). Flat timing of both levels reads setup -102.3 ps at SS on input ports and
  hold -20.7 ps at SS and -8.9 ps at FF into u_partition_0's transform response link; in its shift mode setup is
  met and hold misses on the same paths by the same figures (T20).
- Sign-off's clocks group: 511 of 4,770 port registers lie more than 5% of the period from the mean clock arrival
  at SS (worst 132.2 ps late, in the result return's queues, three tree levels below their clock gates), and 12
  register clock pins exceed the 60 ps edge at TT. An ECO that moved each leaf's far port registers to another
  tree net was tried and dropped (run T20). A second ECO, which moved whole branches and fed late leaves one level
  up, brought the count to 88 on the flow's extraction but broke hold and setup between the fed leaves (run T21);
  with whole branches only it left 50 and a hold miss of 6.5 ps at FF (run T22, not signed off). The ungated
  register tree's late leaves beside the keep-out belong to the tree stage.
- Power shares and the IR map on routed netlists are T15's and C10's figures (run T16), on the typical SRAM view
  and the RTL before the mend; sign-off's power and ir groups pass on T20.
- In the top's scan settings the exclusion pattern does not match the reset synchronizers' second flops, which
  synthesis names `clk_reset_n` and `apb_reset_n`; they stay out of the chains only because their cell has no scan
  twin. The top's floorplan check notes it.
