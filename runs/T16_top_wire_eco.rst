T16: sign-off findings on T15 and the top's wire ECO
====================================================

T16 starts from T15's routed top (its ``8_route.odb``, router clean) and its final database. It first runs the
sign-off command's layout and timing checks on T15's final database, then a new stage, the wire ECO
(``flow/bunting_rtu/wire.tcl``, ``make DESIGN=bunting_rtu wire``), that mends on the routed database what those
checks and the flow's extraction found, and routes only the nets that it changes.

Sign-off on T15
---------------

``signoff run -j 4 signoff/bunting_rtu.toml --only layout,timing`` (signoff 1.6d, out folder of its own, 3,757 s)
on T15's final database::

   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 302 s
   PASS  placement    4 of 4 items passed, 311 s
   PASS  macros       7 of 7 items passed, 558 s
   FAIL  electrical   6 of 13 items passed, 1468 s
   PASS  parasitics   3 of 3 items passed, 1471 s
   OPEN  slack        32 of 36 items passed, 1471 s
   PASS  corners      11 of 11 items passed, 1471 s
   PASS  exceptions   3 of 3 items passed, 3133 s
   FAIL  clocks       14 of 16 items passed, 3133 s
   PASS  constrained  19 of 19 items passed, 3133 s
   PASS  sdc          21 of 21 items passed, 3136 s
   PASS  power        4 of 4 items passed, 3370 s
   PASS  routing      6 of 6 items passed, 3623 s
   PASS  ir           2 of 2 items passed, 3757 s

Its failing items::

   fail slew/func/SS: 178 pins over; worst u_partition_2/scan_in[0] 1.007 ns (at most 0.08), u_partition_3/node_rsp_data[21] 0.5017 ns (at most 0.08)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: transform_rsp_valid
   fail setup/func/SS: -0.023104 ns (at least 0), pipe0_rsp_valid to u_result_return.g_queue[0].u_queue.in_ready$_SDFF_PN0_/D; 34 of 33058 endpoints miss
   fail output_setup/func/SS: -0.007447 ns (at least 0), u_partition_5/scan_out[3] to scan_out[23]; 2 of 1276 endpoints miss
   fail hold/func/FF: -0.004341 ns (at least 0), u_node_crossbar.g_queue[3].u_queue.entry_data[11]$_DFF_P_/QN to u_node_crossbar.g_queue[1].u_queue.entry_data[213]$_DFF_P_/SI; 1 of 33011 endpoints miss
   fail slew/func/TT: 242.35 ps (at most 60), ray_valid[3]$_SDFF_PN0_/CLK; 7 of 14607 pins over

(the slew item fails in both modes at SS, TT and FF: 178, 92 and 78 pins; the hold and clock items in both modes).
Its figures: power 174.1 mW on the bench's workload (145.3 mW of it in the six partitions), IR drop 0.99%
(6.9 mV), setup -23.1 ps and hold -4.3 ps over all modes and corners, 1,734,824 um of wire.

Sign-off's slack is milder than the flow's (-43.1 ps setup and -10.3 ps hold at FF), but the slew failures are
large. The flow's own report of the final database (``reports/9_final_electrical.txt``) listed the same 184 pins;
no stage had stopped on it. The cause, read on the extracted wires:

- ``wire10433`` (BUFx24) drives 540 um to partition 2's ``scan_in[0]``, 475 um of it on M7 (6.9 kOhm and 103 fF
  extracted), so the partition's input sees a 1 ns edge against its view's limit of 80 ps. The flat timing of T15
  read the same edge as 501 ps of delay into the partition (-179.9 ps).
- Long spine nets of the scan outputs, the resets and the response buses have one buffer every 150 to 170 um on
  M3 and M5, and their far ends see edges of 400 to 510 ps.
- The global route stage repairs the design rules once, before its setup repair, and setup repair then removes
  buffers (21 and 43 in its two rounds). Nothing repaired the design rules after that.
- Several register clock pins hang on long M3 branches of the register tree (``ray_valid[3]`` on a level-2 net,
  242 ps at TT).
- ``transform_rsp_valid`` lost its input buffer in setup repair.

The crossings check, run alone on the same netlist after the ``[[crossing]]`` entries of 5d7faa4, passes all nine
items (it had found 39 unlisted crossings); see that commit.

The wire ECO stage
------------------

