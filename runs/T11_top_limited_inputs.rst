T11: top on partition views with an input transition limit
===========================================================

Flat timing of T10 with C08 missed setup by up to 184.3 ps where the top alone met it. T11 rebuilds the top from its
floorplan on views whose data inputs carry a transition limit, with the partition's new abstract, and takes it
through detailed routing.

Cause of the flat timing miss
-----------------------------

The top was timed alone on T10's globally routed database, once with wires estimated from placement (as flat
timing estimates the top) and once from the global routes, on the path that flat timing found worst::

   placement estimate:    u_partition_5/scan_in[2] edge 784.0 ps, wire 259.7 ps, model setup 190.5 ps, slack +0.1 ps
   global route estimate: u_partition_5/scan_in[2] edge 353.1 ps, wire 117.5 ps, model setup 190.5 ps, slack +166.0 ps

The partition's timing model gave each input one setup figure, written with no input transition (a sharp edge), and
no limit on the edge, so the top's repair never sped up the nets into the partitions. Inside the partition the first
cell behind ``scan_in[2]`` is a hold buffer, which flat timing found 404.5 ps slow behind the 784 ps edge. On T10's
global routes the 3,954 data inputs of the six partitions saw a median edge of 135 ps at SS, a tenth of them more than
334 ps, and the slowest 1,066 ps (``u_partition_2/ray_data[63]``).

The views stage now writes each model with setup figures at an 80 ps edge and hold figures at a sharp edge, and gives
each data input ``max_transition : 80.0``, which the top's repair and sign-off read (0ff22af; the specification's
timing section states the limit). T11's stages ran on views written by that stage from C08's final database (the
C09 views, written later by the same stage from C09's database, enter at the top's ECO stage).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Result
   * - floorplan, grid
     - 3
     - 3 s, 61 s
     - the new abstract (obstructions over the whole outline)
   * - global placement
     - 3
     - 926 s
     -
   * - repair and detailed placement
     - 3
     - 152 s
     - 62,851 cells, setup -6.2 ps with ideal clocks; 1,097 slew violations repaired with 1,252 buffers
   * - clock tree
     - 3
     - 1,060 s
     - 69,984 cells, setup -24.5 ps
   * - global route
     - 3
     - 3,051 s
     - no overflow, setup -4.3 ps (TNS -4.3 ps), hold +6.0 ps at FF and +12.7 ps at SS after two repair rounds
   * - detailed route
     - 14
     - stopped after 2 h 47 min
     - 1,183 violations after 13 passes, 30.8 GB peak

Clock gates moved behind their buffer
-------------------------------------

The first tree of T11 (cts.tcl of 0ff22af) ended with setup at -65.6 ps over the hit output registers, and the
project's clock report put 104 port registers, all of them ``hit_out_data`` registers behind the hit chain's output
gate, 74 to 78 ps after the flops' mean of 850.5 ps at SS, beyond sign-off's 53.3 ps. The stage had moved that gate
behind its first buffer, since its enable had 21.0 ps of setup slack, under the stage's 30 ps margin, and the gate
then drove the buffer's 16 loads itself::

   765.9 ^ clkbuf_0_u_hit_chain.u_output.data_clock/Y (BUFx16f_ASAP7_75t_L)
    95.0  860.9 ^ u_hit_chain.u_output.u_gate.u_icg/GCLK (ICGx3_ASAP7_75t_R)      16 loads, 33.6 fF, edge 177.4 ps
    63.6  924.5 ^ clkbuf_4_10_0_u_hit_chain.u_output.data_clock/Y (BUFx12_ASAP7_75t_L)
          924.8 ^ hit_out_data[78]$_DFF_P_/CLK

Resized on that tree, the gate put ``hit_out_data[78]`` at 904.8 ps as an ICGx4, 894.2 ps as an ICGx5 and 863.4 ps
as an ICGx8DC (edge 71.3 ps). The stage now gives every gate that it moves the ICGx8DC size (a43e627); 14 gates were
moved. On the rebuilt tree the clock report puts the port registers between 776.5 and 880.1 ps at SS around a mean of
846.5 ps, and the latest is 33.6 ps after the mean. One register, ``pipe0_req_data[72]``, stays 70.0 ps ahead of it,
on a two-level subtree of pipe 0's output head gate; on the first tree it was the only port register more than
53.3 ps ahead of the mean. The tree stage's setup after
repair went from -65.6 ps (TNS -827.5 ps) to -24.5 ps (TNS -153.8 ps).

Global route
------------

