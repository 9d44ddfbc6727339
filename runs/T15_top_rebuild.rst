T15: top rebuilt on C10's views, through detailed route
=======================================================

The build folder that held T12's global route database did not survive the last session. T15 rebuilds the top
from synthesis on the committed flow (top RTL unchanged since a365539), with the route stage of d979f36.

Its floorplan, grid and placement were built on interim views of C10's tree stage (``make
partition-views-interim PARTITION_SOURCE_DB=build/traversal_partition/7_cts.odb``), so that the top could be placed
while the partition was routed. The interim abstract is the same file as the one that C10's views stage wrote
from the final database, so the floorplan's input did not change. The tree and every later stage read C10's
routed views (the closing notes warn that a top balanced to a tree-stage view missed hold on the final views).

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
     - 38 s
     - 47,713 cells, 7,262 um2
   * - floorplan, grid, scan flops
     - 3
     - 41 s
     -
   * - global placement, repair and detailed placement
     - 3
     - 581 s, 135 s
     - 62,609 cells, utilization 78.4%, setup -9.9 ps with ideal clocks (interim views)
   * - clock tree
     - 8
     - 646 s
     - 66,722 cells, setup -28.9 ps; no port register delayed, the farthest 36.2 ps from the top flops' slow mean
   * - global route
     - 8
     - 3,172 s
     - no overflow, setup +5.1 ps, hold +6.0 ps at FF and +12.2 ps at SS after two repair rounds

The tree stage's own lines on the partition clock pins and the top's flops::

   cts: partition insertion delay 332.4 ps at the slow corner, from its model
   cts: final hang: root chain of 10 buffers, partition pins 487.1 to 502.5 ps, top flops 828.7 ps at the slow corner
   cts: slow insertion delay mean 776.2 ps, earliest 659.4 ps, latest 868.6 ps, skew 209.2 ps
   cts: fast insertion delay mean 492.2 ps, earliest 419.7 ps, latest 565.5 ps, skew 145.8 ps
   cts: 4389 port registers, farthest 36.2 ps from the top flops' slow mean of 828.7 ps (transform_req_data[264]$_DFF_P_/CLK)

T12's tree delayed 140 port registers that lay more than 35 ps ahead of the mean; on T15's placement none did.

The global route stage's own lines::

   route: global route, setup slow WNS -155.6 ps TNS -66874.1 ps, hold fast WNS -92.1 ps TNS -11174.7 ps, hold slow WNS -39.7 ps
   route: after repair round 1, setup slow WNS -127.3 ps TNS -8038.0 ps, hold fast WNS -12.9 ps TNS -68.3 ps, hold slow WNS -1.1 ps
   route: after repair round 2, setup slow WNS 5.1 ps TNS 0.0 ps, hold fast WNS 6.0 ps TNS 0.0 ps, hold slow WNS 12.2 ps

The first global route read 114.6 ps more setup miss and 60.9 ps more hold miss than T12's (-41.0 and -31.2 ps),
and the stage took twice as long (T12: 1,530 s); after the second round both corners meet, as in T12.

``make route-top`` on the stage's database (used over free tracks) gives the spine cut table of design review
DR-1::

     cut y um  signals     spine M3     spine M5     spine M7   columns M7   spine in all
         92.9     1760    1240/2151     469/1505      76/1095       0/1017      1785/4751
        190.7     2506    1560/2223     800/1498     187/1095       0/3421      2547/4816
        288.5     1986    1202/2223     688/1505     133/1095       0/1017      2023/4823
        386.4     2675    1104/1388      799/941     737/1095       3/3421      2640/3424
        484.2     2052    1235/2223     743/1505     236/1095       0/1017      2214/4823

At the keep-out's cut the spine carries 2,640 nets on 3,424 free tracks (77%), as in T09.

``make scan-sim-top SCAN_DB_bunting_rtu=build/bunting_rtu/8_grt.odb`` shifts through the partition's four chains
on C10's final netlist and the top's 29 on T15's global route netlist::

   scan_shift: PASS 29 chains of bunting_rtu, 80987 flops shifted

Detailed route
--------------

The route stage of d979f36 ran at 14 threads from 17:04 for 1 h 45 min, with a peak of 34.6 GB and nothing else
of size beside it. Its keep-out moves were those of T14::

   route: keep-out on M4 from 371.352-401.352 to 371.280-401.400 um across its tracks, 0.048 um wider along them
   route: keep-out on M5 from 149.754-179.754 to 149.664-179.832 um across its tracks, 0.048 um wider along them
   route: keep-out on M6 from 371.352-401.352 to 371.264-401.440 um across its tracks, 0.040 um wider along them

Its passes left::

   45,787  14,467  12,908  1,540  195  105  58  54  54  23
       21      17      17      2    2    2   0

so the router ended clean in its seventeenth pass (counted from 0), before its limit of 30. The report after the
tenth pass put all 21 markers at the keep-out's two east corners (x 179.5 to 180.6 um, at y 371.0 to 371.4 and
401.4 to 401.5 um), on M2 to M7. T15's placement and global routes are not T12's, so this
does not show by itself that the wide-metal growth of d979f36 is what cleared the corner.