The stage opens ``8_route.odb`` with the flow's extraction (reused when the database's content is unchanged),
and picks nets on the extracted wires:

- every pin over 85% of its slew or capacitance limit (the cells' 320 ps, the partitions' 80 ps as their views
  give it): 581 nets;
- on the 300 worst setup paths under 15 ps, every net whose wire takes over 20 ps to a load pin: 574 more;
- the nets at the 298 hold endpoints under 6 ps at FF;
- register clock pins over 60 ps at SS (sign-off judges 60 ps at TT): 35 pins on 12 nets;
- inputs that meet logic without a buffer: ``transform_rsp_valid``.

It then adds a clock buffer (the tree's BUFx12) beside the driver of each of the 12 clock nets for its slow sinks,
an input buffer at ``transform_rsp_valid``, and, with every other net held don't-touch, runs ``repair_design
-max_wire_length 150 -slew_margin 20 -cap_margin 20`` and hold repair (HB delay cells freed) on placement
estimates. Only new and resized cells are legalized; every other cell is locked. The wires of every net whose pins
changed or moved are taken up, the nets without wires are routed globally, and the detailed router routes them
among the kept wires.

The stage's own lines::

   wire: extracted, setup slow WNS -124.7 ps TNS -12895.8 ps, hold fast WNS -14.6 ps
   wire: 581 nets with an edge or load over 85% of its limit
   wire: 574 more nets with over 20 ps of wire on 300 setup paths under 15 ps
   wire: 298 hold endpoints under 6.0 ps
   wire: 12 clock buffers for 35 clock pins
   wire: buffer wire_port_0 at input transform_rsp_valid before 3 loads
   wire: 1320 nets open to repair, 71397 held
   [INFO RSZ-0038] Inserted 763 buffers in 449 nets.
   wire: hold repair with a margin of 41.4 ps on estimates
   [INFO RSZ-0032] Inserted 231 hold buffers.
   wire: 1007 cells added, 1007 new nets and 724 changed nets to route

Trials on the way, each on T15's routed database:

- ``insert_buffer`` for hold, on extracted parasitics and again on placement estimates, with the incremental
  global router started, stopped with GRT-0703 (no segment connects to the pin position). Hold is therefore left
  to the resizer's repair on the opened nets. Its margin adds the offset between estimate and extraction at the
  ninetieth percentile of the hold endpoints (35.4 ps); that offset also holds what the new buffers add to those
  paths, so the margin is a rough one.
- Querying a pin's slack inside a loop over ``find_timing_paths`` results crashed the session (signal 6): the
  query updates timing and frees the path ends. The names are now taken first.
- The first legalization failed its check (DPL-0033, two overlaps): cells that repair had resized were locked
  too. Only cells of unchanged size are locked now.
- A port check that took only BUF cells as buffers put 792 needless buffers at inputs whose hold delay cell is
  their buffer; the run was stopped, and HB cells now count.
- The incremental global route's end maze-routed the changed nets for over 30 minutes without an end. A fresh
  session's incremental router holds no routes of the nets that keep their wires (a start and end with no change
  reported no net and no demand), so a plain global route of the nets without wires gives the same kind of
  guides: 1,805 nets in 2 min 13 s in a test. In the stage it stopped with 115 overflow in gcells of no capacity
  along the keep-out's east and west edges; twelve extra iterations (15 minutes) did not clear it, so the stage
  runs five and allows what remains (1,731 nets routed, 5 min).
- The detailed route stopped 40% into its first pass with DRT-1231 at ``u_node_crossbar.g_pipe[2].u_output.
  stage_data[21]$_DFF_P_/D``. The route repair step's rule (take up the nets of every pin of that cell and
  terminal, SDFHx1_ASAP7_75t_L/D) took up 7,428 nets, and the route started again.

Detailed route
--------------