The stage's own lines::

   route: global route, setup slow WNS -79.4 ps TNS -27447.0 ps, hold fast WNS -22.7 ps TNS -250.8 ps, hold slow WNS 1.0 ps
   route: after repair round 1, setup slow WNS -16.4 ps TNS -96.4 ps, hold fast WNS -1.2 ps TNS -6.2 ps, hold slow WNS 12.7 ps
   route: after repair round 2, setup slow WNS -4.3 ps TNS -4.3 ps, hold fast WNS 6.0 ps TNS 0.0 ps, hold slow WNS 12.7 ps

T10 on the views without the limit ended at +5.0 ps; T11 ends 4.3 ps short on one endpoint, with setup figures into
the partitions taken at an 80 ps edge. Global placement and the repair rounds run mostly on one thread, and at 3
threads the stage took 51 min (T10: 21 min at 11 threads).

Detailed route
--------------

The route stage ran at 14 threads from 19:32 with a peak of 30.8 GB. Its passes left 48,795, 15,892, 15,087, 3,410,
2,126, 2,006, 1,901, 1,876, 1,808, 1,732, 1,367, 1,255 and 1,183 violations (22, 30, 18 and 13 minutes for the
first four, then 5 to 13 minutes each). It was stopped in its fourteenth pass, at 22:19, since the passes took
about 5% off each and ran on two or three cores, so the top's ECO, final database, GDS, views and sign-off did not
run.

The router's report after the eleventh pass (``-drc_report_iter_step 10``) places 1,330 of its 1,367 markers in one
spot on the south edge, x 176 to 186 um and y 0 to 8 um, on M2 to M5 (end-of-line keep-outs 589, shorts 395). The
clock pin stands there (x 184.32 um), among the ``ray_in_data`` pins, and the placed database holds 1,210 cells in
the 14 x 10 um box around it: 784 BUFx2 hold buffers, 143 BUFx4 input buffers and 104 flops.

Those hold buffers sit on the ray inputs. At FF, on the global route database, the port reference register
(``u_result_return.entry_data[1591]``) takes its clock at 471.8 ps and the ray input registers at about 530 ps, so an
input with no outside delay misses hold by some 58 ps, and repair put six BUFx2 on each bit::

   471.8  471.8   clock network delay (propagated)
     0.0  471.8 v input external delay
     2.5  474.3 v ray_in_data[148] (in)
    12.7  487.0 v hold52269/Y (BUFx2_ASAP7_75t_R)
   ...     (five more BUFx2 and the input buffer)
     0.3  569.8 v u_ray_dispatch.u_skid.entry_data[148]$_DFF_P_/D
   530.1  530.1   clock network delay (propagated)
          26.1    slack (MET)

The flow's report after the tree stage reads::

   report: port reference u_result_return.entry_data[1591]$_DFF_P_/CLK, 55.1 ps from the slow mean of 792.7 ps, nearest now u_result_return.entry_data[1633]$_DFF_P_/CLK (54.1 ps)

That line sets each register's late arrival (with the 5% derate) against the sign-off library's mean, which lies
midway between early and late, so its 55.1 and 54.1 ps come mostly from the derate and do not show a gap. Measured
the sign-off library's way at SS alone, the tree stage's registers form one group between 740 and 840 ps around a
mean of 792.6 ps. At FF, the reference register takes its clock at 471.8 ps and the ray input registers at about
530 ps, which is the hold that repair bought with buffers. Why the ray input registers sit that far after the
reference at FF, while within the port skew limit at SS, was not traced.

Flat timing on the global routes
--------------------------------

``make FLAT_MODES=func flat-timing`` on T11's global route database (parasitics estimated from its placement, as
for T10) and C09's views (extracted)::

   flat_timing: FAIL  setup misses by -107.7 ps at SS
       -107.7 ps  top to u_partition_2   scan_in[8] -> u_partition_2/node_req_data[24]$_DFF_P_/SI
   flat_timing: FAIL  hold misses by -6.5 ps at SS
         -6.5 ps  top to u_partition_3   tlas_root[18]$_DFF_P_/QN -> u_partition_3/tlas_root_registered[18]$_DFF_P_/D

T10 with C08 gave -184.3 ps on the same kind of path. The scan inputs still cross the die from the south edge, and
the placement estimate puts each net on the kit's average layer, where the flow's global routes put the long ones on
M7; the figure on extracted wires waits on the top's detailed route. The hold miss at SS lies inside partition 3's
first register behind its input, where the partition alone met hold with 4.2 ps to spare.
