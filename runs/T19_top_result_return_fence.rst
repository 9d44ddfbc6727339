T19: top placed with the result return fenced north of the keep-out row
=======================================================================

T18 missed setup by 390.1 ps after the place stage, in the result return's lanes. Its placement put the result
return's arbiter around the middle row while the queues and lanes that the arbiter selects sat at the north end.
Positions of the cells on T18's worst path after the place stage (``u_result_return.upper[9]`` to
``u_result_return.g_lane[0].data[57]``, 30 levels)::

   _41692_  NOR2x1    (175.1, 209.2) um     first gate of the round-robin pick
   _41936_  NOR3x2    (132.1, 175.2) um
   _50922_  AOI211x1  (132.1, 283.5) um     lane select
   _50957_  NAND2x2   (146.4, 475.5) um
   _51485_  NAND2x1   (149.5, 553.0) um     last gate before the lane register

The arbiter reads the credits of all six partitions, whose pins lie along the whole spine, so the placer pulled it
toward the middle of the die, about 200 um south of the 2,208 queue registers (y 450 to 545 um) and across the
keep-out's row, where no cell may stand.

Fix
---

The top's global placement now has a stage script of its own (``flow/bunting_rtu/place.tcl``, c131953). Before
the placer runs, ``flow/bunting_rtu/fence.tcl`` puts the result return's registers and every cell whose outputs
reach only them into an exclusive region across the spine, from two rows north of the keep-out row's placement
blockage, 48 um high::

   fence: u_result_return, 9400 cells of 1640.0 um2 from (126.740, 403.392) to (202.768, 451.392) um, 45% of its area
   fence: lifted after global placement, 1 blockages restored

The fence is lifted once global placement ends, since repair and tree buffers join no group and the legalizer
would push those that land in the fence out of it. The first attempt kept the keep-out row's blockage in place,
and the placer counted it as fixed area inside the fence (11,031.9 um2 in a 3,649.3 um2 region, a target density
of -0.23), so the fence's cells never spread and the placement diverged::

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0307] RePlAce divergence detected: ...

The blockage is therefore taken out while the placer runs and put back after it. That row has no rows of sites,
so no cell can be placed there either way.

A second change was tried and dropped: a buffer or inverter of its own beside the reset register for each port
gate, since the reset to the valid and ready ports was the worst path class after the place stage (-42.4 ps at
``hit_out_valid``). After the tree none of those ports was among the 14 worst paths, so the place and tree stages
were not run again for it.

Stages
------

Synthesis, floorplan and grid are T18's (ba04ad3 with the RTL of 7954e7b), and every later stage is the flow of
b940256. Placement, tree and global route ran on C12's routed partition views, where T18 was placed and treed on
interim views of C12's tree stage. The flavour ECO and every later stage ran on C13's views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Result
   * - global placement
     - 3
     - 524 s
     - setup -760.3 ps, TNS -17,577 ps on placement estimates (T18: -1,263.3 ps, TNS -1,425,416 ps)
   * - repair and detailed placement
     - 3
     - 353 s
     - 61,147 cells, 9,882 um2, utilization 78.4%, setup -42.4 ps, TNS -182.9 ps with ideal clocks
       (T18: -390.1 ps, TNS -448,760 ps, 11,460 um2, 79.2%)
   * - clock tree
     - 8
     - 682 s
     - partition pins 512.5 to 532.2 ps, top flops 847.3 ps at SS, 4,389 port registers within 49.4 ps of them;
       setup -28.9 ps, TNS -175.1 ps, hold -3.3 ps at FF (T18: -225.9 ps)
   * - global route
     - 8
     - 1,018 s
     - no overflow; setup -24.1 ps, TNS -208.1 ps, hold +6.0 ps at FF and +6.1 ps at SS after the second repair
       round
   * - detailed route
     - 12
     - 9,361 s
     - 0 violations after the router's sixteenth pass (it counts from 0): 57,280, 21,151, 19,025, 3,788, 1,183,
       598, 404, 307, 170, 148, 27, 19, 10, 10, 10, 0; peak memory 35.6 GB. The route repair step found nothing
       to mend.

This is the first top on the current RTL, and the first top since T15, to route clean. The 27 markers after the
router's tenth pass stood mostly in one spot at (192, 275) um, beside the hit lane, and one M7 short ran along the
keep-out's east edge at x 179.6 um, as on T17; the router cleared all of them by its sixteenth pass. The top's
floorplan and scan check passes on the global route stage's database (``make check-floorplan-top``)::

   check_floorplan_top: pass  no special wire or via below M7 in the keep-out: 0 shapes, 70 on M7 to M9 over it, the nearest below M7 1.122 um from it
   check_floorplan_top: all passed

Routed timing
-------------

The flavour ECO (14 threads, 6 minutes) read the routed top on the flow's extraction, with C13's partition views::

   eco: routed, setup slow WNS -145.2 ps TNS -15860.2 ps, hold fast WNS -18.2 ps, hold slow WNS -27.3 ps
   eco: after the ECO, setup slow WNS -130.3 ps TNS -1673.6 ps, hold fast WNS -11.2 ps, hold slow WNS -24.5 ps

