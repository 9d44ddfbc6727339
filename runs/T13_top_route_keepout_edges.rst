T13: top detailed route with the keep-out's edges on the tracks
===============================================================

T12's detailed route held at 10 to 25 violations at the keep-out's north-east corner for thirty passes. T13 reruns
the top's route stage from T12's global route database (built on C09's views) with the route stage of ef28337:
each keep-out obstruction's edges across its layer's tracks moved out to where the first track outside keeps the
layer's minimum spacing, the router stopped at its thirtieth pass, and a repair step that routes the marked nets
again.

Router
------

The route stage ran at 14 threads from 04:53 to 06:55 (2 h 2 min, peak 30.7 GB). Its edge moves::

   route: keep-out on M1 from 149.754-179.754 to 149.724-179.766 um across its tracks
   route: keep-out on M2 from 371.352-401.352 to 371.322-401.382 um across its tracks
   route: keep-out on M3 from 149.754-179.754 to 149.724-179.766 um across its tracks
   route: keep-out on M4 from 371.352-401.352 to 371.328-401.352 um across its tracks
   route: keep-out on M5 from 149.754-179.754 to 149.712-179.784 um across its tracks
   route: keep-out on M6 from 371.352-401.352 to 371.328-401.376 um across its tracks

Its passes (counted from 0) left::

   45,791  13,634  12,472  1,447  306  187  152  118  118   97
       46      46      30     30   16   16   15   23   13   13
       13       5       5      5    5    5    5    3    3    1
        1

against T12's 10 at pass 21 and 10 to 25 after it. The report after the tenth pass puts its 46 markers within 3.6 um of
the keep-out's north-east corner (x 179.5 to 183.2 um, y 400.9 to 403.5 um): 22 shorts between signal nets, 12 metal
spacing, 8 end-of-line keep-out, 3 end-of-line spacing and one cut spacing marker, one of them against the
obstruction. The last marker::

   violation type: Metal Spacing
      srcs: obstruction: ... net:net43628
      bbox = (179.6650, 401.3520) - (179.7540, 401.3760) on Layer M4

is an M4 wire on the first track north of the keep-out, 24 nm from its edge. A shape as wide as the keep-out takes
the wide-metal spacing of M4's table, 72 nm, and the edge move had used the minimum spacing of 24 nm, so it left the
edge where it was and the track open. The same holds on M5 and M6; M1 to M3 have no wide-metal entry.

The stage's own report times the routed database with parasitics estimated from placement and reads setup met
at SS (worst path +105.3 ps) and hold -110.2 ps at FF and -166.6 ps at SS; on C09 the same report read hold -26.2 ps
at FF where the ECO stage's extraction read +1.9 ps, so these figures wait on the extracted wires. It counts 68,246
cells, 10,688 um2 and an SLVT share of 1.5%.

Repair step and the lost database
---------------------------------

The repair step started at 06:55 on the one marked net (``route_fix: 1 violations in the routed design, on 1 signal
nets``). Its detailed route reached 60% of its first pass with 334 markers after 7 minutes at 29.4 GB, and was then
killed by the kernel for want of memory: a test of the repair step on a copy of C09's routed partition (below) held
17 GB beside it. make then removed the router's database as the output of a failed recipe, so no routed top
exists from T13.

Changes for the next run (d979f36):

- Each keep-out obstruction on M4 to M6 first grows on every side by the difference between the layer's wide-metal
  and minimum spacing (48 nm on M4 and M5, 40 nm on M6) and takes the layer's minimum width for the spacing rules,
  so that wires keep the wide-metal spacing from the keep-out's own edge and the tracks in between lie inside; then
  the edges move out to the tracks as before. On T12's global route database (scratch session) this gives M4
  371.280-401.400 um, M5 149.664-179.832 um and M6 371.264-401.440 um across their tracks, and M1 to M3 as above;
  no edge moves by more than 90 nm.
- The router writes ``8_route_router.odb`` and ``reports/8_route_router_drc.rpt`` as a stage of its own, and the
  repair step, a second stage, reads them and writes ``8_route.odb`` and ``reports/8_route_drc.rpt``, which the ECO
  reads. A failed repair step keeps the router's database.

Repair step on the partition copy
---------------------------------

The repair step was run on a copy of C09's routed partition, with six of its nets named in a made-up report, at 2
threads. Its first detailed route stopped with DRT-1231 (no access point) at the scan enable pins of two untouched
flops, both SDFHx1_ASAP7_75t_L, as in T12's record. The step now takes up the nets of every pin of the same cell and
terminal as a pin without access, and allows four tries::

   route_fix: pins without access on SDFHx1_ASAP7_75t_L/SE
   route_fix: 481 nets of pins without access taken up, route again

The second route went past the point where the earlier tries had stopped: its first pass ended with 7,769 markers,
and its second pass had reached 80% with 2,490 after 48 minutes when the test was stopped to free memory. Whether it
ends clean was not seen.

Next
----

The route stage of d979f36 was started again from T12's global route database at 14 threads, with nothing else
of size beside it. Then the top's ECO, GDS, views and full ``signoff run``, and design review DR-1's routed check.
