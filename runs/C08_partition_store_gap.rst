C08: partition with the ray stores two rows apart
=================================================

Run C07 left two misses in the partition's sign-off: one M4 spacing marker above the active ray store's north-east
corner, and one leaf of the clock tree. C08 rebuilds the partition from synthesis on the RTL of 005fade with a fix for
each, at 6 threads through global routing and 12 threads from detailed routing on.

Causes and fixes
----------------

The two ray stores were abutted: the active store (``fakeram7_64x256``, mirrored) spanned y 46.176 to 92.976 um and
the world store 92.976 to 139.776 um, both at x 1.08 to 34.33 um. The world store's lowest pin (``rd_out[0]``, M4, on
the east edge) sits 48 nm above the active store's M4 blockage, and the technology's wide-metal spacing table asks
for 72 nm between them. Every wire that reaches that pin therefore breaks the rule, which is why C05 and C07 ended
on the same marker and 57 more router passes did not clear it. The floorplan now leaves two rows (0.54 um) between
the stores (``flow/traversal_partition/floorplan.tcl``), and the floorplan check allows a gap of up to 1.08 um. C08
places the stores at y 45.90 and 93.24 um.

In C07 the flops of ``node_req_data[4]`` hung on a trunk net of the tree
(``clknet_1_0__leaf_u_request_assembly.request_clock``, driven by a ``BUFx16f`` at (86.45, 82.89) um, with the flop
at (97.58, 46.71) um). They were clocked a buffer ahead of the registers around them and at the end of a long wire,
and sign-off read them 57.4 ps ahead of the port registers' mean at SS, with 66.6 ps of clock slew at TT. The tree stage now moves
every register that the tree builder leaves on a net that also drives tree buffers to the nearest leaf net below
that trunk (``flow/lib/cts.tcl``). On a copy of C07's tree stage it moved four registers, ``node_req_data[4]`` among
them. C08's own tree left none on a trunk::

   cts: 0 registers moved off the trunks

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
     - 52 s
     - 37,530 cells, 5,648 um2
   * - global placement
     - 6
     - 357 s
     -
   * - repair and detailed placement
     - 6
     - 151 s
     - 41,273 cells, 51.4%, setup -5.9 ps with ideal clocks
   * - clock tree
     - 6
     - 708 s
     - 2,042 port registers within 36.0 ps of their slow mean, setup -18.8 ps
   * - global route
     - 6
     - 565 s
     - no overflow, setup -14.0 ps, hold -7.8 ps at FF and -17.8 ps at SS after repair

The global route's repair left hold short on five input paths (``transform_rsp_data[60]`` to
``u_transform_rsp_link.entry_data[297]`` the worst, -7.8 ps at FF and -17.8 ps at SS). Their edge registers are
clocked 34 ps (FF) to 55 ps (SS) after the port reference register, and one hold buffer stands on each path.

Detailed route
--------------

The detailed route took 1 h 37 min at 12 threads (C07: 3 h 34 min) and ended clean, with a peak of 23.7 GB. Its
passes left::

   [INFO DRT-0199]   Number of violations = 22091.
   [INFO DRT-0199]   Number of violations = 4965.
   [INFO DRT-0199]   Number of violations = 4409.
   [INFO DRT-0199]   Number of violations = 239.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

C07 reached 3 violations after seven passes and then ran 57 more passes on the marker at the store's corner, which
this floorplan no longer has.

ECO and final database
----------------------

The flavour ECO (4 threads, 282 s) met setup and left hold short on the same input paths::

   eco: routed, setup slow WNS -55.0 ps TNS -2560.0 ps, hold fast WNS -10.8 ps, hold slow WNS -19.3 ps
   eco: setup round 1, 2214 cells faster on 380 endpoints, setup slow WNS 1.3 ps TNS 0.0 ps, hold fast WNS -10.7 ps, hold slow WNS -19.3 ps
   eco: setup round 2, 22 cells faster on 2 endpoints, setup slow WNS 12.2 ps TNS 0.0 ps, hold fast WNS -10.7 ps, hold slow WNS -19.3 ps
   eco: hold round 1, 25 cells slower on 26 endpoints, setup slow WNS 12.2 ps TNS 0.0 ps, hold fast WNS -9.1 ps, hold slow WNS -14.3 ps
   eco: hold round 2, 3 cells slower on 6 endpoints, setup slow WNS 12.2 ps TNS 0.0 ps, hold fast WNS -6.4 ps, hold slow WNS -6.1 ps
   eco: hold round 3, 0 cells slower on 5 endpoints, setup slow WNS 12.2 ps TNS 0.0 ps, hold fast WNS -6.4 ps, hold slow WNS -6.1 ps
   report: flavours LVT 17797 RVT 25344 SLVT 1794 (SLVT 4.0%)
   report: core 122.58 x 183.60 um, cell area 7579 um2, utilization 54.2%

On the worst path the hold buffer is RVT already, so the swap has nothing slower to give. The flow times the input
from its port reference register (``u_result_unit.entry_1``), which reaches 200.98 ps at FF, while the edge register
gets its clock at 235.01 ps through the transform response link's own gate::

   20.00  220.98 v input external delay
    4.81  225.79 v transform_rsp_data[60] (in)
   16.49  242.28 v hold10070/Y (BUFx2_ASAP7_75t_R)
    0.73  243.01 v u_transform_rsp_link.entry_data[297]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  ...
    4.56  235.01 ^ u_transform_rsp_link.entry_data[297]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          -6.36   slack (VIOLATED)

