C04: partition with padded legalization, and the receive-queue hold buffers
===========================================================================

C04 rebuilt the partition from the floorplan with C02's global placement and one free site kept beside each cell in
every legalization, so that the densest bins spread locally (run C03 had padded global placement too). It was the first
run in which every stage after the tree propagated the clocks. M2 and M3 still held back 0.40 and 0.35 of their tracks.

Placement came out as in C02, and its densest 10 um bin held 64% cell area, against 82% in C02 at global routing:

::

   report: 41511 cells (11066 flops, 11064 scan flops, 120 clock gates, 6060 buffers), 3198 taps, 4 macros
   report: core 122.58 x 183.60 um, cell area 6981 um2, utilization 51.5%
   report: setup slow WNS -1.3 ps TNS -1.6 ps, fast WNS 0.0 ps

The tree stage then lost setup on the same paths as C02 and C03, from the ray and transform response inputs into the
receive queues:

::

   [INFO RSZ-0046] Found 2034 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2538 hold buffers.
   report: setup slow WNS -71.4 ps TNS -18515.2 ps, fast WNS 0.0 ps
   -71.4 ps   4 levels  transform_rsp_data[119] -> u_transform_rsp_link.entry_data[356]$_DFF_P_/D

Setup repair had reached -6.0 ps before hold repair. The worst path carries three hold buffers around its port buffer,
and with them its hold slack at FF is +53.6 ps. With the three removed, the same path reads +113.2 ps of setup at SS
and -25.2 ps of hold at FF. Every queue input with negative setup held 20 to 59 ps of hold slack. Hold at FF needs
about 45 ps of path there: the input counts from the reference register's early arrival (193.5 ps), and the queue
register's late arrival (225.2 ps), the 8 ps uncertainty and the 4.7 ps hold time come on top. A BUFx2 adds about
26 ps at FF and 50 ps at SS, so each buffer that hold needs costs twice its worth in setup, and legalizing 2,538 new
buffers beside the east-edge pins added wire to each.

The minimum input delay of zero assumed that a partition input could change at the clock edge itself. Every data
input comes from a register on the far side, through at least its clock-to-output and one buffered spine wire, so the
next run (C05) gives data inputs a minimum of 20 ps outside, in both modes. The top times these inputs' hold against the
partition's timing model, so the 20 ps are checked there. Outputs keep a minimum of zero.

Global routing met overflow on the incremental route after repair and was still in its 26th extra iteration when the
run was stopped, so C05 returns M2 and M3 to C02's adjustment of 0.25, which routed without overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - C02
     - C04
   * - Setup WNS / TNS at SS, placed (ps)
     - -2.4 / -4.1
     - -1.3 / -1.6
   * - Densest 10 um bin
     - 82% (at global route)
     - 64% (placed)
   * - Hold buffers at the tree stage
     - 2,349
     - 2,538
   * - Setup WNS / TNS at SS after the tree stage (ps)
     - -32.9 / -1993.6
     - -71.4 / -18515.2
   * - Utilization after the tree stage
     - 54.6%
     - 54.6%
   * - Insertion delay at SS, mean and skew (ps)
     - 361.0, 118.2
     - 360.2, 117.1
