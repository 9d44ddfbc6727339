C09: partition with two repair rounds at global route
=====================================================

Run C08 missed hold by 6.7 ps at SS in its sign-off run, on four input paths into the ray and transform response
links. Its global route stage had repaired hold before setup repair's changes were routed again (record C08). C09
starts from C08's clock tree stage (RTL of 005fade, flow of 0a4c5ae, whose global route stage repairs in two rounds,
the second on new routes) and reruns global routing, detailed routing, the ECO, the final database, the GDS and the
views. Global routing ran at 6 threads and every later stage at 12, as in C08.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Result
   * - global route
     - 6
     - 720 s
     - no overflow, setup -3.4 ps (TNS -5.7 ps), hold +5.6 ps at FF and +13.2 ps at SS after two repair rounds
   * - detailed route
     - 12
     - 5,825 s
     - 0 violations after eight passes, 24.4 GB peak, no antenna violation
   * - flavour ECO
     - 12
     - 183 s
     - setup +12.3 ps, hold +4.2 ps at FF and +12.3 ps at SS (flow's extraction)
   * - final database
     - 12
     - 114 s
     - 45,004 cells, utilization 54.2%, SLVT 3.9%
   * - views, GDS
     - 12
     - 238 s, 21 s
     - LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF and SDC

The global route stage's own lines::

   route: global route, setup slow WNS -174.5 ps TNS -13060.1 ps, hold fast WNS -18.5 ps TNS -63.1 ps, hold slow WNS 11.2 ps
   route: after repair round 1, setup slow WNS -14.0 ps TNS -245.2 ps, hold fast WNS -7.8 ps TNS -25.8 ps, hold slow WNS -17.8 ps
   route: after repair round 2, setup slow WNS -3.4 ps TNS -5.7 ps, hold fast WNS 5.6 ps TNS 0.0 ps, hold slow WNS 13.2 ps

The first round equals C08's stage; the second, on the routes that the first round's changes left, took hold from
-7.8 to +5.6 ps at FF and from -17.8 to +13.2 ps at SS, and setup from -14.0 to -3.4 ps, as the copy test of record
C08 gave.

The detailed route's passes left 21,991, 5,146, 4,331, 176, 16, 12, 12 and 0 violations (C08: 22,091 to 0 in eight
passes as well), in 1 h 37 min.

The ECO stage's own lines::

   eco: routed, setup slow WNS -36.5 ps TNS -1386.4 ps, hold fast WNS 1.9 ps, hold slow WNS 12.3 ps
   eco: setup round 1, 1939 cells faster on 325 endpoints, setup slow WNS 12.3 ps TNS 0.0 ps, hold fast WNS 1.9 ps, hold slow WNS 12.3 ps
   eco: hold round 1, 6 cells slower on 5 endpoints, setup slow WNS 12.3 ps TNS 0.0 ps, hold fast WNS 4.2 ps, hold slow WNS 12.3 ps
   eco: after the ECO, setup slow WNS 12.3 ps TNS 0.0 ps, hold fast WNS 4.2 ps, hold slow WNS 12.3 ps

Extraction read setup 33 ps worse than the global routes (C08: 41 ps), and hold stayed positive at both corners
from the routed database on, where C08 started the ECO at -10.8 ps. The SRAM enable paths of design review DR-12
keep 717.1 to 749.6 ps of slack.

Views with an input transition limit
------------------------------------

C09's views are the first written by the views stage of 0ff22af. Each data input of the timing model carries
``max_transition : 80.0`` (667 inputs), its setup figure is taken at an 80 ps edge and its hold figure at a sharp one.
On C08's final database, the same stage moved the setup figures by +11.1 to +26.0 ps (mean +23.9 ps) and left
every hold figure as it was, for example ``scan_in[2]``: setup -190.5 to -164.5 ps, hold 237.7 ps. The abstract is the
same file as the one written from C08's final database by the same stage, so the top's floorplan does not change
with it.

Sign-off
--------

``signoff run -j 4 signoff/traversal_partition.toml`` on the final database, GDS and views took 40 min::

   FAIL  slack        42 of 43 items passed, 729 s
           fail pending/*: nothing fails under the pending row traversal_partition:slack: remove the row
   SIGNOFF FAIL traversal_partition (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every check passed. Slack failed only on its pending row, which this run answered: setup is met by +8.1 ps and hold by
+4.2 ps over every mode and corner (``setup_slack_ns=0.008138 hold_slack_ns=0.004241``), where C08 missed hold by
6.7 ps at SS. The row was removed from ``signoff/pending``.

With the row removed, a second full run, ``signoff run -j 2 --record signoff/traversal_partition.toml``, took 72 min
beside the top's detailed route and gave the verdict::

   PASS  slack        42 of 42 items passed, 1141 s
   PASS  drc          3 of 3 items passed, 4042 s
   PASS  mutants      2 of 2 items passed, 4316 s
   SIGNOFF PASS traversal_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures went to ``runs/signoff.csv``: setup 8.1 ps, hold 4.2 ps, cell area 7,584.5 um2, 24.2 mW.

The project's scan shift simulation on C09's final netlist::

   scan_shift: PASS 4 chains of traversal_partition, 11064 flops shifted
