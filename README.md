# Bunting-RTU

Bunting-RTU is the ray traversal sequencer of a GPU ray-tracing core. It holds up to 288 rays in six identical
traversal partitions (48 ray slots each) and walks every ray through a top-level acceleration structure, into one level
of instances and through their bottom-level structures. Node tests go to three external intersection pipes and
instance transforms to an external transform unit. The block is built in ASAP7 at 937.5 MHz: six hardened partitions,
each with four SRAM macros, around a top-level spine.

![Traversal partition after detailed routing](runs/pictures/partition_route.png)

The picture shows the partition of run C09 (equal to C10) after detailed routing and its ECO: the two ray stores on the west edge,
the stack banks on the north and south edges, the pins on the east edge that faces the spine, and the rows kept free
beside the south-half pins.

## Status

The design is not signed off. The RTL is frozen at commit 005fade: later RTL changes need a reason from a report, a
review or a failing test, given in their commit. The partition's outline is frozen at a core of 122.58 x 183.60 um, set
so that cells, taps and macros fill 54% of it within one point once the clock tree and repair have added their cells.

The partition is signed off: on run C09, routed clean through its ECO to GDS and hand-off views, the full `signoff run`
ends in SIGNOFF PASS, with routing, clocks, drc, lvs, gate-level simulation, equivalence, power, IR and the rest
passed. Setup is met by +8.1 ps and hold by +4.2 ps over every mode and corner. C09 reran C08's partition from its clock tree stage with the
global route stage's two repair rounds (the second on the new routes), which cleared C08's 6.7 ps hold miss; detailed
routing took 1 h 37 min at 12 threads and left no violation. The ECO stage swaps cells between their LVT, RVT and
SLVT twins on the extracted wires, which changes no wire (run E01 gives the method): it took setup at SS from
-36.5 ps to +12.3 ps.

