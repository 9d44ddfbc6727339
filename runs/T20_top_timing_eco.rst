T20: the top's timing ECO on T19's routed database
===================================================

T20 starts from T19's hold stage database (``8_hold.odb``, C13's partition views) and adds a timing ECO stage on
the routed top (``flow/bunting_rtu/close.tcl`` and ``close_route.tcl``, eb893ab; ``make DESIGN=bunting_rtu
close``). Before it, the whole ``signoff run`` ran on T19's final database for the first time.

Sign-off on T19's final database
--------------------------------

``signoff run -j 6 signoff/bunting_rtu.toml`` (signoff 1.6d, out folder of its own, 4,242 s)::

   SIGNOFF FAIL bunting_rtu (not signed off): 27 passed; failed: record; open: slack, clocks, electrical

Every group but these four passed, drc among them (the deck ran on 383 of the die's 1,914 windows, and all
348,505 markers lie in 19 rules that stock blocks break too), lvs, routing, grid, ir, power, crossings, equiv and
gatesim. The failing items:

- record: ``runs/signoff.csv`` had no row for the top.
- slack: setup -73.3 ps (counter increment, 35 endpoints), output setup -83.1 ps (12 endpoints: six scan outputs
  of the north partitions, and the synchronized reset to ``hit_out_valid``, ``pipe2_req_valid``,
  ``pipe1_req_valid``, ``pipe1_rsp_ready``, ``pipe0_req_valid`` and ``ray_in_ready``), hold -5.8 ps at FF (2).
- electrical: 100 partition input pins over the views' 80 ps edge at SS (worst ``u_partition_0/
  transform_rsp_data[24]``, 202.9 ps), 61 at TT, 1 at FF. Each is driven by a delay cell of T19's hold stage.
- clocks: 210 of 4,770 port registers lie more than 53.3 ps (5% of the period) from the mean clock arrival at SS
  (worst ``u_result_return.candidate[15]``, 130.3 ps late), 50 at TT and 44 at FF; 12 register clock pins exceed
  the 60 ps edge at TT (worst ``u_result_return.entry_older[34]``, 65.5 ps).

Cause of the flow's offset from sign-off
----------------------------------------

The flow read T19's final database 47 ps worse on output setup (-130.4 ps at ``scan_out[23]``) and 47 ps better on
input setup (+18.5 ps at ``pipe1_req_ready`` to ``u_counter_crossing.increment[9]``, where sign-off read -28.8 ps)
than sign-off did. The constraints count port delays from a reference register's clock pin. The flow keeps the pin
that its tree stage chose, ``u_transform_response.u_skid.entry_data[307]``, at 725.3 ps on the routed wires; sign-off
chooses the register nearest the mean on the routed wires at each corner, at SS
``u_node_crossbar.g_pipe[1].u_output.stage_data[43]``, at 772.6 ps. Choosing the pin with both corners loaded gives
yet another one (``pipe2_req_data[114]``); with the slow corner alone, the flow chooses sign-off's.

The new stage first chooses the pin on the hold stage's extracted wires with the slow corner alone
(``flow/bunting_rtu/reference.tcl``) and stores it for every later session. Its extraction then read T19's
database as sign-off had::

   close: extracted, new reference pin, setup slow WNS -83.1 ps, hold fast WNS -5.8 ps, hold slow WNS 3.0 ps

Edits
-----

The stage's own lines (273 s for the edits)::

   close: u_counter_crossing.g_counter\[2\].u_gate.u_icg clocks 32 registers, setup -73.3 ps, hold 7.6 ps
   close: u_counter_crossing.g_counter\[2\].u_gate.u_icg after 5 buffers, setup 28.1 ps, hold -86.1 ps
   close: clk_reset_n$_DFF_PN0_ clocked from clknet_2_0_0_clk_regs beside clkbuf_leaf_40_clk_regs, worst setup from it 52.5 ps, hold 4.2 ps
   close: 73 setup endpoints under 8.0 ps
   close: 9 delay cells shrunk and 489 cells swapped to SLVT on the setup paths
   close: after the hold edits, before routing, setup slow WNS -83.1 ps, hold fast WNS 4.1 ps, hold slow WNS 4.0 ps
   close: 115 partition inputs over 68 ps or behind a delay cell buffered
   close: 141 cells added, 141 new nets and 149 changed nets to route

- The node-visit counter's increment register sits on the register tree near the pipe ports (clocked at 873 ps
  at SS), and the counter's clock gate on an earlier branch (its registers at 630 ps). Five tree buffers ahead of
  the gate's clock pin move the counter's 32 registers later by about 100 ps at SS. Their own loop keeps its timing;
  the scan inputs that enter the counter from other registers then missed hold by up to 86.1 ps, and got two delay
  cells each (four endpoints).
- The synchronized reset's register stands at the die's south edge, 42 um from its leaf buffer, whose leaf delay
  was 107 to 121 ps. It now has a buffer of its own beside the leaf buffer, fed from the leaf's parent net.