Its 3,150 flavour swaps (SLVT 4.6% of cells) left three path classes under setup, none of them in the result
return::

   -130.3 ps   5 levels  u_partition_5/scan_out[3] -> scan_out[23]
   -117.4 ps   6 levels  u_partition_2/scan_out[3] -> scan_out[11]
    -93.6 ps  10 levels  clk_reset_n$_DFF_PN0_/QN -> hit_out_valid
    -73.7 ps  14 levels  clk_reset_n$_DFF_PN0_/QN -> pipe2_req_valid
    -73.3 ps  29 levels  u_counter_crossing.increment[9]$_SDFF_PN0_/QN -> u_counter_crossing.count[95]$_SDFF_PN0_/D

- The north partitions' scan outputs cross the die to their ports on the south edge, about 500 um, under the
  func mode's 425 ps outside delay. The global route stage read them near -24 ps; the extracted wires are
  slower, as T16 found for long spine wires.
- The reset to the valid and ready ports is T17's cause again. The reset branches tried after the place stage
  (see Fix) were not carried into this run.
- The 96-bit counter increment of the counter crossing, 29 levels.

Hold misses stand at the south partitions' shared ray and transform response inputs (worst
``u_partition_0/transform_rsp_data[140]``, -24.5 ps at SS), which the hold stage mends below.

Hold and clock leaf ECO
-----------------------

The hold and clock leaf ECO stage (``flow/lib/hold_eco.tcl``, 46767ac) then ran on the top for the first time (14
threads, 2,959 s). It gave 123 endpoints an HB1xp67 delay cell, all at the south partitions' ray and transform
response inputs, split four clock leaves whose register clock pins saw more than 55 ps at SS, and routed the 127
new and 121 changed nets. Its first detailed route stopped at a pin without access on a net it had not touched
(``u_config_crossing.root_staged[18]``, scan input); the second took up that net and ended with 0 markers::

   hold: after the ECO, setup slow WNS -130.4 ps, hold fast WNS -6.8 ps, hold slow WNS -3.8 ps

Hold still misses after the stage, by 6.8 ps at FF and 3.8 ps at SS; which endpoints these are was not traced.
Two of the split leaves still exceed 55 ps at SS (62.3 and 64.9 ps).

Final database
--------------

The final stage, GDS and picture (``runs/pictures/top_route.png``, from ``make DESIGN=bunting_rtu picture``)
follow from the hold stage's database::

   report: 66466 cells (14608 flops, 14604 scan flops, 80 clock gates, 22762 buffers), 7165 taps, 6 macros
   report: flavours LVT 24441 RVT 38966 SLVT 3059 (SLVT 4.6%)
   report: core 329.51 x 577.26 um, cell area 10765 um2, utilization 78.9%
   report: setup slow WNS -130.4 ps TNS -1714.1 ps, fast WNS 0.0 ps
   report: hold fast WNS -6.8 ps TNS -61.3 ps, slow WNS -3.8 ps (propagated clocks)

``make check-floorplan-top-final`` passes on it. Every figure rests on C13's partition views, which rest on the
SRAM views scaled from the typical view, so all are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - T18
     - T19
   * - setup after the place stage (ideal clocks)
     - -390.1 ps
     - -42.4 ps
   * - setup after the tree
     - -225.9 ps
     - -28.9 ps
   * - global route
     - overflow, stopped
     - no overflow, setup -24.1 ps
   * - detailed route
     - not run
     - 0 violations
   * - final database, flow's extraction
     - none
     - setup -130.4 ps, hold -6.8 ps at FF and -3.8 ps at SS

Sign-off and own checks
-----------------------

``signoff run -j 8 signoff/bunting_rtu.toml --only slack`` (signoff 1.6d, out folder of its own, 1,065 s)::

   OPEN  slack        32 of 36 items passed, 1065 s
           fail setup/func/SS: -0.073349 ns (at least 0), u_counter_crossing.increment[9]$_SDFF_PN0_/QN to u_counter_crossing.count[95]$_SDFF_PN0_/D; 35 of 33058 endpoints miss
           fail output_setup/func/SS: -0.08309 ns (at least 0), u_partition_5/scan_out[3] to scan_out[23]; 12 of 1276 endpoints miss
           fail hold/func/FF: -0.005759 ns (at least 0), u_transform_response.credit[3]$_SDFF_PN1_/QN to transform_rsp_valid_partition[1]$_SDFF_PN0_/D; 2 of 33011 endpoints miss
           fail hold/shift/FF: -0.005759 ns (at least 0), ...

``make scan-sim-top`` shifts all 29 chains (80,988 flops, 251 s). ``make flat-timing`` on both levels' final
netlists and extracted wires::

   flat_timing: func SS setup WNS -125.0 ps TNS -28249.4 ps
   flat_timing: func SS hold WNS -14.4 ps TNS -1234.1 ps
   flat_timing: func FF hold WNS -5.8 ps TNS -28.6 ps

Its worst setup endpoints are input ports into clock gate enables and registers (pipe2_rsp_valid to a result
queue's gate enable, ray_in_valid to ``u_ray_dispatch.wake[5]``), which sign-off's slack group passes; its worst
hold endpoints are the top's ray and transform response buses into the south partitions' link registers.

What went unchecked
-------------------

- The top's ``signoff run`` groups other than slack did not run on this database.
- The flat timing run's shift mode had not ended when the session's runs stopped.
- Power shares and the IR map were not rerun.
- The scan outputs, the reset to the valid and ready ports, and the counter increment miss setup on the
  extracted wires; none of them was mended in this run.
