T06: top clock tree with the partitions' own trees
==================================================

The top was placed again with the 1.5 um halo around the keep-out and taken through its clock tree, at 4 threads. It
rests on interim views of the globally routed partition of C02 (``make partition-views-interim`` on that run's
``8_grt.odb``), whose timing model carries the partition's own clock tree in its arcs. Every figure below therefore
rests on an abstract of an unrouted partition and is an estimate.

Partition views with the tree
-----------------------------

The views stage read the constraints with the reference pin that the partition's tree stage had stored. That branch of
the constraints never propagates the clocks, so ``write_timing_model`` wrote ideal arcs, and every stage after the tree
timed on ideal clocks as well. On C02's globally routed partition::

   as loaded:   setup slow WNS -7.0 ps TNS -52.2 ps, hold fast WNS 3.5 ps
   propagated:  setup slow WNS -23.7 ps TNS -360.6 ps, hold fast WNS -20.7 ps

The views and the stages after the tree now propagate the clocks (``flow/bunting_rtu/partition_views.tcl``, the top's
functional constraints, and the shared stages). The partition's clock-to-output on ``stray_response`` went from 218 ps
to 539 ps at SS, and its clock pin gives the partition's own tree as 273 to 359 ps (``min_clock_tree_path`` and
``max_clock_tree_path``). With ideal clocks the timer takes the tree back out of the arcs, so placement sees the
partition's registers at its pin, and the tree stage hangs the pin earlier by the mean of the two, 316 ps.

Placement
---------

::

   report: 56881 cells (14607 flops, 14603 scan flops, 78 clock gates, 12737 buffers), 7771 taps, 6 macros
   report: setup slow WNS -60.8 ps TNS -139.4 ps, fast WNS 0.0 ps
        -60.8 ps   4 levels  u_partition_5/scan_out[3] -> scan_out[23]  [top]
        -43.9 ps   5 levels  u_partition_2/scan_out[3] -> scan_out[11]  [top]

Every miss runs from a chain end in a north partition to its ``scan_out`` port on the south edge, about 470 um of spine
with 425 ps outside in the functional mode. The partition's own clock-to-output on those pins is about 280 ps at SS
beyond its tree, so its chains end well away from their pins.

Cause of T05's misses
---------------------

A first tree from the builder, with the balancing chains trimmed toward the port registers, was tight: the top's flops
sat between 564 and 626 ps at SS (5th to 95th percentile). But a partition's registers sit 316 ps behind its pin, so the
pin had to be clocked at about 200 ps, which only the tree's root reaches, 200 to 240 um from the north and south
partitions. Hung there, the north partitions came at 392 to 400 ps and the south ones at 271 to 274 ps, so the north
partitions' registers trailed the top's by about 150 ps. In T05 the interim model had no tree, which hid this, and
the partitions were hung 2 to 39 ps after the top's mean.

Fix: a delayed register tree
----------------------------

The farthest partition pin lies about 500 um of spine from the clock port, so the partitions cannot be clocked earlier
than about 450 ps. The tree stage (``flow/bunting_rtu/cts.tcl``) therefore delays the top's register tree to meet them:

1. The builder makes the register tree with the partitions off the clock, and its balancing chains are trimmed.
2. A chain of BUFx12 goes between the clock port's net and the tree's root.
3. Each partition gets a branch from the chain's input: a tap buffer at the root, a repeater every 60 um along the
   spine and a buffer 8 um into the spine beside its pin.
4. Pad buffers in front of each earlier branch's tap line it up with the latest, in up to three rounds.
5. The chain is fitted once, so that the top's mean meets the partitions' pins plus their tree.

::

   cts: first hang: root chain of 6 buffers, partition pins 153.7 to 444.3 ps, top flops 727.0 ps at the slow corner
   cts: line-up round 3: root chain of 6 buffers, partition pins 489.7 to 509.1 ps, top flops 729.7 ps at the slow corner
   cts: root chain fitted to 9 buffers of about 28.3 ps, 51 pad buffers
   cts: final hang: root chain of 9 buffers, partition pins 489.9 to 509.3 ps, top flops 800.2 ps at the slow corner

The chain is common to all of the top's own flops, so between them the derates' pessimism on it is given back. On a
path between the top and a partition it is not, because the partitions branch off at the chain's input. The chain
lengthens the insertion of the top's own registers from about 600 ps to 800 ps at SS.

Results
-------