The SRAM enable paths of design review DR-12 keep 727.4 to 752.1 ps of slack on the final database. The GDS and
the views (LEF, Liberty at SS, TT and FF each from a session of its own, netlist, SPEF and SDC) were written by
``make views``.

Sign-off
--------

``signoff run -j 4 signoff/traversal_partition.toml`` on the final database, GDS and views took 45 min::

   FAIL  slack        36 of 42 items passed, 788 s
           fail hold/func/SS: -0.006739 ns (at least 0), transform_rsp_data[60] to u_transform_rsp_link.entry_data[297]$_DFF_P_/D; 4 of 22881 endpoints miss, by 0.01417 ns in all
           fail hold/func/TT: -0.002551 ns (at least 0), transform_rsp_data[60] to u_transform_rsp_link.entry_data[297]$_DFF_P_/D; 2 of 22881 endpoints miss, by 0.003245 ns in all
           fail hold/func/FF: -0.004671 ns (at least 0), transform_rsp_data[60] to u_transform_rsp_link.entry_data[297]$_DFF_P_/D; 3 of 22881 endpoints miss, by 0.006564 ns in all
   FAIL  routing      6 of 7 items passed, 979 s
           fail pending/*: nothing fails under the pending row traversal_partition:routing: remove the row
   FAIL  clocks       10 of 11 items passed, 1654 s
           fail pending/*: nothing fails under the pending row traversal_partition:clocks: remove the row
   SIGNOFF FAIL traversal_partition (not signed off): 25 passed; failed: routing, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The routing and clock checks failed only on their pending rows, which are now removed: the detailed route is
clean, and the tree meets sign-off's clock slew and port skew. Setup is met by +6.2 ps over every mode and corner
(``setup_slack_ns=0.006175``). Hold misses by 6.7 ps at SS on the input paths named above, in both modes, and stands
in ``signoff/pending``. Drc, lvs, gatesim, equivalence, power, IR, electrical and the rest pass. The shift mode
shows the same hold paths, since hold does not depend on the period.

The project's scripts on the final database::

   scan_shift: PASS 4 chains of traversal_partition, 11064 flops shifted
   vt_share: PASS  traversal_partition SLVT 3.99% within 32%
   clock_report: traversal_partition utilization 54.16%, within the target of 54% within one point
   clock_report:   port registers     2026 pins, insertion mean 281.7 ps, earliest 244.6, latest 363.9, spread 119.3 ps, farthest 69.5 ps from the mean (busy$_SDFF_PP0_/CLK)

The clock report measures the port registers against the mean of all flops (294.4 ps at SS), and puts ``busy``,
which is clocked ahead of the root gate, 69.5 ps after it. Sign-off's port skew check passes, so the two measures
differ on this register. The report's figure is listed here as found and was not traced further.

Traced after C09: the report extracted the routed wires but never read them into the timer, so it timed the tree
with pin loads only (46,304 drivers unannotated on C09). The report now reads its extraction back from a SPEF and
fails where a driver with loads has no parasitics. Rerun on C09's final database at SS::

   clock_report: every driver with loads annotated (774 without loads)
   clock_report:   port registers     2026 pins, insertion mean 384.6 ps, earliest 352.4, latest 412.3, spread 59.9 ps, farthest 49.6 ps from the mean (node_req_data[53]$_DFF_P_/CLK)

``busy`` now lies 3.2 ps ahead of the flops' mean of 402.0 ps, and the farthest port register is the one that
sign-off names (45.6 ps on its midway arrivals). Given a SPEF with every tenth net left out, the report stops with
``clock_report: FAIL  4553 drivers with loads but without parasitics``.

Cause of the hold miss and the fix
----------------------------------

The global route stage was run again on a copy of C08's tree stage with the slack of the worst endpoint printed after
each step. On the global routes it had +126.0 ps at SS behind the input buffer ``input8573``. Setup repair removed
that buffer, so that the hold buffer ``hold10070`` drove the register straight, and timing then read 54.1 ps of wire
from the hold buffer to the register on a net that had not been routed again, and +60.4 ps of hold slack, so hold
repair left it. Once the incremental route had routed the net, the wire took 0.55 ps and the slack fell to -17.8 ps::

   34.41  424.68 v hold10070/Y (BUFx2_ASAP7_75t_SL)       after hold repair
   54.11  478.78 v u_transform_rsp_link.entry_data[297]$_DFF_P_/D
   22.53  405.86 v hold10070/Y (BUFx2_ASAP7_75t_SL)       after the incremental route
    0.55  406.41 v u_transform_rsp_link.entry_data[297]$_DFF_P_/D

The stage now repairs in two rounds, the second on the routes of the first, as the top's stage does since T08. On a
further copy of the same tree stage (3 threads) the first round gave C08's figures again and the second met hold::

   route: after repair round 1, setup slow WNS -14.0 ps TNS -245.2 ps, hold fast WNS -7.8 ps TNS -25.8 ps, hold slow WNS -17.8 ps
   route: after repair round 2, setup slow WNS -3.4 ps TNS -5.7 ps, hold fast WNS 5.6 ps TNS 0.0 ps, hold slow WNS 13.2 ps

Its detailed route, ECO and sign-off have not run. Setup on the global routes is left to the ECO, which took C08
from -55.0 ps to +12.2 ps on the extracted wires.

A second sign-off run with the new pending rows (``--only routing,clocks,slack``) passed routing and clocks, and
slack stayed open on its row.