- On the 73 setup paths under 8 ps, nine delay cells that hold did not need shrank (all on input paths, whose hold
  gained from the later reference pin), and 489 logic cells took the SLVT twin of their outline.
- 20 delay cells at 16 hold endpoints under 4 ps.
- 115 buffers (BUFx4, LVT) beside the partition inputs whose edge neared the 80 ps limit or that a delay cell drove.

Route of the changed nets
-------------------------

The route step ran on its own, with 12 threads. Its first try stopped with DRT-1231 at a pin that the stage had not
touched (``u_node_crossbar.g_queue[0].u_queue.entry_data[1030]`` SE); the second took up that net and ended clean::

   [INFO DRT-0199]   Number of violations = 7394.
   [INFO DRT-0199]   Number of violations = 1425.
   [INFO DRT-0199]   Number of violations = 1050.
   [INFO DRT-0199]   Number of violations = 154.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   close: 0 routing markers after try 2, on 0 signal nets
   close: after the ECO, setup slow WNS -81.8 ps, hold fast WNS 0.3 ps, hold slow WNS -2.3 ps

The router's peak was 30.2 GB. Two earlier runs of the stage were killed by the kernel for memory while the router
ran beside the edit session and a sign-off run; the route therefore has a step of its own, which holds no
database while the router runs.

After the route, on the flow's extraction (the final stage's report, ``reports/9_final.txt``)::

   report: 66607 cells (14608 flops, 14604 scan flops, 80 clock gates, 22903 buffers), 7165 taps, 6 macros
   report: flavours LVT 24389 RVT 38670 SLVT 3548 (SLVT 5.3%)
   report: core 329.51 x 577.26 um, cell area 10779 um2, utilization 78.9%
   report: setup slow WNS -81.8 ps TNS -426.6 ps, fast WNS 0.0 ps
   report: hold fast WNS 0.0 ps TNS 0.0 ps, slow WNS -2.3 ps (propagated clocks)
       -81.8 ps   5 levels  u_partition_5/scan_out[3] -> scan_out[23]  [top]
       -68.8 ps   6 levels  u_partition_2/scan_out[3] -> scan_out[11]  [top]
       -57.9 ps   5 levels  u_partition_5/scan_out[2] -> scan_out[22]  [top]
       -47.5 ps   6 levels  u_partition_5/scan_out[1] -> scan_out[21]  [top]
       -33.4 ps   6 levels  u_partition_5/scan_out[0] -> scan_out[20]  [top]
       -31.3 ps  10 levels  clk_reset_n$_DFF_PN0_/QN -> hit_out_valid  [top]
       -19.6 ps   6 levels  u_partition_3/node_req_valid -> u_node_crossbar.g_queue[3].u_queue.g_entry[1].u_gate.u_icg/ENA
       -15.4 ps   6 levels  u_partition_2/scan_out[2] -> scan_out[10]  [top]
       -12.3 ps   5 levels  hit_out_ready -> u_hit_chain.u_output.u_gate.u_icg/ENA
       -11.4 ps  10 levels  ray_in_valid -> u_ray_dispatch.wake[5]$_SDFF_PN0_/D
       -11.0 ps  14 levels  clk_reset_n$_DFF_PN0_/QN -> pipe2_req_valid  [top]
        -7.7 ps  11 levels  transform_rsp_bus[182]$_DFF_P_/QN -> u_partition_5/transform_rsp_data[182]  [top]

The counter now meets setup, and TNS fell from -1,714 to -427 ps. The reset register's new buffer gained far less
after routing than its estimate without wires (+52.5 ps): its 42 um wire to the register is now its own net, and
``hit_out_valid`` still misses by 31.3 ps. The slew buffers at the north partitions' inputs cost up to 12 ps on those
paths (-7.7 ps at ``u_partition_5/transform_rsp_data[182]``).

Trials on the way, not kept
---------------------------