.. list-table::
   :header-rows: 1

   * - At SS
     - T05
     - T06
   * - Top flops' mean insertion (``mean_clock_arrival``)
     - 534 ps
     - 749 ps
   * - Partition clock pins
     - 537 to 573 ps (ideal model)
     - 488 to 507 ps
   * - Partition registers against the top's mean
     - not known (ideal model)
     - +6 to +25 ps
   * - Port registers, farthest from the mean
     - not measured
     - 34.9 ps (limit 53.3 ps)
   * - Hold buffers
     - not reached
     - 4,994
   * - Setup WNS / TNS after repair
     - -210.8 ps before repair, stopped
     - -65.1 / -307.9 ps, 13 endpoints
   * - Hold WNS at FF / SS after repair
     - not reached
     - met / met

The clock report (``make clock-report`` on ``7_cts.odb``, parasitics estimated from placement) gives::

   clock_report: bunting_rtu clk at SS, period 1066.67 ps, mean flop insertion 795.8 ps
   clock_report:   port registers     4394 pins, insertion mean 793.9 ps, earliest 760.9, latest 813.6, spread 52.7 ps, farthest 34.9 ps from the mean (transform_req_data[4]$_DFF_P_/CLK)
   clock_report:   macro clock pins      6 pins, insertion mean 496.0 ps, earliest 488.2, latest 506.9, spread 18.7 ps, farthest 307.5 ps from the mean (u_partition_5/clk)
   clock_report: bunting_rtu clk at FF, period 1066.67 ps, mean flop insertion 504.9 ps
   clock_report:   port registers     4394 pins, insertion mean 507.0 ps, earliest 474.7, latest 519.7, spread 45.0 ps, farthest 30.2 ps from the mean (transform_req_data[4]$_DFF_P_/CLK)

``report_clock_latency`` puts clk's flops at 626.9 ps early and 840.2 ps late at SS, a skew of 213.3 ps against
T05's 172.2 ps (from a rerun of the stage's script without repair, since the run's own line read apb_pclk's section).
Its early and late figures carry the 5% derates on the whole insertion, about 75 ps here, and it includes a few flops
such as ``no_rays_in_flight`` that the tree clocks early. The clock report, late arrivals only, gives a spread of
127.0 ps over all flops and 52.7 ps over the port registers, which are what sign-off holds to the mean.

At FF the partition pins sit at 296 to 313 ps, so with the partition's own tree of 165 to 218 ps their registers meet
the top's mean of 505 ps at that corner as well.

Scan links and hold
-------------------

The first tree run kept the chains as placement had stitched them, by location. Neighbours in a chain then often hung on
the register tree and on a gated subtree whose clocks part near the root, and the derates open up between them. Hold
repair found 10,681 failing endpoints (-89 ps), spent its whole budget of 11,453 buffers and left 843 failing, 840 of
them scan links. As in C02, the tree stage now restitches the top's chains by clock leaf::

   scan_stitch: clk flops on 789 clock leaves
   [INFO RSZ-0046] Found 3943 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4994 hold buffers.
   report: 63470 cells (14607 flops, 14603 scan flops, 82 clock gates, 19021 buffers), 7771 taps, 6 macros
   report: setup slow WNS -65.1 ps TNS -307.9 ps, fast WNS 0.0 ps
   report: hold fast WNS 0.0 ps TNS 0.0 ps, slow WNS 0.0 ps (propagated clocks)

Of the 4,994 hold buffers, 4,459 sit on paths from input ports, 271 on scan links and 222 on paths from the
partitions (traced from each buffer back through buffers to its source). The ports' minimum input delay of zero counts
from the reference register, and at about 500 ps of insertion at FF the 5% derates open about 50 ps between its early
arrival and the capturing register's late one.

Setup misses after the tree
---------------------------

::

     -65.1 ps   5 levels  u_partition_2/scan_out[3] -> scan_out[11]  [top]
     -57.1 ps   4 levels  u_partition_5/scan_out[3] -> scan_out[23]  [top]
     -17.3 ps   3 levels  transform_rsp_valid -> clone_1_u_transform_response.u_skid.g_entry[1].u_gate.u_icg/ENA  [top]
     -10.7 ps  12 levels  pipe1_rsp_data[7] -> u_result_return.held[43]$_SDFF_PN0_/D  [top > u_result_return]
      -2.3 ps   1 levels  scan_in[21] -> u_partition_5/scan_in[1]  [top]

Eight of the 13 failing endpoints are the north partitions' scan outputs described under Placement. The others are
the two skid gates, ``pipe1_rsp_data[7]`` into two held registers (-10.7 and -0.1 ps) and ``scan_in[21]`` into
partition 5 (-2.3 ps). The ENA misses are the input
skid entries' gates, which the tree clocks about 120 ps ahead of their registers, more than the 35 ps a level that
placement assumed.

