T17: top rebuilt with design-rule repair around the global route's setup rounds
==============================================================================

T16 found that T15's routed top broke the slew limit at 178 pins at SS (long spine wires, a partition's scan input
at 1,007 ps against its view's 80 ps), left ``transform_rsp_valid`` without a port buffer, and had seven register
clock pins over sign-off's 60 ps at TT. The cause lay in the global route stage, which repaired the design rules
once, before its setup repair, which then took out buffers. T16's wire ECO on the routed database did not end.
T17 builds the top with a new global route stage (``flow/bunting_rtu/grt.tcl`` of e88ce82), then the unchanged
route, route repair, flavour ECO, final, GDS and views stages.

The global route stage first ran from T15's saved tree database. Its detailed route was stopped at its fourth pass
when the machine was replaced, and the build folder went with it, so T17 was rebuilt from synthesis: the partition
as run C11 (equal to C10), and the top placed on interim views of C11's tree stage (3 threads; utilization
78.4%, setup -9.9 ps with ideal clocks, as T15), then its tree
(588 s at 8 threads) on C11's routed views. Every line of the top's tree stage equals T15's (partition pins 487.1
to 502.5 ps, top flops' slow mean 828.7 ps, 4,389 port registers within 36.2 ps of it, none delayed), and every
line of the global route stage below (879 s at 8 threads on the rebuild) equals the first run's.

Before the rebuild, sign-off's groups that had not run on T15 ran on its final database (``--only`` runs in an
out folder of their own, with a copy of the configuration that names T15's saved database and GDS):

- ``drc`` passes (1,712 s at six threads, 383 of the die's 1,914 windows; 318,771 markers in 19 rules that stock
  blocks break too, not judged).
- ``lock``, ``rebuilt``, ``size``, ``structure``, ``bench``, ``design``, ``coverage``, ``equiv``, ``crossings``,
  ``rtl``, ``lvs``, ``levels`` and ``goals`` pass; ``mutants`` passes; ``frozen`` and ``faults`` do not apply.
- ``gatesim`` fails all 24 items: every run from a random start stops at the first clock edge (1,000 ps) on a
  partition's RTL assertion (``node request credits above four``, ``link receiver overflow``, ``stack queue 0
  overflow``), and every run from all ones passes. Sign-off simulates each partition from its RTL inside the top's
  netlist, and fills every register at random; the assertions judge whenever the partition's ``reset`` register
  reads 0, which it may before the first edge with ``rst_n`` low has reached it through the top's and the
  partition's reset synchronizers. The bench now turns assertions off for the first twelve edges of the held reset
  (815e692); ``--only gatesim`` on the same netlists then passes 24 of 24, and ``--only
  bench,coverage,mutants,gatesim`` with the committed configuration passes all four.

Global route stage
------------------

The stage now runs in two sessions:

