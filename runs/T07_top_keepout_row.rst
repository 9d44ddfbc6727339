T07: top global route with the keep-out's row kept free
========================================================

The top was rebuilt from its floorplan at 4 threads on the interim views of the globally routed partition of C05
(``build/bunting_rtu_partition_grt3``), so every figure below rests on an abstract of an unrouted partition and is an
estimate. The run closes the overflow of design review DR-1 in the flow's own global routing stage.

Cause of T06's overflow
-----------------------

T06's last route (five rounds, clock spacing rules removed) left 270 overflows in the keep-out's row. Its congestion
report names 216 routing cells of 0.57 um. No pin of the nets on the 96 cells of no capacity lies in or beside them.
Those cells carry the sideways jogs of lanes that run up M7 over the keep-out or over a partition's edge and turn
inside the blocked cells, because the vertical tracks beside them are full. The vertical overflow itself lies in the
25 um strips beside the keep-out.

Those strips held cells. The tree stage's database had about 2,780 cells in the spine between y 371 and 402 um,
among them 1,002 of the crossbar's queue flops, 1,080 synthesized cells, 517 placement buffers and 63 clock buffers,
one leaf buffer against the keep-out's south edge. At the keep-out's cut, nets with a pin in that row took 485 of the
east strip's 1,190 vertical crossings and 325 of the west strip's 1,160, in front of the 2,600 lanes that only pass.
The north partitions' clock branches ran up x = 178.2 um, the root's position, which lies just inside the keep-out's
east edge, and partition 5's repeater at y = 382.6 um was legalized into the east strip.

Fix
---

- The floorplan removes every row between keepout_halo below the keep-out and keepout_halo above it (y 369.85 to
  402.85 um), across the die, and a placement blockage covers that band. The lanes then have the strips to
  themselves.
- The partitions' clock branches run across to the spine's centre line, up or down it and across to their pins. On
  the centre line they pass the keep-out on M7, and a repeater that would stand in the band moves 1 um past it.
- The tree builder avoids placement blockages by default and reroutes its branches around them. The band meets the
  partitions on both sides, so it left the builder no way north: the first tree of this run had a mean arrival of
  944.6 ps as built (T06: 525 ps), an average wire of 560 um to each sink (218 um) and a skew of 1,720 ps. It was
  stopped, and the stage now builds with ``-no_obstruction_aware``. Legalization moves the few buffers that land in
  the band.

Placement with the band empty::

   report: 57077 cells (14607 flops, 14603 scan flops, 78 clock gates, 12933 buffers), 7165 taps, 6 macros
   report: setup slow WNS -88.9 ps TNS -369.7 ps, fast WNS 0.0 ps

The spine beside the band is 30 to 55% full in 20 um by 10 um windows. Every setup miss is a north partition's
``scan_out`` path to the south edge (pending row top_scan_func).

Gate enables
------------

In T06 the transform response skid's entry gates missed setup by 17.3 ps. Placement repair had cloned each entry's
gate, so that 255 of the entry's registers hang on a copy of the gate at the south edge (x 156, y 24.6 um) and the
rest on the original in the middle of the die (y 240 um). The enable logic (an AND3 of ``transform_rsp_valid`` and two
state bits) stayed beside the original. The valid therefore ran from the south edge port 213 um north and the enable
came 213 um back, with a slew of 300 ps at ENA and a setup time of 102 ps::

   transform_rsp_valid (in)                         1279.4
   wire7368/Y (BUFx12f_ASAP7_75t_SL)                1310.1   y 97 um
   _74097_/Y (AND3x2_ASAP7_75t_SL)                  1407.9   y 237 um
   load_slew32430/Y (BUFx10_ASAP7_75t_SL)           1440.8
   clone_1_..._g_entry[1].u_gate.u_icg/ENA          1540.1   y 24.6 um, slew 300.8 ps
   library setup time                               -101.8
   slack (VIOLATED)                                  -17.3

A first fix moved the enable's last cells beside the late gate. It moved a buffer that also fed the original gates,
which then missed by 98 and 119 ps. The tree stage now copies the enable's logic cell beside any gate whose enable
still misses setup after the first repair and lies more than 20 um from it. The copy takes each input from the net in
front of its buffers, so the valid comes straight from the port, and setup is repaired again::

   cts: clone_1_u_transform_response.u_skid.g_entry[1].u_gate.u_icg enable -10.2 ps, _74097_ copied 218.2 um away beside the gate
   cts: clone_1_u_transform_response.u_skid.g_entry[0].u_gate.u_icg enable -13.8 ps, _74106_ copied 218.2 um away beside the gate

