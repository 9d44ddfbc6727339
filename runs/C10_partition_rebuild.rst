C10: partition rebuilt from synthesis
=====================================

The build folder that held C09's databases, GDS and views did not survive the end of the last session, and the top
reads the partition's routed views. C10 rebuilds the partition from synthesis with the committed flow (RTL of
005fade; the partition's stage scripts are those of C09, and later commits touch only the top's stages), at C08's
and C09's thread counts: 6 threads through global routing, 12 from detailed routing on.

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
     - 36 s
     - 37,530 cells, 5,648 um2
   * - global placement, repair and detailed placement
     - 6
     - 163 s, 92 s
     -
   * - clock tree
     - 6
     - 420 s
     - 2,042 port registers within 36.0 ps of their slow mean, setup -18.8 ps
   * - global route
     - 6
     - 467 s
     - no overflow, setup -3.4 ps (TNS -5.7 ps), hold +5.6 ps at FF and +13.2 ps at SS after two repair rounds
   * - detailed route
     - 12
     - 3,974 s
     - 21,991, 5,146, 4,331, 176, 16, 12, 12 and 0 violations after its eight passes
   * - flavour ECO
     - 12
     - 142 s
     - setup +12.3 ps, hold +4.2 ps at FF and +12.3 ps at SS (flow's extraction), 1,967 swaps
   * - final database, views, GDS
     - 12
     - 82 s, 138 s, 18 s
     - 45,004 cells, utilization 54.2%, SLVT 3.9%

Every figure equals C09's, at every stage from the tree on (C08's for the stages before it), and the layout
picture that the picture target draws from the final database is the same file, byte for byte, as C09's
(``runs/pictures/partition_route.png``). The stages ran faster than C08's and C09's on this machine: the detailed
route took 1 h 6 min against 1 h 37 min.

The abstract written by the views stage is the same file as the interim abstract that the top's floorplan was
built on this time (written by ``make partition-views-interim`` from C10's tree stage), so the top's floorplan and
placement did not change when the routed views came.

Sign-off
--------

``signoff run -j 6 signoff/traversal_partition.toml`` (signoff 1.6d) on the final database, GDS and views::

   PASS  lvs          7 of 7 items passed, 156 s
   PASS  slack        42 of 42 items passed, 253 s
   PASS  routing      6 of 6 items passed, 782 s
   PASS  drc          3 of 3 items passed, 1053 s
   PASS  mutants      2 of 2 items passed, 1187 s
   SIGNOFF PASS traversal_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with ``setup_slack_ns=0.008138 hold_slack_ns=0.004241``, 7,584.5 um2 of cells and 24.209 mW, as C09. The run was
not recorded to ``runs/signoff.csv``, whose partition figures from C09 it repeats.

The project's scan shift simulation on C10's final netlist::

   scan_shift: PASS 4 chains of traversal_partition, 11064 flops shifted
