T08: top global route on the views of C07's partition
=====================================================

The top was rebuilt from its power grid at 3 threads on interim views of the globally routed partition of C07
(``make partition-views-interim`` on a copy of C07's ``8_grt.odb``, into ``build/bunting_rtu_partition_c07grt``).
Every figure below therefore rests on an abstract of an unrouted partition and is an estimate. The run carries the
two changes that T07 left untried, the M7 to M8 cut pitch of 0.234 um and the clock gates clocked one buffer later,
and a global routing stage of the top's own (``flow/bunting_rtu/grt.tcl``).

Partition views
---------------

C07's chains end at their pins, so the views' clock-to-``scan_out`` arcs no longer carry a long wire. The abstract
is the same as C05's, since the pins and the outline did not change. The model's clock pin gives the partition's
own tree as 276.3 to 373.3 ps at SS and 170.3 to 226.4 ps at FF. T07's global route database, timed again on these
views without any other change, already met every ``scan_out`` budget (worst +56.6 ps, against -102.7 ps on C05's).

Grid
----

::

   cuts V1 4402494
   cuts V6 837796
   cuts V7 734124
   cuts V8 822528

T07's grid had 4,948,468 V7 cuts. Both grids pass ``check_power_grid`` (PSM-0040 on VDD and VSS).

Tree
----

::

   cts: final hang: root chain of 9 buffers, partition pins 487.1 to 501.9 ps, top flops 799.5 ps at the slow corner
   cts: 4389 port registers, farthest 45.2 ps from the top flops' slow mean of 799.5 ps (transform_req_data[5]$_DFF_P_/CLK)
   cts: 12 clock gates clocked one buffer later
   report: 64006 cells (14607 flops, 14603 scan flops, 82 clock gates, 19556 buffers), 7165 taps, 6 macros
   report: setup slow WNS -31.3 ps TNS -263.0 ps, fast WNS 0.0 ps

With C07's insertion (324.8 ps mean at SS) the partitions' registers sit 12 to 27 ps after the top's mean. The swap
moved the hit chain's output gate, the crossbar's queue 0 entry gates and seven result return entry gates. It did
not move the crossbar's pipe 0 output gates. Setup is not repaired
after the swap, so the hit chain's output registers left the stage up to 26.9 ps short, because the swapped gate now
drives its 16 leaf buffers itself (168 ps slew at SS). The global route stage repaired them.

Global route
------------

The global route of the tree stage's database had no overflow after two extra rounds, in 1 min 18 s::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             2278280       1315039           57.72%             0 /  0 /  0
   M5             1626507        718057           44.15%             0 /  0 /  0
   M7             1123083        207383           18.47%             0 /  0 /  0
   Total          9228092       2980908           32.30%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1836239 um

The first version of the top's stage was the shared stage with ``-setup_margin`` added to its hold repair. Its setup
repair reached +0.5 ps over 715 endpoints, and after the hold buffers, legalization and the incremental route of the
changed nets, setup read -30.0 ps (64 endpoints) and hold -1.8 ps at FF::

   route: global route, setup slow WNS -58.6 ps TNS -14107.0 ps, hold fast WNS -16.4 ps TNS -2440.7 ps, hold slow WNS -13.3 ps
   route: after repair, setup slow WNS -30.0 ps TNS -475.9 ps, hold fast WNS -1.8 ps TNS -1.8 ps, hold slow WNS 10.3 ps

The worst path then ran from ``pipe1_rsp_data[8]`` through a hold buffer of the tree stage (71 ps) and ten gates into
``u_result_return.held[38]``. A gate miss came with it, ``pipe2_rsp_valid`` into the result return's queue 2
entry 0 gate (-16.4 ps, two hold buffers and an AND3x1 with a slew of 171 ps at ENA). A second round of repair on a
copy of that database, with both margins, left setup at +5.1 ps and hold at +4.9 ps after its incremental route. The
stage now repairs in two rounds, setup to the tree stage's margin as well::

   route: after repair round 1, setup slow WNS -30.6 ps TNS -247.7 ps, hold fast WNS -3.1 ps TNS -8.6 ps, hold slow WNS 3.5 ps
   route: after repair round 2, setup slow WNS 3.9 ps TNS 0.0 ps, hold fast WNS 6.0 ps TNS 0.0 ps, hold slow WNS 10.3 ps

The second round resized 17 cells and added one buffer and 65 hold buffers. Neither incremental route left an
overflow. The stage took 1,620 s.

Scan ports and gate enables
---------------------------

On the global routes of the final stage database every ``scan_out`` path meets the 425 ps func budget, the worst
being ``u_partition_2/scan_out[3]`` at +16.9 ps, and every clock gate's enable has at least 9.9 ps:

.. list-table::
   :header-rows: 1

   * - Path at SS, on 8_grt
     - T07, C05's views
     - T07, C07's views
     - T08
   * - Worst partition ``scan_out`` path
     - -102.7 ps
     - +56.6 ps
     - +16.9 ps
   * - ``pipe0_req_ready`` to the crossbar's pipe 0 output head gate
     - -27.2 ps
     - -7.2 ps
     - +10.0 ps
   * - ``transform_req_ready`` to the transform chain's output gate
     - -2.3 ps
     - +30.1 ps
     - +27.7 ps
   * - ``hit_out_ready`` to the hit chain's output gate
     - not recorded
     - -6.4 ps
     - +33.1 ps

T07's figures on C05's views come from wires estimated from placement, the others from the global routes. On
T07's database with C07's views the crossbar's queue 0 entry gates, fed from ``u_partition_0/node_req_valid``,
also missed by up to 13.6 ps. The tree stage swapped those gates, and they meet setup in T08.

Cut table
---------

``make route-top`` on the stage's database:

.. list-table::
   :header-rows: 1

   * - Cut y (um)
     - Signals
     - Spine M3 used / free
     - Spine M5 used / free
     - Spine M7 used / free
     - Columns M7 used / free
   * - 92.9 (south row)
     - 1,756
     - 1,287 / 2,151
     - 453 / 1,505
     - 28 / 1,095
     - 0 / 1,017
   * - 190.7 (south channel)
     - 2,527
     - 1,521 / 2,223
     - 833 / 1,498
     - 193 / 1,095
     - 0 / 3,421
   * - 288.5 (middle row)
     - 2,013
     - 1,288 / 2,223
     - 700 / 1,505
     - 73 / 1,095
     - 0 / 1,017
   * - 386.4 (north channel, keep-out)
     - 2,648
     - 1,114 / 1,388
     - 810 / 934
     - 719 / 1,095
     - 0 / 3,421
   * - 484.2 (north row)
     - 2,057
     - 1,210 / 2,223
     - 765 / 1,505
     - 216 / 1,095
     - 0 / 1,017

At the keep-out's cut the spine carries 2,643 nets on 3,417 free tracks (77%, as in T07).

Detailed route readiness
------------------------

T07's detailed route grew to 22.4 GB at 4 threads in its first pass and was stopped. Two routes of copies of this
run's global route database measured where the memory goes, each stopped at 12 GB by a watchdog while the
partition's own route held most of the machine. The first ran the flow's route stage at 2 threads, the second a copy
with per-tile reports at 3 threads (``-verbose 2`` and the router's ``autotuner`` debug lines). The region query is a
third smaller than T07's, all of it in the V7 cuts::

   [INFO DRT-0033] M1 shape region query size = 1569534.
   [INFO DRT-0033] V1 shape region query size = 4622061.
   [INFO DRT-0033] V6 shape region query size = 837796.
   [INFO DRT-0033] V7 shape region query size = 734124.
   [INFO DRT-0033] V8 shape region query size = 822528.

.. list-table::
   :header-rows: 1

   * - Step
     - T07, 4 threads
     - T08, 2 threads
     - T08, 3 threads
   * - Pin access
     - 16 min 53 s, cpu 1:06:46
     - 31 min 50 s, cpu 1:03:27
     - 23 min 19 s, cpu 1:07:20
   * - Track assignment
     - 1 min 8 s, 3.4 GB
     - 1 min 37 s, 3.1 GB
     - 1 min 27 s, 3.3 GB
   * - First pass, 10%
     - 35 s, 4.7 GB
     - 1 min 32 s, 3.9 GB
     - 53 s, 4.0 GB
   * - First pass, then
     - 22.4 GB after 12 min, stopped
     - 12 GB after 12 min, stopped
     - 12 GB after 8 min, stopped

The cut pitch did not change pin access, which takes the same processor time at every thread count. Its progress
lines came unevenly, 10,000 groups of touching cells in 6 minutes at first and the next 10,000 in 15, so the cost
lies in some stretches of rows. Which cells make it slow was not found.

The router works through tiles of 3.99 um in four interleaved groups, column by column from the west. Over the
partitions its tiles have nothing to route, and about 1,130 of them took 0.03 s in all. The 270 spine tiles that
finished before the watchdog (x 127.7 to 151.6 um) took 5.7 s each on average and 27 s at most, about half of
it in setting up the tile::

   time (INIT/ROUTE/POST) 2.86694 1.30892 0.0229647
   [DEBUG DRT-autotuner] worker (143.640 15.960) (147.630 19.950) time 4.19882829 prev_#DRVs 1 curr_#DRVs 2

No tile stalled. The process grew by about 22 MB for every spine tile finished, at the same rate per tile at 2 and
3 threads, and T07's growth at 4 threads fits it too. From the tile times, a pass over the spine's 2,900 tiles takes
about 35 minutes at 8 threads. Whether the router gives that memory back at the end of each batch of tiles could not
be seen at 12 GB, so the flow's route was then tried with the memory that the machine had free (``make final-top``
at 6 threads, with a watchdog at 25 GB)::

   [INFO DRT-0267] cpu time = 01:03:54, elapsed time = 00:10:49, memory = 1761.11 (MB), peak = 1887.70 (MB)
   [INFO DRT-0267] cpu time = 00:02:53, elapsed time = 00:01:13, memory = 3919.38 (MB), peak = 4096.34 (MB)
       Completing 10% with 0 violations.
       elapsed time = 00:00:28, memory = 5330.63 (MB).

After that the process grew by about 1.9 GB a minute and reached 25 GB ten minutes later, before 20% of
the first pass, when the watchdog stopped it. At the tile times above that is about 650 spine tiles, fewer than the
one group of tiles holds, so the first pass needs more than 25 GB on this grid even if the router gives the memory
back between batches.

The partition's abstract has one obstruction rectangle a layer and adds almost nothing to the region query, and its
pins all found planar access points (``#macroNoAp = 0``). The grid's vias do count. A copy of the global route
database without the rails' V1 arrays (2,014 arrays, 4.4 million cuts), routed the same way at 6 threads, had grown
by 4.4 GB when its tiles reached (151.6, 510.7) um, against 8.6 GB at (151.6, 422.9) um with them, and its spine
tiles took 4.5 s instead of 5.7 s, of which 1.95 s instead of 2.85 s to set up. The V1 arrays therefore take about
half of what each spine tile adds. Pin access took the same time without them.

The top's grid now connects its M1 and M2 rails with a cut every 0.54 um (``flow/bunting_rtu/pdn.tcl``). On this
run's floorplan that gives 294,314 V1 cuts, both nets pass ``check_power_grid``, and the bump feed points are those
of the committed file. It has not run through the flow, and the drop was not computed again.

A second copy without the V6, V7 and V8 arrays as well (62,755 arrays) grew by 4.3 GB by (151.6, 494.8) um, as
much as the first, so the grid above M6 adds nothing measurable to the router's memory. What remains, about 15 MB a
spine tile, belongs to the spine's own wiring. Whether the first pass then fits on this machine depends on whether
the router gives that memory back between batches, which only a longer run with more memory can show.

.. list-table::
   :header-rows: 1

   * - Copy of the global route database, 6 threads unless named
     - Spine tile, mean
     - Setup of a tile, mean
     - Growth over the first spine tiles
   * - As built, 3 threads
     - 5.7 s
     - 2.85 s
     - 8.6 GB to (151.6, 422.9) um
   * - Without the V1 arrays
     - 4.5 s
     - 1.95 s
     - 4.4 GB to (151.6, 510.7) um
   * - Without the V1, V6, V7 and V8 arrays
     - 5.0 s
     - 2.09 s
     - 4.3 GB to (151.6, 494.8) um

The tile times of the last two runs were taken while the partition's sign-off ran beside them.

Routed partition's views
------------------------

C07's routed partition, after its flavour ECO, came with views of its own while this run was being judged
(``build/traversal_partition/views``, each Liberty from a session of one corner). Its abstract is the same, and its
clock pin gives 277.9 to 378.1 ps at SS. The global route stage's database timed on them, with global route
parasitics::

   judge: setup slow WNS 1.4 TNS 0.0, hold fast WNS 3.8 TNS 0.0, hold slow WNS 10.3
   judge: scan scan_out[11]       13.6 from u_partition_2/scan_out[3]
   judge: scan u_partition_2/scan_in[3]      7.4 from scan_in[11]

Every clock gate's enable keeps at least 9.9 ps, as on the interim views.

Results
-------

.. list-table::
   :header-rows: 1

   * - At SS unless named
     - T07
     - T08
   * - Partition views
     - C05, global route
     - C07, global route
   * - V7 cuts of the grid
     - 4,948,468
     - 734,124
   * - Port registers, farthest from the top flops' mean
     - 23.8 ps
     - 45.2 ps
   * - Global route overflow
     - 0 after 3 extra rounds
     - 0 after 2 extra rounds
   * - Setup WNS / TNS after global route repair
     - -46.3 / -3,309.6 ps
     - +3.9 / 0 ps
   * - Hold WNS at FF / SS after global route repair
     - -10.1 / +13.1 ps
     - +6.0 / +10.3 ps
   * - Cells after global route repair
     - not counted
     - 64,443 (SLVT 1.05%)
   * - Setup / hold at FF on the routed partition's views, global routes
     - not run
     - +1.4 / +3.8 ps
   * - Detailed route, first pass
     - stopped at 22.4 GB, 4 threads
     - stopped at 25 GB, 6 threads

Not checked
-----------

The detailed route, the ECO stage, fill, GDS and sign-off of the top were not reached: the flow's detailed route was
stopped at 25 GB in its first pass. Timing with extracted wires and flat timing were not run, so every slack above
is a global route estimate. Except where the routed partition's views are named, it rests on an abstract of C07's
globally routed partition. The V1 cut pitch has not run through the flow, and the grid's drop was not computed again
after either cut pitch. Whether the router gives its memory back between batches of tiles was not seen. The constant
outputs and unread inputs now listed under ``[[allow]]`` in the top's sign-off configuration come from the
synthesized netlist, and the structure check has not run on them.
