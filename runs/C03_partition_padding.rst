C03: partition placed with padded cells
=======================================

C02's detailed routing converged slowly because placement had packed cells up to 83% of some 10 x 10 um bins, where the
router met most of its M2 and M3 violations. C03 rebuilt the partition from the floorplan with two free sites counted
beside every cell in global placement and one kept in every legalization, and with more of M2 and M3 held back for
pin access at global routing (0.40 and 0.35, against 0.25). The RTL and outline were those of C02, at 8 threads.

Padding global placement evened out the density but spread the whole partition, the port registers included:

::

   [INFO GPL-1004] Minimum Feasible Density        0.5800 (cell_area / free_area)
   worst slack max -295.74
   report: setup slow WNS -12.5 ps TNS -150.8 ps, fast WNS 0.0 ps
   report: core 122.58 x 183.60 um, cell area 7114 um2, utilization 52.1%
   cts: slow insertion delay mean 388.6 ps, earliest 296.4 ps, latest 451.6 ps, skew 155.2 ps
   report: core 122.58 x 183.60 um, cell area 7845 um2, utilization 55.3%
   report: setup slow WNS -50.9 ps TNS -6875.0 ps, fast WNS 0.0 ps
   report: hold fast WNS -15.8 ps TNS -73.1 ps, slow WNS -5.6 ps (propagated clocks)

The worst paths after the tree run from the ray and transform response inputs to the receive queues, as in C02, but
with longer wires between the port buffers and the queue registers. Utilization after the tree passed 55%, outside
the 54% +/- 1 that the outline is set for, before global routing had added any hold buffers. The run was stopped at
global routing (setup -57.6 ps, TNS -15,055 ps before repair).

.. list-table::
   :header-rows: 1

   * - Figure
     - C02
     - C03
   * - Setup WNS / TNS at SS, placed (ps)
     - -2.4 / -4.1
     - -12.5 / -150.8
   * - Setup WNS / TNS at SS after the tree stage (ps)
     - -32.9 / -1993.6
     - -50.9 / -6875.0
   * - Utilization after the tree stage
     - 54.6%
     - 55.3%
   * - Densest 10 um bin after the tree stage
     - 82% (at global route)
     - 76%
   * - Bins over 70%
     - 20 (at global route)
     - 4

The next run (C04) keeps the padding of one site in every legalization only, which spreads the dense bins locally
without moving the port registers away from their pins.

C02's figures after global routing repair were timed with ideal clocks, because the constraints' reference-pin branch
does not propagate them. Every stage after the tree now propagates the clocks. On C02's globally routed database,
propagating them moved setup at SS from -7.0 to -23.7 ps and hold at FF from +3.5 to -20.7 ps.