Re-timed with the partition's newer views
-----------------------------------------

The partition's own run reached global routing during this run, and interim views were made from it as well. Their
tree is within 3 ps of C02's (273.5 to 362.3 ps at SS). The tree stage's database, timed again with them (parasitics
estimated from placement)::

   retime: 7_cts with run-3 8_grt views setup slow WNS -84.5 ps TNS -447.3 ps, hold fast WNS 5.3 ps TNS 0.0 ps, hold slow WNS 0.9 ps
   retime:   setup    -84.5 ps  u_partition_2/scan_out[3] -> scan_out[11]
   retime:   setup    -17.3 ps  transform_rsp_valid -> clone_1_u_transform_response.u_skid.g_entry[1].u_gate.u_icg/ENA
   retime:   setup    -10.8 ps  scan_in[8] -> u_partition_2/scan_in[0]

Hold is met with them. Every setup miss is still a scan port path to or from a partition, or one of the two skid gates.

Global route after the tree
---------------------------

The global routing stage (50 rounds of rip-up, stopping on any overflow) was still in its rounds after 20 minutes and
was stopped. A copy of the stage that allows congestion, with 15 rounds, ran 69 minutes. After each set of rounds the
router dropped the double-spacing rule of one crossbar subtree's root clock net and started another set, and it was
stopped in its fifth set::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_node_crossbar.g_queue\[4\].u_queue.g_entry\[1\].u_gate.gated_clk

A last route of the tree stage's database, with the non-default rule taken off all 187 clock nets that had it and five
rounds, shows where the overflow sits::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             2270994       1322316           58.23%             0 /  6 / 96
   M5             1626507        714943           43.96%             0 /  2 / 53
   M6             1077967        116972           10.85%             3 /  0 / 73
   M7             1123083        209693           18.67%             1 /  3 / 30
   Total          9202738       3010623           32.71%             6 / 11 / 270

.. list-table::
   :header-rows: 1

   * - Place (y 371 to 402 um unless named)
     - Overflow
   * - Edges of no capacity at the keep-out's own edges (x 149 to 151 and 178 to 180 um)
     - 130
   * - Vertical edges in the 25 um strips beside the keep-out
     - 100
   * - Edges of no capacity at the partitions' edges beside the keep-out row (x 123 to 125 and 204 to 206 um)
     - 38
   * - North of the keep-out row
     - 2

The cut table of that route (``flow/bunting_rtu/global_route.tcl`` on its database) counts the nets routed across
each cut and the free tracks beside them:

.. list-table::
   :header-rows: 1

   * - Cut y (um)
     - Signals
     - Spine M3 used / free
     - Spine M5 used / free
     - Spine M7 used / free
     - Columns M7 used / free
   * - 92.9 (south row)
     - 1,745
     - 1,357 / 2,151
     - 379 / 1,505
     - 25 / 1,095
     - 0 / 1,017
   * - 190.7 (south channel)
     - 2,526
     - 1,589 / 2,223
     - 811 / 1,498
     - 149 / 1,095
     - 0 / 3,421
   * - 288.5 (middle row)
     - 1,982
     - 1,159 / 2,223
     - 730 / 1,505
     - 108 / 1,095
     - 0 / 1,017
   * - 386.4 (north channel, keep-out)
     - 2,849
     - 1,043 / 1,388
     - 778 / 934
     - 807 / 1,095
     - 13 / 3,421
   * - 484.2 (north row)
     - 2,108
     - 1,297 / 2,223
     - 826 / 1,505
     - 99 / 1,095
     - 0 / 1,017

At the keep-out cut the spine carries 2,628 nets on 3,417 free tracks (77%, against 76% in T04), and M5 there is 83%
full. All but two overflows lie in the keep-out row, as in T04. Since T04 the design has gained 6,589 cells in the tree
stage (tree, pad, hold and repair buffers), and the branches to the north partitions run up the spine at x 178.2 um,
on the keep-out's east edge, because the tree's root sits there. Five rounds are far fewer than T04's 30, so the figure
shows where the row jams rather than what a full route leaves. DR-1 stays open. The next run should take the north
branches up the spine clear of the keep-out's edges.

Not checked
-----------

Detailed routing, fill, the top's GDS and sign-off were not reached, because no global route of the tree stage's
database finished, and the cut table above rests on the short route with the clock rule taken off. Timing with the
partition's final views, and flat timing, were not run. The clock
figures rest on placement estimates of the wires. The top's functional setup misses on the scan ports and the two
skid gates stand open.
