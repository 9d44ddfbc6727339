T12: top with delay cells for hold and delayed early port registers
====================================================================

T11's detailed route stalled at 1,183 violations in one spot at the south edge, among the ray input pins, where hold
repair had put 1,120 BUFx2 cells. T12 reruns the top from its tree stage with delay cells for hold repair and with
clock delay buffers on the port registers that the tree clocks far ahead of the mean, and takes it through detailed
routing. Its tree and later stages read C09's views (the LEF is the same as the one that T11's floorplan and
placement were built on).

Why every data input needs hold delay
-------------------------------------

The ray input path that T11 buffered most, timed on T11's global route database at FF::

   482.8 ^ u_result_return.entry_data[1591]$_DFF_P_/CLK       reference register, early clock path
     0.0  482.8 v input external delay
    ...   six BUFx2 hold buffers and the input buffer
   580.7 v u_ray_dispatch.u_skid.entry_data[100]$_DFF_P_/D
   545.3 ^ u_ray_dispatch.u_skid.entry_data[100]$_DFF_P_/CLK  late clock path
     8.0   clock uncertainty
     0.0   clock reconvergence pessimism
     6.4   library hold time
          21.1   slack (MET)

The input delay counts from the reference register's early clock arrival, and the capture register's clock is taken
late, each with the 5% derate, and the two share no credit for the common part of their paths (the pessimism
removal reads 0.0). At about 500 ps of insertion at FF that alone is some 50 ps. With the derate taken out of both
(482.8 / 0.95 and 545.3 / 1.05) the reference takes its clock at about 508 ps and the ray input register at about
519 ps, so the register itself is not late. T11's record left this cause open. The need is the same for every data
input, and it cannot be removed by another choice of reference. The ray inputs crowd because their 258 pins lie within 19 um of the south
edge above the skid registers that take them.

Fix
---

Hold repair at the tree stage and in both rounds at global route may use the HB delay cells, which the platform
bars along with every other ``*xp*`` cell (eb773ea). An HB4xp67 gives about 34 ps at FF for 0.102 um2, against
12.8 ps for 0.073 um2 from a BUFx2. On a copy of T11's tree, with the 1,807 hold buffers around the ray pins
removed in a scratch session, hold repair met the 6 ps margin with 835 HB4xp67 cells.

The same commit delays port registers that the tree clocks more than 35 ps ahead of the flops' mean at SS with one
BUFx2 in front of the clock pin for each 25 ps beyond that. On T11's global routes (scratch session, measured as
below), ``pipe0_req_data[72]`` lay
73.4 ps ahead (sign-off's limit is 53.3 ps), and the next 43.7 ps. At FF the port registers lay between 44.2 ps ahead
and 19.1 ps behind the mean, so the fast corner needs nothing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Result
   * - clock tree
     - 8
     - 603 s
     - 67,377 cells, setup -24.0 ps; 140 port registers delayed, the farthest now 34.7 ps from the mean
       (T11: 68.3 ps)
   * - global route
     - 8
     - 1,530 s
     - no overflow, setup +4.0 ps, hold +5.9 ps at FF and +16.4 ps at SS after two repair rounds
   * - detailed route
     - 14
     - 3 h 59 min, stopped in pass 50
     - 10 to 25 violations from pass 21 to pass 49, all at the keep-out's north-east corner

The stages before the tree are T11's (floorplan, grid, placement at 3 threads).

Hold cells and the crowded spot
-------------------------------

.. list-table::
   :header-rows: 1

   * - Database
     - Hold cells in all
     - Cells in the 30 x 12 um box at the ray pins
     - Their area (um2)
     - Hold cells in the box
   * - T11 tree
     - 5,527 BUFx2
     - 2,225
     - 266.4
     - 1,113
   * - T11 global route
     - 6,339 BUFx2
     - 2,233
     - 267.1
     - 1,120
   * - T12 tree
     - 2,755 (2,666 HB)
     - 1,530
     - 227.8
     - 405 HB4xp67
   * - T12 global route
     - 3,590 (3,479 HB)
     - 1,532
     - 228.0
     - 408 HB4xp67

The box spans x 170 to 200 um and y 0 to 12 um, taps left out; the counts come from a scratch session on each
database.

Measured in a scratch session with the sign-off library's own arrival measure (midway arrival against the mean of
all top registers) on T12's global routes, with the tree stage's way of finding port registers, none of the 4,389 port registers lies beyond 53.3 ps of the mean at SS or FF. The earliest at
SS is ``pipe1_req_data[236]``, 41.2 ps ahead of 809.1 ps, and at FF ``pipe0_req_data[30]``, 26.5 ps ahead of
515.5 ps.

The project's clock report (``make clock-report`` with T12's global route database, placement estimates) gives::

   clock_report:   port registers     1215 pins, insertion mean 847.1 ps, earliest 816.6, latest 883.2, spread 66.6 ps, farthest 34.8 ps from the mean (pipe0_req_data[137]$_DFF_P_/CLK)
   clock_report:   port registers     1215 pins, insertion mean 536.2 ps, earliest 519.3, latest 552.7, spread 33.4 ps, farthest 20.6 ps from the mean (u_transform_response.u_skid.entry_data[343]$_DFF_P_/CLK)