The partition's timing views now carry an 80 ps transition limit on each data input, with setup figures taken at an
80 ps edge (the specification's timing section). Without it, the top drove the partitions' inputs with a median edge
of 135 ps on its global routes (784 ps at one scan input), which the model's figures did not see and flat timing did.

The top was rebuilt on those views and on the partition's abstract over its whole outline (run T11), and again
from its tree stage with HB delay cells for hold repair and clock delay buffers on its earliest port registers
(run T12), whose detailed route held at a few violations at the keep-out's corners (T12 to T14). The route stage
now moves the keep-out's edges onto the tracks, grows it on M4 to M6 by the wide-metal spacing, and stops the
router at pass 30 before a repair step. Both levels were then rebuilt from synthesis on a new build folder: the
partition (run C10) came out equal to C09 at every stage and signs off again with SIGNOFF PASS, and the top (run
T15), placed on interim views of C10's tree stage and built from its tree on C10's routed views, routes globally
with no overflow and in detail with no violation (clean in the router's seventeenth pass, 1 h 45 min at 14
threads). On its extracted wires the top misses setup by 43.1 ps and hold by 10.3 ps at FF after the flavour ECO,
on wire paths that need buffers; its GDS and views were written, and its whole `signoff run` did not run.

Sign-off's layout and timing checks on T15's final database (run T16) pass grid, placement, macros, routing,
power, IR, parasitics, corners, sdc, constrained and exceptions; they fail electrical (178 pins over the slew
limit, among them partition inputs with edges of up to 1 ns on long unbuffered spine wires, and one input without a
port buffer) and clocks (7 register clock pins over 60 ps at TT), and sign-off's slack is -23.1 ps setup and
-4.3 ps hold. The crossings check passes with the corrected `[[crossing]]` entries. A wire ECO stage
(`flow/bunting_rtu/wire.tcl`) buffers those nets on the routed database and routes only what it changes, but its
detailed route stopped twice at pins without access and took up a fifth of the nets each time; it has not yet
written a database.

Both levels were rebuilt from synthesis once more on a new machine, where T15's databases did not survive. The
partition (run C11) equals C10 at every stage and its full `signoff run` ends in SIGNOFF PASS again. The top (run
T17) has a new global route stage that repairs the design rules around its setup rounds and buffers slow clock
sinks; its detailed route stopped at the router's limit of 30 passes with 27 markers at the keep-out's east
corners (2 h 12 min at 14 threads), and its repair step was stopped in its seventh pass at 67 markers, so no routed top database,
GDS or views exist now. A flavour ECO on a copy of the router's database reads setup -68.4 ps and hold -30.1 ps at
FF, worse than T15: a late clock leaf and the reset register's long fan-out to the pipe ready outputs, and 78 pins
over the slew limit on high-fanout nets of small placement buffers. The table gives each target against its
latest measured figure.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Sustained node visits | at least 2987 per 1000 cycles (2.8 G/s) | 2998, bench run `workload` | V01 (732b45a) |
| Turnaround, result to next request | 8 cycles in the partition, 13 at the ports | 6 in the partition, 11 at the ports | B01 (0e8dbb6) |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 32 ps | slack not negative | partition routed: +8.1 ps at sign-off; flow's extraction -36.5 ps before the ECO and +12.3 ps after it; top routed: -23.1 ps at sign-off, -43.1 ps on the flow's extraction after the ECO (T15); -68.4 ps after the ECO on T17's router database with 27 markers (missed) | C11 (815e692), T15 (a5401da), T16 (5d7faa4), T17 (e88ce82) |
| Hold at SS and FF, 8 ps | slack not negative | partition routed: +4.2 ps at sign-off; flow's extraction +4.2 ps at FF and +12.3 ps at SS after the ECO; top routed: -4.3 ps at FF at sign-off, -10.3 ps at FF on the flow's extraction (T15); -30.1 ps at FF after the ECO on T17's router database (missed) | C11 (815e692), T15 (a5401da), T16 (5d7faa4), T17 (e88ce82) |
| Partition cells | about 24,000 | 37,530 after synthesis (48 slots), 45,004 routed | C09 (0a4c5ae) |
| Top cells | about 17,000 | 47,713 after synthesis, 67,809 routed (taps left out) | S01 (a4d6d98), T15 (a5401da) |
| Partition utilization | 54% within one point | 54.2% on the final database (flow's report) | C09 (0a4c5ae) |
| SLVT share | at most 32% at each level | partition 3.93%, top 3.71%, on the final databases (`make vt-share`) | C10 (8bbbde8), T15 (a5401da) |
| Idle power | at most 15% of full load | 6.2% (5.680 of 91.474 mW), on the routed final netlists and extracted wires of C10 and T15 | T16 (f555e16) |
| Partial-load power | at most 60% of full load | 46.2% (42.244 mW), same netlists | T16 (f555e16) |
| Static IR drop at 1.25 x full load | 3% per rail; 1.0% partition and 2.0% top | partition VDD 0.64%, VSS 0.59%; top VDD 1.53%, VSS 1.83%; both added VDD 0.88%, VSS 1.37%, on the routed final databases of C10 and T15 ([partition](runs/pictures/ir_partition.png), [top](runs/pictures/ir_top.png)) | T16 (f555e16) |
| Global route of the top | no overflow | 0 after the tree and after both repair rounds, on C10's views (T15) and on C11's with the new stage (T17) | T15 (a5401da), T17 (e88ce82) |
| Detailed route of the partition | no violation | 0 after 1 h 6 min at 12 threads, and sign-off's routing check passes | C10 (8bbbde8) |
| Detailed route of the top | no violation | 0 after the router's seventeenth pass, 1 h 45 min at 14 threads (T15); 27 after its thirtieth pass, 2 h 12 min, 67 when its repair step was stopped in its seventh pass (T17, missed) | T15 (a5401da), T17 (e88ce82) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | V01 (732b45a) |
| Mutants | 26 of 30, and 14 of 20 in control | top 26 and 20; partition 26 and 18 | V02 (bca7008) |
| Four-state simulation | no unknown control output after reset | passes | V01 (732b45a) |
| Scan shift | every chain shifts | all 4 chains of the routed partition (final netlist of C10); all 29 on the top's final netlist of T15 | C10 (8bbbde8), T16 (f555e16) |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS (28 checks passed, C10 and again C11); top: lock, design, bench, coverage and mutants pass; on the routed top, size, structure, equiv, rtl, lvs, crossings, placement, grid, macros, routing, power (174.1 mW), ir (0.99%), parasitics, corners, sdc, constrained and exceptions pass; electrical and clocks fail, slack is open, and drc and the whole run have not run | C10 (8bbbde8), C11 (815e692), V02 (bca7008), T15 (a5401da), T16 (5d7faa4) |

Run C09 ran on the RTL of 005fade (the top's RTL is unchanged since a365539) from C08's tree stage with the flow of
0a4c5ae, and its views were written by the views stage of 0ff22af; C10 rebuilt it from synthesis with the same
stage scripts at 8bbbde8 and equals it. The top's figures marked T15 come from its routed database with the flow's
extraction (route repair step of a5401da); the power and IR figures marked T16 come from C10's and T15's final
databases. The runs table is [runs/runs.rst](runs/runs.rst), and each run that
decided something has a record there.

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
| `make DESIGN=bunting_rtu wire` | the top's wire ECO on its routed database: buffers on the nets that break the slew limit or slow setup on extracted wires, delay cells on hold misses, clock buffers for slow register clock edges, and a detailed route of only the nets it changes; with `WIRE_ECO=1` the flavour ECO reads its database, and without it the route stage's, since the stage's detailed route has not yet been seen to end (T16) |
| `make bumps-top`, `grid-ir-top`, `route-top` | the bumps' feed points, early drop at the bumps, the spine cut table of the global route |
| `make scan-sim`, `four-state` | scan shift through every chain, four-state simulation of the top |
| `make power-share`, `ir-map` | idle and partial-load power shares, IR map at 1.25 times full load |
| `make vt-share`, `clock-report`, `flat-timing` | SLVT share, utilization and port clocks, flat timing across the levels |
| `python3 model/generate.py` | regenerates `tests/cases/` |

Each stage saves its database and reruns only when the content of its inputs changes.

## Open items

- No routed top database exists: T17's detailed route stopped at the router's limit of 30 passes with 27 markers
  at the keep-out's east corners (where T15's router ended clean late), and its repair step, which routes the marked nets again, was stopped in
  its seventh pass at 67 markers. The corner needs mending in the route stage itself.
- On T17's router database the flow's extraction reads setup -68.4 ps (clk_reset_n to the pipe ready and request
  outputs, behind a clock leaf of 137.8 ps at SS) and hold -30.1 ps at FF (ray_in_valid into the counter crossing,
  behind the same leaf), and 78 pins over the cells' 288 ps slew limit on nets of 64 to 104 loads. The global
  route stage's estimates read 115.6 ps better than extraction. Next: mend that clock leaf in the tree stage, give
  the pipe outputs a copy of the reset register near their ports (an RTL change with this report as its reason),
  and run the global route stage's design-rule repair on global-route estimates (run T17).
- The top's whole `signoff run` has not run on a routed top. On T15's final database (now gone) the drc, logic,
  function, layout and timing groups ran in parts; electrical and clocks failed and slack missed (runs T16, T17).
- Flat timing, scan shift, power shares and the IR map on routed netlists are T15's and C10's figures (run T16);
  they were not rerun on T17, which has no final database.