After the tree stage every transform skid gate meets setup. A gate of the same kind, ray dispatch skid entry 0, misses
by 13.5 ps (``ray_in_valid``). It met setup after the first repair, so no copy was made for it, and hold repair then
put three buffers on its port's path. The same happened at the global route stage, whose hold repair keeps no setup
margin, to the crossbar's pipe 0 output gates: ``pipe0_req_ready`` reaches them through two hold buffers (27.7 and
109.8 ps) on the part of the path that the registers share, and they went from 46.7 ps of slack after the tree to
-27.2 ps (placement estimates).

Each of these gates sits about 130 ps ahead of its registers, behind a subtree of three buffers. After this run the
tree stage also swaps every gate whose enable has less than 30 ps of setup slack after repair, and whose output drives
a single buffer, with that buffer, so that the gate sees its clock one buffer later while its registers keep theirs.
On this run's tree stage database, without repair, that swapped 21 gates and left each with at least 10.2 ps of slack
(ray dispatch skid entry 0 from -13.5 to 10.2 ps); the mean arrival of clk's flops moved from 751.8 to 757.4 ps at SS,
and the pipe and transform output registers stayed where they were. The swap has not been run in the flow.

Tree
----

::

   cts: root chain fitted to 10 buffers of about 28.3 ps, 48 pad buffers
   cts: final hang: root chain of 10 buffers, partition pins 485.7 to 499.7 ps, top flops 806.4 ps at the slow corner
   cts: slow insertion delay mean 754.9 ps, earliest 675.5 ps, latest 871.7 ps, skew 196.2 ps
   cts: 4389 port registers, farthest 23.8 ps from the top flops' slow mean of 806.4 ps (pipe1_req_data[56]$_DFF_P_/CLK)
   report: 63494 cells (14607 flops, 14603 scan flops, 82 clock gates, 19043 buffers), 7165 taps, 6 macros
   report: setup slow WNS -102.8 ps TNS -402.8 ps, fast WNS 0.0 ps
   report: hold fast WNS 0.0 ps TNS 0.0 ps, slow WNS 0.0 ps (propagated clocks)

Global route
------------

The flow's own stage (``make grt-top``: 50 rounds allowed, clock spacing rules kept, stop on any overflow) routed the
tree stage's database with no overflow after three extra rounds, in 3 minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1405248        252541           17.97%             0 /  0 /  0
   M3             2278280       1323835           58.11%             0 /  0 /  0
   M4             1716822        373147           21.73%             0 /  0 /  0
   M5             1626507        716034           44.02%             0 /  0 /  0
   M6             1077967        114829           10.65%             0 /  0 /  0
   M7             1123083        193744           17.25%             0 /  0 /  0
   Total          9227907       2974130           32.23%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:03:05
   route: global route, setup slow WNS -91.5 ps TNS -17203.0 ps, hold fast WNS -22.1 ps TNS -10153.0 ps, hold slow WNS -9.2 ps
   route: after repair, setup slow WNS -46.3 ps TNS -3309.6 ps, hold fast WNS -10.1 ps TNS -181.1 ps, hold slow WNS 13.1 ps

The incremental route after repair kept it at zero. The stage took 1,169 s, most of it in repair. The first tree of
this run that completed, with the moved enables, routed the same way (0 overflow after three extra rounds, 3 min
19 s), so the result does not hang on the gate fix.

The cut table (``flow/bunting_rtu/global_route.tcl`` on ``8_grt.odb``) counts the nets routed across each cut and the
free tracks beside them:

