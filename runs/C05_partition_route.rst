C05: partition with a 20 ps minimum input delay
===============================================

C05 rebuilt the partition from the floorplan with three changes against C02. Every legalization keeps one free site
beside each cell (from C04), every stage after the tree propagates the clocks, and the data inputs take at least
20 ps outside (from C04's finding). Global routing holds back C02's share of each layer. The RTL, outline and thread
count (8) were those of C02.

Hold repair at the tree stage now needs 1,639 buffers, against 2,538 in C04, and the receive-queue inputs keep most of
their setup:

::

   [INFO RSZ-0046] Found 1762 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1639 hold buffers.
   report: 45437 cells (11066 flops, 11064 scan flops, 120 clock gates, 9313 buffers), 3198 taps, 4 macros
   report: core 122.58 x 183.60 um, cell area 7619 um2, utilization 54.3%
   report: setup slow WNS -30.4 ps TNS -68.5 ps, fast WNS 0.0 ps
   report: hold fast WNS 0.0 ps TNS 0.0 ps, slow WNS 0.0 ps (propagated clocks)
   cts: slow insertion delay mean 360.2 ps, earliest 289.8 ps, latest 406.8 ps, skew 117.1 ps
   cts: 2042 port registers, farthest 40.9 ps from the slow mean (u_stack_controller.g_bank[1].u_bank.enable$_SDFF_PP0_/CLK)

Global routing had no overflow. Timed on the global routes with propagated clocks, setup lost about 50 ps against the
placement estimate, and repair brought most of it back:

::

   M3              641464        323278           50.40%             0 /  0 /  0
   route: global route, setup slow WNS -82.0 ps TNS -7383.8 ps, hold fast WNS -6.5 ps TNS -14.7 ps, hold slow WNS -10.6 ps
   route: after repair, setup slow WNS -28.9 ps TNS -459.6 ps, hold fast WNS -3.8 ps TNS -3.8 ps, hold slow WNS -11.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - C02
     - C04
     - C05
   * - Hold buffers at the tree stage
     - 2,349
     - 2,538
     - 1,639
   * - Setup WNS / TNS at SS after the tree stage (ps)
     - -32.9 / -1993.6
     - -71.4 / -18515.2
     - -30.4 / -68.5
   * - Utilization after the tree stage
     - 54.6%
     - 54.6%
     - 54.3%
   * - Setup WNS / TNS at SS after global route repair (ps)
     - -6.1 / -17.5 (ideal clocks)
     - stopped
     - -28.9 / -459.6
   * - Hold WNS at FF / SS after global route repair (ps)
     - +5.3 / +40.5 (ideal clocks)
     - stopped
     - -3.8 / -11.5

The padding did not keep the densest bins down once the tree and repair had added their cells. At global routing the
densest 10 um bin held 82% cell area and 23 bins held more than 70%, as in C02, most of them over the slot table in
the middle of the core and beside the east-edge pins. With one free site on each side, such a bin is full.

After global routing repair the partition holds 45,551 cells and 7,629 um2 of cell area, and cells, taps and macros
fill 54.4% of the core, within the 54% +/- 1 that the outline is set for. Detailed routing adds no cells.

The SRAM enable paths of design review DR-12 keep their slack after the tree (propagated clocks, placement
parasitics):

::

   report: enable u_ray_store.u_active.u_macro/ce_in slack 753.6 ps from u_ray_store.active_enable$_SDFF_PP0_/QN
   report: enable u_ray_store.u_world.u_macro/ce_in slack 753.1 ps from u_ray_store.u_world.enable$_SDFF_PP0_/QN
   report: enable u_stack_controller.g_bank[0].u_bank.u_macro/ce_in slack 755.8 ps from u_stack_controller.g_bank[0].u_bank.enable$_SDFF_PP0_/QN
   report: enable u_stack_controller.g_bank[1].u_bank.u_macro/ce_in slack 814.8 ps from u_stack_controller.g_bank[1].u_bank.enable$_SDFF_PP0_/QN

Detailed routing
----------------

The first routing pass took 48 min at 8 threads and ended with 22,550 violations, as C02's (21,988 in 46 min), and
again half of them on M2:

::

   [INFO DRT-0199]   Number of violations = 22550.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing       97    519      0   1865      0    678      0    266      0     14
   Recheck              4   2304      0   1504      0    513      0    121      0      5
   Short                0   2053    101    978     39    689     31    223      5     37
   eolKeepOut           0   5268      0   1381      0   1237      0    153      0     13

The violations grew evenly while the pass worked across the core (6,189 at 30%, 11,502 at 60%, 14,987 at 90%), so
they come from the whole core and not from the densest bins. That first route was stopped after its first pass.

The same database was routed again in the next session, started first, at 11 threads. The first pass repeated the
figure exactly (22,550) in 45 min, and the router then converged:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time (min)
   * - 1
     - 22,550
     - 45.3
   * - 2
     - 5,233
     - 61.5
   * - 3
     - 4,198
     - 47.2
   * - 4
     - 227
     - 32.1
   * - 5
     - 56
     - 13.8
   * - 6 to 64
     - 13 down to 1
     - about 50

::

   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer          M4
   Metal Spacing        1
   [INFO DRT-0267] cpu time = 34:48:30, elapsed time = 04:13:22, memory = 19035.75 (MB), peak = 23056.03 (MB)
   [INFO ANT-0002] Found 0 net violations.

The floorplan and scan check passes on the routed database (utilization 54.4%, design review DR-11, every chain
stitched from its scan_in to its scan_out). The one violation left is an M4 spacing between a wire of ``u_descent_unit.world_row[0]`` and a pin of the active ray
store. At 11 threads the router used about 9.5 cores on average, so the pass time barely followed the thread count
(48.8 min at 8 threads for the first pass).

ECO on the routed partition
---------------------------

Extracted, the routed partition misses setup by more than global routing predicted (-28.9 ps):

::

   eco: routed, setup slow WNS -51.7 ps TNS -4108.0 ps, hold fast WNS -3.4 ps, hold slow WNS -5.1 ps
   eco: 1 routing violations in the routed design

The ECO stage's setup repair stopped on its first move in every form that was tried:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_node_rsp_link.read_pointer\[1\]$_SDFFE_PP0P_/QN'
   and net '_00003_' at grid (114285, 92055): found route to 1 pins, expected 6

The incremental router (the stage as it stood), the same with parasitics estimated from placement, and a global route
made again in the ECO session each gave the same error, and with buffering and cloning left out it stopped on another
net. Without any global route in the session, the first resize crashed in the global router's callback
(``grt::GlobalRouter::addDirtyNet``, signal 11). Estimated from placement alone, the partition missed setup at only four
endpoints, by 4.2 ps, far from the extracted figure, so that repair would not have served either.

In the last attempt (a global route in the session, setup repair caught when it stopped) hold repair added 12 buffers
and 28 changed nets lost their wires, but after a second full global route the detailed router took up every net
again, at the pace of the first route, and was stopped. No ECO database was written. The stage now keeps the
incremental router, reports a stopped repair and goes on with hold repair and routing. Run that way on a copy of the
routed database, it added the same 12 hold buffers, took the wires off 28 changed nets and the one net with a
violation, and the detailed router again assigned tracks to every net (226,707 vertical wires, as in the first route)
and worked through the core at the first route's pace, so it was stopped. An ECO on the routed partition therefore
costs a full detailed route. The router's report lists nets with escaped brackets, which the stage read
as a Tcl list and so found no net to reroute for the one violation. It now splits those lines on spaces (checked on
the report's line: the list reading gave ``u_descent_unit.world_row[0]``, which names no net).

Setup at SS therefore stands at -51.7 ps on the routed partition. The global route stage's repair reads about 23 ps
better than the extracted wires, so the next run's global-route repair needs that margin, and C07 starts from
-12.6 ps there.

Scratch pass with less M2
-------------------------

Because half the violations sit on M2, C05's tree-stage database was routed again in a scratch folder with M2 holding
back half its tracks at global routing (0.50 against 0.25), and one detailed routing pass, at 10 threads. Global
routing needed 28 extra rip-up rounds (C05: 10) to clear its overflow, and repair ended slightly worse:

::

   route: after repair, setup slow WNS -31.3 ps TNS -430.3 ps, hold fast WNS -8.7 ps TNS -24.0 ps, hold slow WNS -17.9 ps
   [INFO DRT-0199]   Number of violations = 19143.
   Short                0      1   1120     70    811     24    776     44    237      8     45
   eolKeepOut           0      0   4350      0    987      0   1178      0    168      0     21
   [INFO DRT-0267] cpu time = 05:53:56, elapsed time = 00:41:16, memory = 17354.89 (MB), peak = 19479.11 (MB)

The first pass ended with 15% fewer violations (M2 shorts 1,120 against 2,053, M2 end-of-line keep-outs 4,350 against
5,268), for the same processor time. That is not enough to change the outlook, so the setting was not taken into the
flow. The next run's detailed routing starts first in its session, with most of the machine's cores.