- The first opens the tree stage's database, repairs the design rules on placement estimates with a quarter of
  each limit kept in hand and every wire over 120 um buffered, legalizes, routes globally, and gives the register
  clock pins over 70 ps at SS on the global-route estimates a BUFx12 of their own, halfway between their net's
  driver and their centre (sign-off's limit is 60 ps at TT; the 70 ps at SS is a ratio assumed here).
- The second opens the first's database, routes globally again and repairs in two rounds: setup with a 20 ps margin
  (the tree stage's is 5 ps) and without buffer removal, a buffer at any input that meets logic bare, hold, then the
  design rules again on placement estimates inside the round's incremental global route.

Three attempts stopped on the way, each in the first minutes after the first global route:

- ``insert_buffer`` for a single load stopped OpenROAD in the detailed placer (signal 8 in ``pointOffMacro``),
  and for several loads too, while the placer had not yet run in the session.
- With the placer run once first, ``repair_design`` on global-route estimates legalized the whole design (66,765
  cells) after each buffer that it inserted, a minute each; it was stopped after 12 buffers.
- Buffers made in the database by hand, inside an incremental global route, left the parasitics estimator
  inconsistent: the next ``repair_design`` stopped with EST-0104.

Hence the split into two sessions, and the design-rule repair on placement estimates, where the resizer does not
legalize each buffer. The stage's own lines (890 s at eight threads)::

   route: placement estimates, 962 pins over 75% of their slew or capacitance limit
   [INFO RSZ-0034] Found 1259 slew violations.
   [INFO RSZ-0037] Found 1568 long wires.
   [INFO RSZ-0038] Inserted 2786 buffers in 2361 nets.
   route: design rules repaired on placement estimates, 0 pins over 75% of their slew or capacitance limit
   route: global route, setup slow WNS -114.9 ps TNS -24652.8 ps, hold fast WNS -59.0 ps TNS -61683.8 ps, hold slow WNS -30.7 ps
   route: 8 clock buffers for 17 clock pins
   route: global route, setup slow WNS -76.4 ps TNS -31523.9 ps, hold fast WNS -28.6 ps TNS -566.5 ps, hold slow WNS 0.3 ps
   route: global route, 734 pins over 75% of their slew or capacitance limit
   route: after repair round 1, setup slow WNS -10.8 ps TNS -61.1 ps, hold fast WNS -10.3 ps TNS -10.3 ps, hold slow WNS 11.0 ps
   route: after repair round 1, 0 pins over 100% of their slew or capacitance limit
   route: input buffer at transform_rsp_valid before 3 loads
   route: after repair round 2, setup slow WNS -13.4 ps TNS -24.3 ps, hold fast WNS 6.0 ps TNS 0.0 ps, hold slow WNS 11.0 ps
   route: after repair round 2, 0 pins over 100% of their slew or capacitance limit
   route: after repair round 2, 644 pins over 75% of their slew or capacitance limit
   route: register clock pins over 70 ps at SS remain after the repair rounds

The clock pins so mended include ``ray_valid[3]`` (257 ps at SS) and ``u_node_crossbar.g_queue[4].u_queue.
read_pointer[0]`` (272 ps); one pin remains over 70 ps at SS (``u_node_crossbar.g_queue[3].u_queue.
entry_data[980]``, 71.8 ps). The global route has no overflow. Setup misses the stage's own 20 ps margin and ends
at -13.4 ps on the estimates; T15 ended its rounds at +5.1 ps and read 129.8 ps worse once extracted, most of it on
the long wires that this stage now buffers.

The second session's first global route reads setup 38.5 ps and hold 30.4 ps better than the first session's,
on the same cells but for the eight clock buffers; the cause was not traced.

Weaknesses found on the way and left as they are: the design-rule repair of each round works on placement
estimates, which see none of the 644 pins that the global-route estimates put over 75% of their limit; the
70 ps clock threshold at SS is not calibrated against TT.

Detailed route
--------------

The unchanged route stage ran from 08:07 at 14 threads, beside a clean-checkout CI run at the lowest priority for
its first 54 minutes, for 2 h 12 min, with a peak of 35.8 GB (T15: 1 h 45 min, 34.6 GB). Its passes left::

   47,905  15,349  14,615  2,100  525  328  236  194  172  172  136  117  83  81  81  81
       56      56      56     38   34   33   32   32   32   32   29   29  27  27   27

so the router stopped at its limit of 30 passes with 27 markers (T15 ended clean in its seventeenth). All 27 lie
at the keep-out's two east corners (x 179.58 to 179.93 um, y 371.1 to 371.4 and 401.1 to 401.9 um), where T15's
last markers lay too: 9 shorts, 8 metal spacing, 7 end-of-line keep-out and 3 end-of-line spacing markers, on M2
to M5 and one M7 short along x 179.6 um. The new global route stage put 2,786 more buffers into the spine, and the
corners that T15's router cleared late are again the last place it works on.

The route repair step (``flow/bunting_rtu/route_fix.tcl``) took up the 17 signal nets that the markers name and
started the router again on the whole database at 10:24: its passes left 919, 630, 580, 71, 67 and 67 markers
(the taken-up nets among them), at about ten minutes a pass. It was stopped at 11:25 in its seventh pass to free
the machine for the landing's checks, so T17 has no repaired route, no final database, GDS or views, and no sign-off run.

Flavour ECO on the router's database
------------------------------------

To learn the routed timing while the repair step ran, the flavour ECO stage ran on a copy of the router's database
(27 markers) in a folder of its own (``ECO_SOURCE=8_route_router``, 3 threads), with the flow's extraction::

   eco: routed, setup slow WNS -129.0 ps TNS -9499.5 ps, hold fast WNS -30.1 ps, hold slow WNS -9.6 ps
   eco: setup round 1, 2738 cells faster on 400 endpoints, setup slow WNS -77.2 ps TNS -526.1 ps, ...
   eco: setup round 2, 543 cells faster on 75 endpoints, setup slow WNS -68.4 ps TNS -391.5 ps, ...
   eco: after the ECO, setup slow WNS -68.4 ps TNS -391.5 ps, hold fast WNS -30.1 ps, hold slow WNS -9.5 ps

(3,440 swaps; 70,102 cells, 25,633 buffers, SLVT 3.6%, utilization 79.0%). T15 read -124.7 ps before and
-43.1 ps after its ECO, and hold -10.3 ps at FF after it: the new global route stage did not make the routed top
better, and its estimates (-13.4 ps) read 115.6 ps better than extraction before the ECO. What the reports show:

- Setup: the worst paths run from the reset register ``clk_reset_n`` to the output ports ``pipe0_rsp_ready``
  (-68.4 ps), ``pipe1_rsp_ready`` (-64.0 ps), ``pipe1_req_valid`` (-63.4 ps), ``pipe2_rsp_ready`` and
  ``pipe0_req_valid`` (-49.5 and -47.3 ps). The register's output crosses the die through eight buffers (436 ps
  from its Q to the last gate), and its clock comes late: the leaf ``clkbuf_leaf_38_clk_regs`` adds 137.8 ps at
  SS behind a level-2 net of 78.7 fF. T15 missed these paths by 22.5 ps.
- Hold at FF: ``ray_in_valid`` into ``u_counter_crossing.increment[0]`` (-30.1 ps), captured behind the same
  late leaf (100.9 ps at FF), against an input delay taken from the port reference register's early clock.
- Slew: 78 pins over the cells' 288 ps limit at SS, the worst at 320.4 ps, on nets of 64 to 104 loads driven by
  placement buffers of drive 5 and 6 (``place42463`` with 78 loads, ``place42608`` with 104), and the scan input
  of ``u_node_crossbar.g_queue[3].u_queue.entry_data[980]``. T15's slew failures at the partitions' inputs are not
  among them. The stage's design-rule repair on placement estimates saw none of these nets, as the weakness noted
  above foresaw.

Next
----

The late leaf and the reset register's fan-out cost the ready outputs and the counter crossing both setup and
hold, so the tree stage comes first: the registers behind ``clkbuf_leaf_38_clk_regs`` need a leaf placed among
them, and the outputs a copy of ``clk_reset_n`` near the pipe ports (an RTL change, whose reason is this report).
The global route stage's design-rule repair should run on global-route estimates, at least for nets over 60
loads, and its setup margin should cover the 115.6 ps that extraction reads worse than its estimates. The
router's last markers at the keep-out's east corners came back with the spine's new buffers and need the corner
itself mended rather than more passes.