.. list-table::
   :header-rows: 1

   * - Cut y (um)
     - Signals
     - Spine M3 used / free
     - Spine M5 used / free
     - Spine M7 used / free
     - Columns M7 used / free
   * - 92.9 (south row)
     - 1,757
     - 1,330 / 2,151
     - 414 / 1,505
     - 28 / 1,095
     - 0 / 1,017
   * - 190.7 (south channel)
     - 2,514
     - 1,552 / 2,223
     - 853 / 1,498
     - 138 / 1,095
     - 0 / 3,421
   * - 288.5 (middle row)
     - 1,998
     - 1,236 / 2,223
     - 716 / 1,505
     - 67 / 1,095
     - 0 / 1,017
   * - 386.4 (north channel, keep-out)
     - 2,643
     - 1,101 / 1,388
     - 824 / 934
     - 706 / 1,095
     - 0 / 3,421
   * - 484.2 (north row)
     - 2,114
     - 1,285 / 2,223
     - 779 / 1,505
     - 187 / 1,095
     - 0 / 1,017

At the keep-out's cut the spine carries 2,631 nets on 3,417 free tracks (77%, as in T06), with 2,643 signals against
T06's 2,849, since fewer nets now have pins on both sides of it. M5 there is 88% full and M3 79%.

After the stage, with wires estimated from placement, the worst setup paths are the north partitions' ``scan_out``
paths (-102.7 ps), the pipe response data bits 6 to 8 into the result return's ``held`` registers (up to -43.5 ps) and
``pipe0_req_ready`` into the crossbar's output head gate (-27.2 ps). These read differently on the global routes, and
only extraction after detailed routing settles them.

Detailed route
--------------

Detailed routing (``flow/lib/route.tcl``, 4 threads) was stopped. Pin access took 17 minutes. The first pass
completed 10% of its work in 35 s at 4.7 GB, and 12 minutes later it had not reached 20% and held 22.4 GB, over the
memory that this run may use on a machine shared with the partition's own route. A route of a copy of the database
at 2 threads was stopped in pin access, since the partition's route needed the machine's memory.

The router's region query held about 14 million fixed shapes, of them 4.9 million V7 cuts and 4.4 million V1 cuts::

   [INFO DRT-0033] V1 shape region query size = 4622057.
   [INFO DRT-0033] V6 shape region query size = 837796.
   [INFO DRT-0033] V7 shape region query size = 4948468.
   [INFO DRT-0033] V8 shape region query size = 822528.

The V7 cuts come from the grid's M7 to M8 vias, generated at V7's least pitch of 0.078 um, so that every crossing of
an M7 strap (0.544 um) with an M8 strap (2 um) holds about 175 cuts, most of them over the partitions, where the M7
straps stand every 0.9 um. The grid now gives both of those connects a cut pitch of 0.234 um. A grid built that way
on this run's floorplan has 734,124 V7 cuts, passes check_power_grid on both nets, and gives the same bump feed points
as the committed file. Whether that is what the router's memory needed was not measured.

Results
-------

.. list-table::
   :header-rows: 1

   * - At SS unless named
     - T06
     - T07
   * - Cells in the spine between y 371 and 402 um
     - about 2,780
     - 0
   * - Global route overflow
     - not finished in 69 min (270 after a 5-round probe without clock spacing rules)
     - 0 after 3 extra rounds, 3 min, in the flow's stage
   * - Signals across the keep-out's cut
     - 2,849
     - 2,643
   * - Port registers, farthest from the top flops' mean
     - 34.9 ps
     - 23.8 ps
   * - Setup WNS / TNS after the tree
     - -65.1 / -307.9 ps (C02's views), -84.5 / -447.3 ps (C05's)
     - -102.8 / -402.8 ps (C05's views)
   * - Transform skid gate enables after the tree
     - -17.3 ps
     - met
   * - Setup WNS / TNS after global route repair
     - not reached
     - -46.3 / -3,309.6 ps
   * - Hold WNS at FF after global route repair
     - not reached
     - -10.1 ps (TNS -181.1 ps)
   * - Cells after the tree
     - 63,470
     - 63,494

T06's slack after the tree rested on C02's views. On C05's, the north partitions' ``scan_out`` paths read 14 to
18 ps worse at every stage, and they set the worst slack of T07's tree stage.

Not checked
-----------

Detailed routing, the ECO stage, fill, the top's GDS and sign-off were not reached. Timing with extracted wires, the
routed partition's views and flat timing were not run. The gate swap and the V7 cut pitch were added after the run
and checked only on its databases as described, not in a run of the flow, and the grid's drop was not computed
again. The north partitions' ``scan_out`` misses stand (pending row top_scan_func). Hold at FF is 10.1 ps short after
the global route repair, which the ECO stage would see again on extracted wires.