at SS and FF. The report counts 1,249 port registers of clk and apb_pclk, the scratch session above 4,389 of clk; the two
ways of counting were not compared further.

Global route
------------

The stage's own lines::

   route: global route, setup slow WNS -41.0 ps TNS -5196.2 ps, hold fast WNS -31.2 ps TNS -13768.1 ps, hold slow WNS -19.0 ps
   route: after repair round 1, setup slow WNS -53.2 ps TNS -9369.5 ps, hold fast WNS -17.0 ps TNS -115.2 ps, hold slow WNS -2.9 ps
   route: after repair round 2, setup slow WNS 4.0 ps TNS 0.0 ps, hold fast WNS 5.9 ps TNS 0.0 ps, hold slow WNS 16.4 ps

Scan shift
----------

``make scan-sim-top SCAN_DB_bunting_rtu=build/bunting_rtu/8_grt.odb`` shifts through the partition's four chains on
C09's final netlist and the top's 29 on T12's global route netlist, with the tree stage's restitched chains, the
delay cells and the delayed port registers::

   scan_shift: PASS 29 chains of bunting_rtu, 80987 flops shifted

Flat timing on the global routes
--------------------------------

``make flat-timing`` (func mode shown) on T12's global route database, with the top's parasitics estimated from its
placement and C09's views extracted::

   flat_timing: FAIL  setup misses by -580.1 ps at SS
      -580.1 ps  top to u_partition_2   scan_in[8] -> u_partition_2/node_req_data[24]$_DFF_P_/SI
   flat_timing: FAIL  hold misses by -0.7 ps at SS
        -0.7 ps  top to u_partition_3   tlas_root[31]$_DFF_P_/QN -> u_partition_3/tlas_root_registered[31]$_DFF_P_/D

The setup miss lies on one net: the input buffer of ``scan_in[8]`` drives 92.8 fF across the die to partition 2,
and the estimate puts 851.6 ps on it, on the kit's average layer. The top alone, timed on its global routes, meets
setup at every endpoint. Flat timing on extracted wires waits on the detailed route. The hold miss at SS
into partition 3 went from -6.5 ps (T11) to -0.7 ps.

Detailed route
--------------

The route stage (the flow's route script of eb773ea, up to 64 passes) ran at 14 threads from 23:48 with a peak of
28.6 GB. Its passes left::

   45,718  13,651  12,574  1,536  413  285  203  176  173  100
       93      87      55     43   43   43   23   23   23   12
       12      10  ...  (10 to 25 through pass 49, the router counting from pass 0)

The first four passes took 14, 20, 16 and 13 minutes (T11: 22, 30, 18 and 13), and T11's hot spot at the ray pins is
gone: the report after the tenth pass puts all of its 93 markers in one 4 x 6 um spot at x 179.5 to 183.1 um and
y 400.8 to 407.1 um, and the report after the fortieth its last 10 within 0.5 um of the north-east corner of the
keep-out's routing obstruction (179.754, 401.352 um)::

   violation type: Short
      srcs: obstruction: ... net:_18836_
      bbox = (179.7430, 401.3280) - (179.7540, 401.3460) on Layer M2
   violation type: Metal Spacing
      srcs: obstruction: ... net:net41584
      bbox = (179.5090, 401.3520) - (179.7540, 401.4080) on Layer M6

Eight of the ten are wires that clip the obstruction's corner or pass it too close on M2 to M6, and two are shorts
between signal nets beside it. No cell stands within 1.5 um of the corner, since the keep-out's rows carry a
placement blockage across the die. From pass 42 on the router alternates guide-tile and stubborn-tile
passes, and pass 43 took 26 minutes. The run was stopped in pass 50, at 03:47, so
no routed database exists, and the top's ECO, GDS, views and sign-off did not run.

Cause at the corner
-------------------

The keep-out's obstructions (M1 to M6) end between tracks. On M3 the first track east of the keep-out lies at
179.757 um, 3 nm outside its edge, so that a wire there overlaps it by 6 nm, and on M2 the first track north of it
lies at 401.373 um, where a wire keeps 12 nm from the edge against a spacing of 18 nm. The router treats those tracks
as free, and the lanes that pass the keep-out are dense there.

Changes for the next run
------------------------

The top's route stage now moves each edge of the keep-out's obstructions that crosses a layer's tracks out to where
the first clean track's wire keeps the layer's spacing, by 12 to 42 nm (tried on T12's global route database: M3
from 149.754-179.754 to 149.724-179.766 um, M2 from 371.352-401.352 to 371.322-401.382 um), stops the router at its
thirtieth pass (59de0d5), and then routes once more every signal net that a remaining marker names, with the other
nets' wires and the global route guides kept (eeed92a). None of these steps has yet run on the top's routed
database.

The repair step was tried on a copy of C09's routed partition, with six of its nets named in a made-up report. Its
detailed route stopped after 9.5 minutes with DRT-1231 (no access point) on the scan enable pins of two untouched
flops. The step now reads such pins from its own log, takes up their nets and routes again, up to three times
(ef28337). On the same copy the second attempt stopped the same way at two other scan enable pins after 8 minutes,
and the third was still running when this record was written. Taking up every scan enable net before the repair
route may be needed, and has not been tried. The marker parser was tried on the reports after the tenth and twentieth
passes (38 and 11 nets) and stops on a missing report.
