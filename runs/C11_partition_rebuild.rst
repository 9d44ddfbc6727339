C11: partition rebuilt from synthesis on a new machine
=====================================================

The build folder that held C10's databases and views did not survive a change of machine, and the top reads the
partition's routed views. C11 rebuilds the partition from synthesis with the committed flow of 815e692 at C10's
thread counts: 6 threads through global routing, 12 from detailed routing on. The partition's stage scripts are
C10's; the flavour ECO stage (``flow/lib/eco.tcl``) has since learnt to read another routed database when a level
names one (``ECO_SOURCE``), which the partition does not.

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
     - 34 s
     - 37,530 cells, 5,648 um2
   * - global placement, repair and detailed placement
     - 6
     - 179 s, 85 s
     -
   * - clock tree
     - 6
     - 394 s
     - 2,042 port registers within 36.0 ps of their slow mean
   * - global route
     - 6
     - 548 s
     - no overflow, setup -3.4 ps (TNS -5.7 ps), hold +5.6 ps at FF and +13.2 ps at SS after two repair rounds
   * - detailed route
     - 12
     - 3,908 s
     - 21,991 and 5,146 violations after its first two passes, 12 after its sixth and seventh, 0 at the end
   * - flavour ECO
     - 12
     - 114 s
     - setup +12.3 ps, hold +4.2 ps at FF and +12.3 ps at SS (flow's extraction), 1,967 swaps
   * - final database, views, GDS
     - 12
     - 75 s, 130 s, 15 s
     - 45,004 cells, utilization 54.2%, SLVT 3.9%

Every figure above equals C10's, and the layout picture drawn from the final database is the same file, byte for
byte, as ``runs/pictures/partition_route.png``. The abstract that the views stage wrote is the same file as the
interim abstract written from C11's tree stage (``make partition-views-interim
PARTITION_SOURCE_DB=build/traversal_partition/7_cts.odb``), on which the top was placed (run T17).

Sign-off
--------

``signoff run -j 6 signoff/traversal_partition.toml`` (signoff 1.6d) on the final database, GDS and views, beside
the top's tree and global route stages at eight threads::

   PASS  lvs          7 of 7 items passed, 124 s
   PASS  slack        42 of 42 items passed, 183 s
   PASS  routing      6 of 6 items passed, 916 s
   PASS  drc          3 of 3 items passed, 958 s
   PASS  gatesim      24 of 24 items passed, 991 s
   PASS  mutants      2 of 2 items passed, 1117 s
   SIGNOFF PASS traversal_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with ``setup_slack_ns=0.008138 hold_slack_ns=0.004241``, 7,584.5 um2 of cells and 24.209 mW, as C09 and C10. The
gate-level simulation ran with the bench of 815e692, which holds the design's assertions off until the held reset
has reached them (run T17). The drc check ran the deck on 50 of the die's 247 windows and left 26,186 markers in 14
rules that stock blocks break too unjudged. The run was not recorded to ``runs/signoff.csv``, whose partition
figures from C09 it repeats.
