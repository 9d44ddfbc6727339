T18: top rebuilt on the mended counter crossing, stopped in global routing
==========================================================================

T18 rebuilds the top from synthesis with the flow of ba04ad3 on the RTL with the mended counter crossing
(7954e7b), with the grid stage that keeps its M5 and M6 straps a micron clear of the keep-out (ba04ad3). It was
placed, and its tree built, on interim views of C12's tree stage (``make partition-views-interim
PARTITION_SOURCE_DB=build/traversal_partition/7_cts.odb``), so that the top could start while the partition
routed. The run was stopped in its global route stage, which had not removed overflow after 18 extra iterations
(about an hour), because its placement had already missed setup by far more than any earlier top.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Result
   * - synthesis
     - 1
     - 42 s
     - 46,959 cells, 7,217 um2 (47,713 and 7,262 um2 on the RTL before the mend)
   * - grid
     - 3
     - 54 s
     - the M5 and M6 straps in the keep-out's row end 3.3 um east of it, and no V6 array stands at its edge
   * - global placement, repair and detailed placement
     - 3
     - 682 s, 477 s
     - utilization 79.2%, 11,460 um2 of cells, setup -390.1 ps (TNS -448,760 ps) with ideal clocks
   * - clock tree
     - 8
     - 2,100 s
     - partition pins 491.6 to 514.2 ps, top flops 829.1 ps at SS; setup -225.9 ps after repair
   * - global route
     - 8
     - stopped
     - overflow after the first global route, 18 extra iterations without an end

The place stage's repair ran out at its iteration limit (RSZ-0062). Its worst paths all end in the result return's
lanes::

   -390.1 ps  30 levels  u_result_return.upper[9]$_SDFFE_PN0P_/QN -> u_result_return.g_lane[0].data[57]$_DFF_P_/D
   -387.4 ps  34 levels  u_result_return.upper[7]$_SDFFE_PN0P_/QN -> u_result_return.g_lane[0].data[89]$_DFF_P_/D

The path holds 17 gates of the round-robin match and the lane select, and 13 buffers from placement and repair on
wires across the result return, whose cells spread from y 415 to 540 um (tenth to ninetieth percentile).

Cause
-----

The mend adds one flop and two gates, but the flat ABC run mapped the whole top anew: 754 cells fewer. With no
wires the two netlists read the same worst slack (+222.9 and +222.8 ps at SS, ``sta`` on the netlists), so the
logic is as fast as before. The difference lies in global placement. Timed on placement estimates straight after
global placement:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Grid
     - Threads
     - Setup after global placement
     - After the place stage's repair
   * - before the mend (47,713 cells)
     - ba04ad3
     - 3
     - -626.8 ps
     - -46.9 ps, 9,859 um2, utilization 78.4%
   * - mended (46,959 cells)
     - before ba04ad3
     - 2
     - -702.2 ps
     - not run
   * - mended, T18
     - ba04ad3
     - 3
     - -1,263.3 ps
     - -390.1 ps, 11,460 um2, utilization 79.2%

Small changes of the netlist, the grid or the thread count move the global placement of the result return's
lanes by hundreds of picoseconds, and T18 drew the worst of the three. T15 and T17, placed from the netlist before
the mend, had -9.9 ps after the place stage. The top's placement is therefore not robust: the next step is to
hold the result return's lanes and queues together near the pipe ports (a region for the module, or placement
weights on its nets), which the floorplan check can then hold, before another top run.

What went unchecked
-------------------

- The detailed route with the new grid did not run, so whether the keep-out's east corners now route clean is not
  known. The floorplan check reads the nearest supply shape below M7 at 1.122 um from the keep-out on the new
  grid, against 0.174 um before.
- No figure of T18 rests on C12's routed views: placement and tree used the interim views of C12's tree stage.