- Upper layers for the scan outputs' nets: the stage marked the 83 nets of the output paths under the goal as clock
  nets while the global router ran, with the clock layers set to M6 and M7. The router kept them on M1 to M3
  (``net52548``: guides on M1, M2 and M3 only); only true clock nets (the counter's new tree buffers) took M6 and
  M7. The global router has no per-net layer range, so this was dropped.
- Port registers toward the mean: a step that gave each leaf's late port registers a buffer from the first tree net
  early enough, and each leaf's early ones up to three buffers, found 68 leaves with late and 28 with early port
  registers beyond 45.3 ps on the hold stage's database. On estimates without the new wires it left 200 port
  registers still beyond the window, moved the counter increment and pipe output registers to 57 ps early, and
  took setup to -173.5 ps and hold to -30.6 ps at FF before any routing. It was dropped before any route.
- The upper-layer trial's route was killed for memory, as above.

Sign-off on T20
---------------

``signoff run -j 12 signoff/bunting_rtu.toml --record`` (signoff 1.6d, out folder of its own, 4,120 s) on T20's
final database and GDS::

   SIGNOFF FAIL bunting_rtu (not signed off): 27 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, faults, record
   FAIL  electrical   13 of 14 items passed, 1512 s
           fail pending/*: nothing fails under the pending row bunting_rtu:electrical: remove the row
   OPEN  slack        28 of 36 items passed, 1518 s
           fail setup/func/SS: -0.019612 ns (at least 0), u_partition_3/node_req_valid to u_node_crossbar.g_queue[3].u_queue.g_entry[1].u_gate.u_icg/ENA; 7 of 33058 endpoints miss
           fail output_setup/func/SS: -0.084686 ns (at least 0), u_partition_5/scan_out[3] to scan_out[23]; 9 of 1276 endpoints miss
           fail hold/func/SS: -0.002275 ns (at least 0), transform_rsp_bus[163]$_DFF_P_/QN to u_partition_0/transform_rsp_data[163]; 26 of 33011 endpoints miss
           fail hold/func/TT: -0.002097 ns (at least 0), transform_rsp_bus[146]$_DFF_P_/QN to u_partition_0/transform_rsp_data[146]; 4 of 33011 endpoints miss
           fail hold/func/FF: -0.000775 ns (at least 0), transform_req_ready to transform_out_valid$_SDFF_PN0_/D; 1 of 33011 endpoints miss
   OPEN  clocks       11 of 16 items passed, 3877 s
           fail port_skew/func/SS/clk: 0.13215 ns (at most 0.053334), u_result_return.candidate[15]$_SDFF_PN0_/CLK at 0.8525, mean 0.7203; 511 of 4770 port registers over
           fail slew/func/TT: 65.52 ps (at most 60), u_result_return.entry_older[34]$_SDFFE_PP0P_/CLK; 12 of 14608 pins over
           fail port_skew/func/TT/clk: 0.10988 ns (at most 0.053334), ...; 50 of 4770 port registers over
           fail port_skew/func/FF/clk: 0.097602 ns (at most 0.053334), ...; 45 of 4770 port registers over

(the hold items fail alike in shift). Every other group passed, drc (383 of 1,914 windows, stock rules only),
routing, lvs, ir and power among them, and the run wrote the top's figures to ``runs/signoff.csv``, which had no
row for the top. Against T19:

.. list-table::
   :header-rows: 1

   * - Item at sign-off
     - T19
     - T20
   * - setup (register endpoints)
     - -73.3 ps, 35 endpoints
     - -19.6 ps, 7 endpoints
   * - output setup
     - -83.1 ps, 12 endpoints
     - -84.7 ps, 9 endpoints
   * - hold
     - -5.8 ps at FF (2); +3.0 ps at SS
     - -0.8 ps at FF (1); -2.3 ps at SS (26), -2.1 ps at TT (4)
   * - partition input edges over 80 ps at SS
     - 100
     - 0
   * - port registers beyond 53.3 ps of the mean at SS
     - 210
     - 511 (the mean moved 1.9 ps earlier; 1,088 registers lay 40 to 60 ps late on T19)

The electrical group's pending row is removed. The hold misses at SS stand on the transform response bus into
u_partition_0, whose paths the stage's hold margin of 4 ps on the flow's extraction left at 4.0 ps before the
route; the route of the changed nets took them to -2.3 ps.

Own checks on T20's final database::

   check_floorplan_top: all passed
   scan_shift: PASS 29 chains of bunting_rtu, 80988 flops shifted
   flat_timing: func SS setup WNS -102.3 ps TNS -27619.0 ps
   flat_timing: func SS hold WNS -20.7 ps TNS -3411.6 ps
   flat_timing: func FF hold WNS -8.9 ps TNS -382.7 ps

Flat timing's worst setup endpoints are input ports (``hit_out_ready`` to ``u_hit_chain``'s gate enable,
``ray_in_valid`` to ``u_ray_dispatch.wake[5]``), and its worst hold endpoints the transform response bus into
u_partition_0's link registers. Its shift mode was not run.

What went unchecked
-------------------

- Power shares and the IR map of the project's own scripts were not rerun (sign-off's power and ir groups pass).
- The flat timing's shift mode.
- The final stage's script (``flow/lib/finish.tcl``) now takes FINAL_SOURCE, so the partition's final stage, which
  still reads its hold stage's database, has new inputs by content; it was not run again on them.
- Which of the 511 port registers the tree stage could bring within the window, and at what cost in hold, was not
  studied beyond the dropped trial above.

Ways on
-------

- Scan outputs of the north partitions: a layer range for those nets at the top's global route stage, or an
  output register for each partition chain near its port, which changes the chains (a rebuild).
- Port registers: the tree stage could hang the result return's queue registers nearer their gates, so that port
  registers lie within the window before routing.
- Hold at u_partition_0's transform response inputs: a larger margin for partition inputs in the stage.
