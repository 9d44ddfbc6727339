T22: the port register clock ECO with whole branches only
=========================================================

T22 reruns the port register clock ECO stage of T21 on the same database (T20's ``8_close.odb``), with two changes
that T21's record asked for (``flow/bunting_rtu/skew.tcl``, 46a137f):

- no leaf is fed one level up (``feed_rounds`` 0): on T21 those feeds broke hold and setup between the register
  tree's leaves;
- an early branch is delayed only where the paths that start at its registers have a tree buffer's room over the
  setup goal, measured on estimated wires with each endpoint's extracted difference: on T21 the transform response
  bus registers, delayed with their branch, missed setup into the partitions. A round that leaves more port
  registers beyond the goal than before it is the last.

The stage's own lines (1,493 s; the setup room of each candidate branch took most of it)::

   skew: chain ending at delaybuf_6_clk, 778 registers, port registers at 44.9 to 58.3 ps, 1 of 5 buffers of 20.0 ps bypassed
   skew: u_ray_dispatch.u_skid.g_entry\[0\].u_gate.u_icg, 240 registers at -47.9 to -42.8 ps (port registers -47.9 to -42.8 ps), setup from them 733.1 ps, one tree buffer later
   skew: u_transform_response.u_skid.g_entry\[1\].u_gate.u_icg, 249 registers at -59.1 to -51.0 ps (port registers -59.1 to -51.0 ps), setup from them 120.9 ps, one tree buffer later
   skew: clkbuf_leaf_18_clk, 792 registers at -62.2 to 4.8 ps (port registers -62.2 to 4.8 ps), setup from them 81.3 ps, one tree buffer later
   skew: after early round 1, 54 port registers outside 53.3 ps of the mean, 91 beyond 45.0 ps, worst u_result_return.candidate\[15\]$_SDFF_PN0_ at 131.2 ps
   skew: u_hit_chain.u_output.u_gate.u_icg enable -12.3 ps, 9.8 ps with a tree buffer ahead, 41.6 ps from its 113 registers
   skew: u_node_crossbar.g_queue\[3\].u_queue.g_entry\[1\].u_gate.u_icg enable -19.6 ps, 1.3 ps with a tree buffer ahead, 467.8 ps from its 275 registers
   skew: after the leaf drivers, 50 port registers outside 53.3 ps of the mean, 108 beyond 45.0 ps, worst u_result_return.candidate\[15\]$_SDFF_PN0_ at 133.2 ps
   skew: 260 hold endpoints under 4.0 ps of 10606 measured
   skew: 265 cells added, 266 new nets and 280 changed nets to route

The branch that held the transform response bus registers (``clkbuf_leaf_17_clk``) no longer qualified; its skid
entries moved with their own clock gate instead. The hold edits added 260 delay cells (140 HB1, 103 HB2, 12 HB3, 5
HB4); where they stand was not listed. The 50 port registers still outside the
window on the estimate are the ungated register tree's late leaves beside the keep-out, which this stage no longer
feeds.

Route of the changed nets
-------------------------

The route step ran on its own with 12 threads (2,443 s, extraction and measurement included) and ended clean on
its first try (1,751 markers after the first pass, none after the eighth)::

   skew: 0 routing markers after try 1, on 0 signal nets
   skew: port reference pin u_node_crossbar.g_pipe[1].u_output.stage_data[43]$_DFF_P_/CLK replaced by u_node_crossbar.g_queue[0].u_queue.entry_data[1083]$_DFF_P_/CLK
   skew: after the ECO, setup slow WNS -80.6 ps, hold fast WNS -6.5 ps, hold slow WNS 0.9 ps
   skew: setup endpoint scan_out[23] at -80.6 ps
   skew: setup endpoint hit_out_valid at -33.1 ps
   skew: setup endpoint u_node_crossbar.g_queue[3].u_queue.g_entry[1].u_gate.u_icg/ENA at 2.0 ps
   skew: setup endpoint u_hit_chain.u_output.u_gate.u_icg/ENA at 11.3 ps
   skew: setup endpoint u_ray_dispatch.wake[5]$_SDFF_PN0_/D at -16.9 ps
   skew: setup endpoint u_partition_5/transform_rsp_data[182] at -6.2 ps

The step's report (``reports/8_skew.txt``)::

   report: 66872 cells (14608 flops, 14604 scan flops, 80 clock gates, 23168 buffers), 7165 taps, 6 macros
   report: core 329.51 x 577.26 um, cell area 10798 um2, utilization 78.9%
   report: setup slow WNS -80.6 ps TNS -383.3 ps, fast WNS 0.0 ps
   report: hold fast WNS -6.5 ps TNS -14.8 ps, slow WNS 0.0 ps (propagated clocks)

Results
-------

Port registers on the flow's extraction at SS, by the same analysis script as in T21 (not in the repository), on
``8_skew.odb`` and ``8_skew.spef``: 50 of 4,771 lie beyond 53.3 ps of the mean (512 on T20, 88 on T21), all
late; the worst is ``u_result_return.candidate[15]`` at +121.1 ps. They are the ungated register tree's late
leaves: the result return's ``entry_older`` and ``entry_valid``, the node crossbar's output flags, the counter
increments and the transform response's counters.

Against T20 and T21 on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Item
     - T20
     - T21
     - T22
   * - setup at SS
     - -81.8 ps, TNS -426.6 ps
     - -73.3 ps, TNS -2,307.1 ps
     - -80.6 ps, TNS -383.3 ps
   * - hold at FF
     - +0.3 ps
     - -30.8 ps, TNS -249.9 ps
     - -6.5 ps, TNS -14.8 ps
   * - port registers beyond 53.3 ps at SS
     - 512
     - 88
     - 50

T22 keeps setup near T20's, with the input ports into clock gate enables now met, and leaves a small hold miss at
FF; which endpoints miss hold was not listed. The scan outputs and the reset to ``hit_out_valid`` miss as on T20.
Sign-off was not run on T22, and the final stage does not read its database: the final database, GDS and every
sign-off figure stay T20's.

Ways on
-------

- The hold miss at FF: a hold round on T22's extracted wires before the final stage reads it, then a whole
  sign-off run.
- The 50 late port registers need the ungated register tree's leaves beside the keep-out on a branch of their own,
  in the tree stage.
