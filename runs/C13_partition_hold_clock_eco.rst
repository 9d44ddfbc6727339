C13: hold and clock leaf ECO on the routed partition
====================================================

C13 mends C12's two sign-off misses on C12's flavour ECO database (``8_eco.odb``) with a new stage, ``8_hold``
(``flow/lib/hold_eco.tcl`` and ``flow/lib/eco_route.tcl``, ``make hold``), between the flavour ECO and the final
stage. Everything before it is C12's. The stage ran at 4 threads with the scripts of 7d8d556.

Cause
-----

C12 missed hold on the two registers behind ``transform_rsp_data[88]`` (-17.0 ps at SS at sign-off, -12.1 ps on the
flow's extraction), and 9 register clock pins of one leaf of stack bank 1's data gate
(``clknet_2_3__leaf_u_stack_controller.g_bank[1].u_data_gate.gated_clk``) saw a 64.6 ps edge at TT against the
60 ps limit. The leaf's BUFx16f stood at (92.1, 142.6) um, 15 um east of its 18 registers and up to 32 um south of
them; the net that feeds it comes from the west, near the registers.

The hold stage taken out at db122b9 ended its detailed route with 642 markers. Its log shows them in the router's
first pass, before any net was taken up (327 at 30%), and 641 of them name one of the 267 nets that carry the
tree's non-default rule (double spacing), mostly against the rails on M1 and M2. Those nets' pin access wires were
routed at default spacing, so a router session that reads them back judges them by a rule that they were never
routed to, and no pass clears them. Its stop at a pin without access fell on
``u_slot_table.g_slot[14].t_max[17]$_DFF_P_/SE``, a net that it had not touched.

Fix
---

The stage works on the flow's extraction of the flavour ECO's database:

- every endpoint under 4 ps of hold at SS or FF gets the smallest HB delay cell (R flavour) that lifts it to 10 ps
  at both corners with at least 12 ps of setup left; sign-off had read the worst input hold 5 ps below the flow;
- every clock leaf whose worst register clock pin passes 55 ps at SS gets the tree's BUFx12 at the centre of those
  pins, driving all of them, so the leaf's driver and the tree above it keep their wires;
- only the new cells are legalized, and the nets whose pins changed lose their wires;
- the incremental global router (``-start_incremental`` before the edits, ``-end_incremental`` after) routes only
  those nets and keeps the guides of every other net;
- the non-default rules come off before the detailed route;
- each detailed route runs in a fresh session from the edited database. A stop at a pin without access takes up
  only that pin's net, and markers left take up only the nets that they name, for the next try, four tries at most.
  A marker after the last stops the stage.

With nothing to mend the stage copies the database.

A first version moved the leaf's driver to the centre of its registers and routed again in the same session after
a stop. Its route stopped at the same scan enable pin 90% into the first pass, the second route in that session
started from the first one's 24 markers, and it ended with those 24 after 30 passes: shorts of the moved driver's
input net with kept nets on M4 and M5, and one end-of-line marker between two kept nets beside the delay cells. It
was stopped with an error, as the stage requires, and the version above replaced it.

Stage
-----

::

   hold: extracted, setup slow WNS 5.4 ps, hold fast WNS -4.3 ps, hold slow WNS -12.1 ps
   hold: endpoint u_transform_rsp_link.entry_data[79]$_DFF_P_/D at -12.1 ps slow, -4.3 ps fast, setup 106.1 ps
   hold: endpoint u_transform_rsp_link.entry_data[325]$_DFF_P_/D at -11.1 ps slow, -4.1 ps fast, setup 105.2 ps
   hold: endpoint u_stack_controller.g_bank[1].u_bank.u_macro/addr_in[0] at 41.8 ps slow, 3.1 ps fast, setup 733.0 ps
   hold: endpoint u_stack_controller.g_bank[1].u_bank.u_macro/addr_in[2] at 42.1 ps slow, 3.3 ps fast, setup 732.2 ps
   hold: clock leaf clknet_2_3__leaf_u_stack_controller.g_bank\[1\].u_data_gate.gated_clk, 18 register clock pins, worst edge 66.1 ps
   hold: 5 cells added, 5 new nets and 4 changed nets to route
   hold: 45691 nets with global guides, 45686 before the edits
   hold: non-default rule taken off 267 nets
   hold: pin u_slot_table.g_slot\[14\].t_max\[17\]$_DFF_P_/SE without access
   hold: 0 routing markers after try 2, on 0 signal nets
   hold: after the ECO, setup slow WNS 5.5 ps, hold fast WNS 4.0 ps, hold slow WNS 9.6 ps
   hold: endpoint u_transform_rsp_link.entry_data[79]$_DFF_P_/D at 35.3 ps slow, 17.3 ps fast, setup 56.7 ps
   hold: endpoint u_stack_controller.g_bank[1].u_bank.u_macro/addr_in[0] at 83.0 ps slow, 22.2 ps fast, setup 684.3 ps

The two transform registers got an HB2xp67 each, the two SRAM address pins an HB1xp67. Try 1 stopped 90% into the
router's first pass (11 minutes), at the same pin as at db122b9. Try 2 took up that pin's net and ended clean after
four passes (28, 2, 1 and 0 markers, 22 minutes). The stage took 2,255 s; the final database 103 s, the three views
179 s and the GDS 17 s.

The new leaf (``eco_leaf_net_11129``, its buffer ``eco_leaf_11130`` placed at (78.4, 163.4) um) was read in a
session of its own on the final database and its extracted wires: its worst register clock edge is 25.0 ps at SS,
and its registers take their clock at 440 ps at SS, about 20 ps later than before, together. The stage's closing lines
listed the slow leaves by their old names, which now drive only the new buffer, so they did not print it. After the
run they were changed to name the new leaf, and two comments were reworded (46767ac); the changed
lines were tried on the final database and print the same 25.0 ps, but the stage has not run again as a whole. No
register clock pin of the partition is over 53 ps at SS.

Sign-off
--------

``signoff run -j 4 signoff/traversal_partition.toml`` (signoff 1.6d) on the final database, GDS and views. The
first run still had C12's two rows in ``signoff/pending``, and judged both of them stale::

   FAIL  slack        42 of 43 items passed, 487 s
           fail pending/*: nothing fails under the pending row traversal_partition:slack: remove the row
   FAIL  clocks       10 of 11 items passed, 1032 s
           fail pending/*: nothing fails under the pending row traversal_partition:clocks: remove the row
   SIGNOFF FAIL traversal_partition (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults

With both rows removed, the second run (2,930 s)::

   PASS  slack        42 of 42 items passed, 809 s
   PASS  routing      6 of 6 items passed, 1013 s
   PASS  clocks       10 of 10 items passed, 1376 s
   PASS  drc          3 of 3 items passed, 1758 s
   SIGNOFF PASS traversal_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with ``setup_slack_ns=0.008971 hold_slack_ns=0.001588`` and 24.264 mW. The worst hold is now
``transform_rsp_data[128]`` to ``u_transform_rsp_link.entry_data[119]`` at FF (+1.6 ps; the flow read +4.6 ps),
an endpoint that the stage did not touch; hold is +4.9 ps at SS and +3.9 ps at TT. The clock item reads
``slew/func/TT: 41.043 ps (at most 60), u_stack_controller.g_bank[1].data[48]$_DFF_P_/CLK; 0 of 11066 pins over``.
Every figure rests on the scaled SRAM views and is an estimate.

Own checks on the final database: ``make sram-paths`` gives every read path +89.5 ps of setup or more at SS and
every write path at least 4.2 ps of hold at FF (bank 1's write hold now 4.3 ps, on ``addr_in[1]``), ``make
scan-sim-partition`` shifts all 4 chains (11,064 flops), and ``make four-state`` passes. Flat timing, power shares
and the IR map were not rerun, since the top has no final database on these views.

.. list-table::
   :header-rows: 1

   * - Figure
     - C12
     - C13
   * - setup at SS, flow's extraction
     - +5.4 ps
     - +5.5 ps
   * - hold, flow's extraction
     - -4.3 ps at FF, -12.1 ps at SS
     - +4.0 ps at FF, +9.6 ps at SS
   * - worst register clock edge at SS, flow's extraction
     - 66.1 ps
     - 52.5 ps (the mended leaf 25.0 ps)
   * - setup and hold at sign-off
     - +9.1 ps, -17.0 ps at SS
     - +9.0 ps, +1.6 ps at FF
   * - worst register clock edge at TT, sign-off
     - 64.6 ps, 9 pins over 60 ps
     - 41.0 ps
   * - routing markers
     - 0
     - 0
   * - cells routed
     - 45,150
     - 45,155
   * - cell area, utilization, SLVT
     - 7,595 um2, 54.2%, 4.2%
     - 7,596 um2, 54.2%, 4.2%

What failed or was not checked: the first version of the stage ended with 24 markers, as told above. The stage has
run on the partition only; at the top it runs on its own rules and has not yet run there. Why the router finds no
access point at ``u_slot_table.g_slot[14].t_max[17]``'s scan enable pin in every session that reads the routed
database was not found; taking up that one net serves.
