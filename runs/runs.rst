====
Runs
====

Each row is one run that reached the stage named. Slack is in ps at the slow corner (setup) and the fast corner (hold),
with ideal clocks before the clock tree. Overflow and DRC are blank where the run did not reach global or detailed
routing. Area is the standard-cell area. The records below the table give the cause and fix of each run that decided
something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - S01
     - partition
     - 4d9908e
     - synthesis, 64 and 48 slots
     -
     -
     -
     -
     -
     - 5675 (48 slots)
   * - P01
     - partition
     - 4d9908e
     - detailed placement, 64 slots
     - -118.8
     -
     -
     -
     -
     -
   * - P02
     - partition
     - afed449
     - detailed placement, 48 slots
     - -0.2
     - -0.2
     - -10.2
     -
     -
     - 6982
   * - C01
     - partition
     - afed449
     - detailed route, stopped
     - -16.8
     - -522.6
     - -1.2
     - 0
     - 31053
     - 
   * - C02
     - partition
     - 005fade
     - detailed route, stopped in the third pass (slack after global route repair, timed with ideal clocks)
     - -6.1
     - -17.5
     - 5.3
     - 0
     - 4191 (third pass at 70%)
     - 7684
   * - C03
     - partition
     - 55e5190
     - global route, stopped (slack after the tree stage)
     - -50.9
     - -6875.0
     - -15.8
     -
     -
     - 7845
   * - C04
     - partition
     - 55e5190
     - global route, stopped (slack after the tree stage)
     - -71.4
     - -18515.2
     - 0.0
     -
     -
     - 7685
   * - C05
     - partition
     - 1b04ead
     - detailed route, 1 violation after 4 h 13 min at 11 threads (slack on the extracted routed wires)
     - -51.7
     - -4108.0
     - -3.4
     - 0
     - 1
     - 7629
   * - C07
     - partition
     - 69de4a1
     - global route (slack after global route repair)
     - -12.6
     - -87.2
     - 3.8
     - 0
     -
     -
   * - C07
     - partition
     - 8bde6a5
     - detailed route, flavour ECO, GDS and views (flow's extraction after the ECO)
     - 12.1
     - 0.0
     - 3.2
     - 0
     - 1
     - 7653
   * - E01
     - partition
     - fa7bacd
     - flavour-swap ECO on C05's routed partition
     - -6.8
     - -6.8
     - 4.1
     -
     - 1
     -
   * - T01
     - top
     - bdcf099
     - detailed placement on a partition abstract
     - -73.4
     - -246.8
     - 0.0
     -
     -
     - 8198
   * - T02
     - top
     - bdcf099
     - global route
     - 
     - 
     - 
     - 19041
     -
     - 8198
   * - T03
     - top
     - a365539
     - detailed placement on an interim abstract of the placed partition
     - 0.0
     - 0.0
     - 0.0
     -
     -
     - 9427
   * - T04
     - top
     - a365539
     - global route on an interim abstract of the placed partition
     -
     -
     -
     - 5
     -
     - 9427
   * - T05
     - top
     - a365539
     - clock tree, stopped before repair
     - -210.8
     - -47563.7
     -
     -
     -
     -
   * - T06
     - top
     - 0de55b0
     - clock tree on interim views of the globally routed partition; global route stopped
     - -65.1
     - -307.9
     - 0.0
     - 270 (5 rounds)
     -
     - 10212
   * - T07
     - top
     - 0b541fe
     - global route with the keep-out's row free of cells, on interim views of the globally routed partition;
       detailed route stopped
     - -46.3
     - -3309.6
     - -10.1
     - 0
     -
     - 10198
   * - T08
     - top
     - 1a2f7c5
     - global route on interim views of C07's globally routed partition (slack after the stage's two repair rounds);
       detailed route stopped at 25 GB in its first pass
     - 3.9
     - 0.0
     - 6.0
     - 0
     -
     - 10250
   * - C08
     - partition
     - 6bfd118
     - detailed route, flavour ECO, GDS and views (flow's extraction after the ECO); full sign-off
     - 12.2
     - 0.0
     - -6.4
     - 0
     - 0
     - 7579
   * - T09
     - top
     - 6bfd118
     - global route on interim views of C08's globally routed partition (slack after the stage's two repair rounds);
       detailed route trials stopped
     - 5.6
     - 0.0
     - 6.2
     - 0
     -
     - 10220 (tree stage)
   * - T10
     - top
     - 6bfd118
     - global route on the views of C08's routed partition (slack after the stage's two repair rounds); detailed
       route stopped in its fifth pass at 1,433 violations (1,708 after the fourth)
     - 5.0
     - 0.0
     - 6.1
     - 0
     -
     - 10228 (tree stage)
   * - C09
     - partition
     - 0a4c5ae
     - from C08's tree stage: global route with two repair rounds, detailed route, flavour ECO, GDS and views
       (views stage of 0ff22af); full sign-off (flow's extraction after the ECO)
     - 12.3
     - 0.0
     - 4.2
     - 0
     - 0
     - 7585
   * - C10
     - partition
     - 8bbbde8
     - C09's flow from synthesis on a new build folder: every stage's figures equal C08's and C09's; full
       sign-off (flow's extraction after the ECO)
     - 12.3
     - 0.0
     - 4.2
     - 0
     - 0
     - 7585
   * - C11
     - partition
     - 815e692
     - C10's flow from synthesis on a new machine: every stage's figures equal C10's; full sign-off (flow's
       extraction after the ECO)
     - 12.3
     - 0.0
     - 4.2
     - 0
     - 0
     - 7585
   * - C12
     - partition
     - db122b9
     - C11's flow from synthesis on SRAM views scaled to SS and FF by the kit's flop ratios: detailed route clean,
       flavour ECO, final database, GDS and views; full sign-off open on hold (flow's extraction after the ECO)
     - 5.4
     - 0.0
     - -4.3 (-12.1 at SS)
     - 0
     - 0
     - 7595
   * - C13
     - partition
     - 7d8d556
     - hold and clock leaf ECO on C12's flavour ECO database (4 delay cells, 1 leaf buffer, 10 nets routed again,
       detailed route clean on its second try), final database, GDS and views; full sign-off PASS (+9.0 ps setup,
       +1.6 ps hold at FF; the slack columns are the flow's extraction)
     - 5.5
     - 0.0
     - 4.0 (9.6 at SS)
     - 0
     - 0
     - 7596
   * - T11
     - top
     - a43e627
     - global route on views with an 80 ps input transition limit, written from C08's final database (slack after
       the stage's two repair rounds); detailed route stopped in its fourteenth pass at 1,183 violations, nearly all
       in one spot at the south edge
     - -4.3
     - -4.3
     - 6.0
     - 0
     -
     - 10710 (tree stage)
   * - T12
     - top
     - eb773ea
     - T11 from its tree stage with HB delay cells for hold repair and delayed early port registers, on C09's
       views: global route (slack after the stage's two repair rounds); detailed route stopped in pass 50, with
       10 to 25 violations at the keep-out's corner since pass 21
     - 4.0
     - 0.0
     - 5.9
     - 0
     - 25 (pass 49)
     - 10598 (tree stage)
   * - T13
     - top
     - ef28337
     - T12's global route database through detailed route, with the keep-out's edges on the tracks at the
       minimum spacing: 1 violation after pass 30 (an M4 wire within the wide-metal spacing of the keep-out); the
       repair step was killed for want of memory, and the router's database went with it
     -
     -
     -
     - 0
     - 1 (pass 30)
     - 10688
   * - T14
     - top
     - d979f36
     - T12's global route database through detailed route, with the keep-out grown by the wide-metal spacing:
       2 violations at the router's last count; the router's database did not outlive the session
     -
     -
     -
     - 0
     - 2
     -
   * - T15
     - top
     - a5401da
     - rebuilt from synthesis (placement on interim views of C10's tree stage, tree on C10's views): global route,
       detailed route clean in pass 16, flavour ECO (flow's extraction), final database, GDS and views
     - -43.1
     - -220.2
     - -10.3
     - 0
     - 0
     - 10633
   * - T16
     - top
     - 2c7bb0a
     - sign-off's layout and timing checks on T15's final database (electrical and clocks failed, slack open at
       -23.1 and -4.3 ps); wire ECO stage on T15's routed database: 1,007 cells added, 1,731 nets routed again;
       its detailed route stopped twice at pins without access and was stopped in its third start
     - -23.1
     -
     - -4.3
     - 115
     -
     -
   * - T17
     - top
     - e88ce82
     - rebuilt from synthesis on C11 with the two-session global route stage (design rules repaired around the
       setup rounds, clock buffers for slow sinks; slack after its second round); detailed route stopped at its
       limit of 30 passes with 27 markers at the keep-out's east corners; route repair stopped in its seventh pass at 67 markers;
       flavour ECO on a copy of the router's database gave -68.4 ps setup and -30.1 ps hold at FF
     - -13.4
     - -24.3
     - 6.0
     - 0
     - 27 (pass 30)
     - 11023 (ECO on the router's database)
   * - T18
     - top
     - ba04ad3
     - rebuilt from synthesis on the mended counter crossing and the grid held clear of the keep-out, on interim
       views of C12's tree stage: place stage and tree (slack after the tree's repair); global route stopped with
       overflow after 18 extra iterations
     - -225.9
     - -195062.3
     - 0.0
     - overflow
     -
     - 12272 (tree stage)
   * - T19
     - top
     - b940256
     - rebuilt from T18's netlist with the result return fenced for global placement, on C12's and then C13's
       routed views: detailed route clean after 16 passes, flavour ECO, hold and clock leaf ECO (123 delay cells,
       4 leaf buffers, routed clean), final database and GDS (flow's extraction)
     - -130.4
     - -1714.1
     - -6.8 (-3.8 at SS)
     - 0
     - 0
     - 10765
   * - T20
     - top
     - eb893ab
     - timing ECO on T19's hold stage database: sign-off's port reference pin, counter clock delayed, reset
       register clocked one level up, 115 partition input buffers, 20 delay cells, 489 SLVT swaps; changed nets
       routed clean; final database and GDS (flow's extraction)
     - -81.8
     - -426.6
     - 0.3 (-2.3 at SS)
     - 0
     - 0
     - 10779
   * - T21
     - top
     - 084e145
     - port register clock ECO on T20's timing ECO database, a trial: one balancing buffer bypassed, three early
       branches a tree buffer later, 25 leaf feeds, two clock gates a tree buffer later, seven leaf drivers
       strengthened, 110 delay cells, 51 output path nets on M4 to M7; routed clean; 88 port registers beyond the
       window instead of 512, hold and setup broken between leaves; not read by the final stage (flow's
       extraction)
     - -73.3
     - -2307.1
     - -30.8 (0.0 at SS)
     - 0
     - 0
     - 10796
   * - T22
     - top
     - 46a137f
     - port register clock ECO rerun on T20's timing ECO database with whole branches only: one balancing buffer
       bypassed, three early branches with setup room a tree buffer later, two clock gates a tree buffer later,
       seven leaf drivers strengthened, 260 delay cells, 51 output path nets on M4 to M7; routed clean; 50 port
       registers beyond the window; not read by the final stage (flow's extraction)
     - -80.6
     - -383.3
     - -6.5 (0.9 at SS)
     - 0
     - 0
     - 10798
   * - V01
     - both levels
     - 005fade
     - four-state and scan shift simulation, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - W01
     - both levels
     - 005fade
     - power shares, IR map, SLVT share and port clocks, before routing
     -
     -
     -
     -
     -
     -
   * - V02
     - both levels
     - bca7008
     - mutants, scan shift simulation, and power shares, IR map, SLVT share and port clocks after global routing
     -
     -
     -
     -
     -
     -
   * - B01
     - top bench
     - 0e8dbb6
     - RTL simulation, 11 runs
     -
     -
     -
     -
     -
     -
   * - M01
     - top and partition mutants
     - 0e8dbb6
     - mutant runs
     -
     -
     -
     -
     -
     -

Records
=======

.. toctree::
   :maxdepth: 1

   S01_slot_count
   P01_partition_place_64_slots
   P02_partition_place
   C01_partition_clock_and_route
   C02_partition_route
   C03_partition_padding
   C04_partition_input_hold
   C05_partition_route
   C07_partition_scan_ends
   T01_top_place
   T02_top_global_route
   T03_top_place_and_grid
   T04_top_global_route
   T05_top_clock_tree
   T06_top_clock_tree
   T07_top_keepout_row
   T08_top_c07_views
   C08_partition_store_gap
   T09_top_c08_views
   T10_top_routed_views
   C09_partition_two_round_repair
   T11_top_limited_inputs
   T12_top_hold_delay_cells
   T13_top_route_keepout_edges
   C10_partition_rebuild
   C11_partition_rebuild
   T14_top_route_wide_keepout
   T15_top_rebuild
   T16_top_wire_eco
   T17_top_grt_rebuild
   C12_partition_sram_views
   C13_partition_hold_clock_eco
   T18_top_counter_mend
   T19_top_result_return_fence
   T20_top_timing_eco
   T21_top_port_clock_eco
   T22_top_port_clock_branches
   B01_bench_and_throughput
   M01_mutants
   V01_verification_checks
   W01_power_ir_vt_estimates
   V02_mutants_scan_and_figures