The detailed route (12 threads, router's passes capped at 30) ran three times in the stage:

- first: its first pass reached 40% with 5,342 markers and stopped with DRT-1231 (no access point) at
  ``u_node_crossbar.g_pipe[2].u_output.stage_data[21]$_DFF_P_/D``; the nets of every SDFHx1_ASAP7_75t_L/D pin,
  7,428 of them, were taken up;
- second: pin access again (4 min 21 s), then 44,437 markers after the first pass and 7,854 after the second
  (the full route of T15 had 45,787 and 14,467), and DRT-1231 again 60% into the third pass, at
  ``u_node_crossbar.g_queue[1].u_queue.entry_data[684]$_DFF_P_/SI``; the nets of the D and SI pins of every
  SDFHx1_ASAP7_75t_L, 14,584, were taken up;
- third: started at 01:01 and was stopped at 01:06, since it could not end, nor the ECO, final database and a
  sign-off run follow it, before this session's landing.

The router's peak was 34.1 GB. No ``8_wire.odb`` was written, so T15's final database stays the top's latest.
The stage's script is committed as it ran (only comments changed after its last start). Until the stage has been
seen to end, the flavour ECO reads it only with ``WIRE_ECO=1`` on make's command line, and the top's stages
without it rebuild T15.

Each stop at a pin without access took up a whole class of pins, and with it a fifth of the design's nets, so
that the route became a full route of those nets. Neither pin had stopped T15's full route; whether they lie beside
cells that the stage placed, whose new neighbours and kept wires leave them no access, was not checked, since the
stage's edited database was not written. Two ways on:

- write the edited database before the detailed route, find where the pins without access lie, and take up, before
  the route, the nets of every pin near each new or moved cell, so that the router has room there from its first
  pass; or
- rebuild the top from its global route stage with a design-rule repair after each setup repair round (slew,
  capacitance and wire length, with the margins that this run's extraction called for) and the slow clock sinks
  given their own buffer at the tree stage, then a full detailed route (T15's took 1 h 45 min at 14 threads).

The second costs about three hours to a routed top and rests on stages that have run end to end; the first keeps
T15's routes but has not yet been seen to end.

The stage now writes its edited database before the detailed route (``8_wire_edited.odb``), so that the pins
without access can be read on it.

Project checks on T15's final database
--------------------------------------

Run beside the wire stage and after it was stopped, on T15's final database and views and C10's:

``make flat-timing FLAT_MODES="func shift"`` (one session a mode and corner, 392 to 442 s each)::

   flat_timing: func SS setup WNS -179.9 ps TNS -6740.6 ps
   flat_timing: func SS hold WNS -7.9 ps TNS -13.4 ps
   flat_timing: func FF hold WNS -4.3 ps TNS -24.4 ps
   flat_timing: shift SS setup WNS 0.0 ps TNS 0.0 ps
   flat_timing: shift SS hold WNS -7.9 ps TNS -13.4 ps
   flat_timing: shift FF hold WNS -4.3 ps TNS -24.4 ps

The func SS figures equal T15's. The worst hold at FF is sign-off's one miss
(``u_node_crossbar.g_queue[3].u_queue.entry_data[11]`` to ``g_queue[1]``'s ``entry_data[213]`` scan input,
-4.3 ps), then ``transform_rsp_bus`` into partition 0 (-3.9 and -3.3 ps). Setup at FF is not judged.

``make scan-sim-top`` on the final netlists::

   scan_shift: PASS 4 chains of traversal_partition, 11064 flops shifted
   scan_shift: PASS 29 chains of bunting_rtu, 80987 flops shifted

``make THREADS=6 power-share`` and ``make ir-map`` on C10's and T15's final databases with their extracted wires
(the earlier figures were on T10's global route database with parasitics from placement)::

   power_share: full load 91.474 mW, idle 5.680 mW, partial 42.244 mW
   power_share: PASS idle power 6.2% of full load, limit 15%
   power_share: PASS partial power 46.2% of full load, limit 60%
   ir_map: PASS top VDD worst drop 10.74 mV, 1.53% of 0.7 V against 2.00%, at FILLER_1996_2953 (159.5, 572.7)
   ir_map: PASS VDD top drop at u_partition_1 plus the partition's own, 0.88% against 3.0%
   ir_map: PASS top VSS worst drop 12.81 mV, 1.83% of 0.7 V against 2.00%, at output47259 (163.4, 576.7)
   ir_map: PASS VSS top drop at u_partition_2 plus the partition's own, 1.37% against 3.0%

The partition's drop is unchanged (VDD 0.64%, VSS 0.59%). The pictures are ``runs/pictures/ir_top.png`` and
``ir_partition.png`` (from ``make ir-map``).

A ``signoff run --only drc -j 3`` on T15's GDS cut it into 383 windows; the first three took about two minutes
each, which puts the check near three hours at three threads. It was stopped with those 3 windows done, to leave
the cores to the wire stage, and judged nothing.