The repair step then failed on the clean database: it copied the router's database and report and ended with
``return``, which at a script's top level is an error, so make removed the copy. It now ends with ``exit 0``
(a5401da) and passed the database on in 24 s::

   route_fix: 0 violations in the routed design, on 0 signal nets
   route_fix: nothing to mend

ECO and final database
----------------------

The flavour ECO (14 threads, 293 s) on the flow's extraction::

   eco: routed, setup slow WNS -124.7 ps TNS -12895.8 ps, hold fast WNS -14.6 ps, hold slow WNS -26.8 ps
   eco: setup round 1, 2380 cells faster on 400 endpoints, setup slow WNS -50.8 ps TNS -481.2 ps, ...
   eco: setup round 2, 1485 cells faster on 197 endpoints, setup slow WNS -43.1 ps TNS -220.2 ps, ...
   eco: hold round 2, 5 cells slower on 100 endpoints, setup slow WNS -43.1 ps TNS -220.2 ps, hold fast WNS -10.3 ps, hold slow WNS 3.1 ps
   eco: after the ECO, setup slow WNS -43.1 ps TNS -220.2 ps, hold fast WNS -10.3 ps, hold slow WNS 3.1 ps

Extraction read setup 129.8 ps worse than the second repair round at global route (the partition lost 33 ps).
Swapping flavours cannot mend what is left, since the worst paths are wire:

- setup: the partitions' scan outputs to the top's ``scan_out`` ports (``u_partition_5`` to ``scan_out[23]``
  -43.1 ps, ``u_partition_2`` to ``scan_out[8]`` -38.3 ps and ``scan_out[11]`` -33.5 ps), and ``clk_reset_n`` to
  ``pipe0_rsp_ready`` and ``pipe1_rsp_ready`` (-22.5 and -19.9 ps);
- hold at FF: the ``pipe0_rsp_data`` and ``pipe0_rsp_valid`` inputs into ``u_result_return`` (-10.4 ps at worst,
  98 endpoints left after four hold rounds).

The final database (175 s) counts 67,809 cells (14,607 flops, 23,338 buffers), 7,165 taps, a cell area of
10,633 um2, an SLVT share of 3.7% and setup -43.1 ps, hold -10.3 ps at FF. GDS (50 s, with the partition's own
layout merged) and views at SS, TT and FF (one session each, 95 to 115 s) were written.

The layout picture (``runs/pictures/top_route.png``, from ``make DESIGN=bunting_rtu picture``) draws the partitions
as their abstract and leaves out the straps on M7 to M9, which would hide the spine.

Next
----

An ECO on the routed database that inserts buffers and routes only the nets it changes (incremental global route,
the changed nets' wires taken up, detailed route; the closing notes give the recipe), for the scan output and
``rsp_ready`` setup paths and the ``pipe0_rsp`` hold paths; or more setup margin at the global route stage, where
the top read 129.8 ps better than on its extracted wires.

Project checks and sign-off on the routed top
---------------------------------------------

``make vt-share``: SLVT 3.93% of the partition's logic cells and 3.71% of the top's, both within 32%.
``make clock-report``: the top's 1,216 port registers lie within 37.8 ps of their mean at SS (limit 53.3 ps), and
the partition's utilization is 54.18%.

``make flat-timing FLAT_MODES=func`` ran at SS on both levels' extracted wires (T15's and C10's views); FF and shift
mode were not run::

   flat_timing: FAIL  setup misses by -179.9 ps at SS
       -179.9 ps  top to u_partition_2   scan_in[8] -> u_partition_2/node_req_data[24]$_DFF_P_/SI
        -77.2 ps  top to u_partition_2   scan_in[10] -> u_partition_2/u_descent_unit.world_t_max[5]$_DFF_P_/SI
        -67.8 ps  top to top             pipe0_rsp_valid -> u_result_return.g_queue[0].u_queue.in_ready$_SDFF_PN0_/D
   flat_timing: FAIL  hold misses by -7.9 ps at SS

``signoff run -j 8 --only logic,layout,timing,lvs`` (signoff 1.6d, out folder of its own) on the final database
and GDS, beside a ``--only drc`` run at 3 threads, until the end of the session::

   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  rtl          6 of 6 items passed, 89 s
   PASS  placement    4 of 4 items passed, 115 s
   PASS  grid         7 of 7 items passed, 284 s
   PASS  lvs          7 of 7 items passed, 533 s
   FAIL  crossings    5 of 7 items passed, 1100 s
   PASS  macros       7 of 7 items passed, 1254 s

The crossings check finds 39 crossings in func with no ``[[crossing]]`` entry (``clk_reset_n`` to the apb_pclk
side of the configuration handshake, ``u_config_crossing.abandon`` and ``.stale`` into the other domain's
synchronizers, and ``u_partition_*.hit_data`` to ``u_hit_chain.landing_data``, for which it drafts no scheme), and
finds that the synchroniser entry naming ``*u_clk_reset*rst_sync_n`` matches nothing left for it; the cause was
not traced. Routing, slack, clocks, electrical, power, ir and the other timing checks had not ended, and the drc
run was stopped with nothing judged, when the session's runs were stopped for the landing.
