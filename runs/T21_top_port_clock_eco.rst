T21: the top's port register clock ECO on T20's routed database
===============================================================

T21 starts from T20's timing ECO database (``8_close.odb`` with its extraction ``8_close.spef``, C13's partition
views) and adds a port register clock ECO stage (``flow/bunting_rtu/skew.tcl`` and ``skew_route.tcl``; ``make
DESIGN=bunting_rtu skew``, 084e145), to bring sign-off's port registers within 5% of the period of the mean
clock arrival.

Cause
-----

Sign-off's T20 run found 511 of 4,770 port registers more than 53.3 ps (5% of the period) from the mean clock
arrival at SS. Its own reports of that run (``timing/func/SS``, sinks and port registers) give the spread:
port registers from -63.2 to +132.2 ps, in whole branches of the tree:

- late: the result return's second queue (778 registers, +44.9 to +58.3 ps), which hangs below a chain of five
  balancing buffers of the tree builder; and the ungated register tree's leaves beside the keep-out (160 registers
  below one buffer, +43.6 to +132.2 ps), whose stages took 75 to 94 ps each;
- early: the transform response's skid entries (249, -60.1 to -52.0 ps) and the transform request's output
  registers (148, -63.2 to -44.1 ps), on branches that no balancing buffer delays.

The T20 trial that moved single leaves' port registers split branches whose registers talk to each other. This
stage moves whole branches, so that the registers of one branch keep their skew.

The stage
---------

It reads the database with its extracted wires, then measures every change on estimated wires: each register's
offset and each endpoint's slack carry the difference between its extracted and its estimated figure before the
edits (14,347 offsets and 48,900 endpoint slacks). In order:

1. a chain of balancing buffers above a branch whose port registers lie beyond +45 ps loses as many buffers as
   bring them within it, where no register of the branch falls below -45 ps;
2. the highest branch with a port register below -45 ps, none of whose registers would pass +45 ps, gets a tree
   buffer ahead of it (three rounds);
3. a late leaf that no chain feeds is fed from its parent's input net through a tree buffer of its own beside the
   parent (five rounds);
4. a clock gate whose enable misses setup gets a tree buffer ahead of its clock pin where its registers stay
   within +45 ps and setup from them stays at 8 ps;
5. leaf buffers whose register clock pins exceed 55 ps at SS take BUFx16f;
6. hold endpoints under 4 ps get up to three delay cells;
7. the nets of the output paths under 8 ps (traced from the port back through buffers, 51 nets) are routed again
   by a second incremental global route with the signal layers raised to M4 to M7.

The stage's own lines (706 s)::

   skew: extracted, 512 port registers outside 53.3 ps of the mean, 1628 beyond 45.0 ps, worst u_result_return.candidate\[15\]$_SDFF_PN0_ at 132.2 ps
   skew: chain ending at delaybuf_6_clk, 778 registers, port registers at 44.9 to 58.3 ps, 1 of 5 buffers of 20.0 ps bypassed
   skew: chain ending at delaybuf_59_clk, 902 registers at -31.5 to 133.2 ps, has no buffer to spare
   skew: delaybuf_47_clk, 1056 registers at -62.2 to 15.0 ps (port registers -62.2 to 4.8 ps), one tree buffer later
   skew: clkbuf_leaf_17_clk, 1000 registers at -72.8 to -18.5 ps (port registers -59.1 to -42.8 ps), one tree buffer later
   skew: after early round 2, 50 port registers outside 53.3 ps of the mean, 87 beyond 45.0 ps, worst u_result_return.candidate\[15\]$_SDFF_PN0_ at 129.1 ps
   skew: clkbuf_leaf_26_clk_regs, port registers at 95.2 to 129.1 ps, fed from max_length49715's input net, about 33.8 ps earlier
   ...
   skew: after late round 3, 13 port registers outside 53.3 ps of the mean, 36 beyond 45.0 ps, worst u_transform_response.u_skid.write_pointer$_SDFF_PN0_ at 80.3 ps
   skew: delaybuf_50_clk, port registers at -23.2 to 80.3 ps, fed from wire49710's input net, about 19.4 ps earlier
   skew: after late round 4, 25 port registers outside 53.3 ps of the mean, 37 beyond 45.0 ps, worst u_transform_response.u_skid.write_pointer$_SDFF_PN0_ at 86.9 ps
   skew: after late round 5, 34 port registers outside 53.3 ps of the mean, 37 beyond 45.0 ps, worst u_transform_response.u_skid.write_pointer$_SDFF_PN0_ at 86.1 ps
   skew: u_hit_chain.u_output.u_gate.u_icg enable -12.3 ps, 32.7 ps with a tree buffer ahead, 15.4 ps from its 113 registers
   skew: u_node_crossbar.g_queue\[3\].u_queue.g_entry\[1\].u_gate.u_icg enable -19.6 ps, 2.0 ps with a tree buffer ahead, 467.8 ps from its 275 registers
   skew: clkbuf_leaf_28_clk_regs, register clock edges up to 69.4 ps at SS, BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   skew: after the leaf drivers, 19 port registers outside 53.3 ps of the mean, 37 beyond 45.0 ps, worst u_transform_response.u_skid.write_pointer$_SDFF_PN0_ at 80.4 ps
   skew: 110 hold endpoints under 4.0 ps of 10606 measured
   skew: 146 cells added, 147 new nets and 139 changed nets to route
   skew: net43859 routed again, guides on M1 2 M2 2 M3 2 M4 2 M5 2 M6 4 M7 1

The late rounds made 25 leaf buffers in all. Rounds 4 and 5 fed whole upper branches one level up (the register
tree's root branch among them) and took the estimate from 13 port registers outside the window back to 34; the
stage has no test that stops a round that makes the count worse. The hold edits added 110 delay cells (40 HB1, 42
HB2, 25 HB3, 3 HB4). Of the 51 nets of the output paths, the long ones took guides on M4 to M7; the short ones
kept guides on M1 to M3 beside their pins.

Route of the changed nets
-------------------------

The route step ran on its own with 12 threads (1,851 s, extraction and measurement included) and ended clean on
its first try::

   [INFO DRT-0199]   Number of violations = 1737.
   [INFO DRT-0199]   Number of violations = 162.
   [INFO DRT-0199]   Number of violations = 80.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   skew: 0 routing markers after try 1, on 0 signal nets
   skew: port reference pin u_node_crossbar.g_pipe[1].u_output.stage_data[43]$_DFF_P_/CLK replaced by pipe1_req_data[262]$_DFF_P_/CLK
   skew: after the ECO, setup slow WNS -73.3 ps, hold fast WNS -30.8 ps, hold slow WNS 5.8 ps

The step's report (``reports/8_skew.txt``)::

   report: 66753 cells (14608 flops, 14604 scan flops, 80 clock gates, 23049 buffers), 7165 taps, 6 macros
   report: core 329.51 x 577.26 um, cell area 10796 um2, utilization 78.9%
   report: setup slow WNS -73.3 ps TNS -2307.1 ps, fast WNS 0.0 ps
   report: hold fast WNS -30.8 ps TNS -249.9 ps, slow WNS 0.0 ps (propagated clocks)
   report: port reference pipe1_req_data[262]$_DFF_P_/CLK, 50.3 ps from the slow mean of 728.7 ps, nearest now u_result_return.entry_data[2007]$_DFF_P_/CLK (51.0 ps)

The report's last line measures the pin's distance in its own way, not as sign-off's slow corner does; which of
the two is right for this database was not checked.

Results
-------

Port registers on the flow's extraction at SS, measured as sign-off measures them (arrival midway between early
and late, mean over all registers of clk), by an analysis script that is not in the repository and reads the
database as the stage's own census does, on ``8_skew.odb`` and ``8_skew.spef``: 88 of 4,771 port registers lie
beyond 53.3 ps of the mean (512 on T20's database by the same script, 511 at sign-off), all of them late and all below the ungated register tree; the worst is
``u_result_return.candidate[15]`` at +74.9 ps (+132.2 ps on T20). None lies early.

Against T20 on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Item
     - T20
     - T21
   * - setup at SS
     - -81.8 ps, TNS -426.6 ps
     - -73.3 ps, TNS -2,307.1 ps, 214 endpoints
   * - hold at FF
     - +0.3 ps
     - -30.8 ps, 22 endpoints
   * - port registers beyond 53.3 ps at SS
     - 512
     - 88

What broke: the misses lie between registers of the ungated register tree, whose leaves the late rounds fed one
level up by different amounts. Hold at FF misses on the node crossbar's ``ahead`` shift register (``ahead[34]`` to
``ahead[5]``, -30.8 ps, and seven more of its stages) and on the result return's ``entry_older``, ``candidate``
and ``held`` registers; which leaf each endpoint's two registers sit on was not listed. Setup misses between the
same registers (``u_result_return.idle[0]`` to ``held[63]``, -47.6 ps) and at ``u_ray_dispatch.wake[5]`` (-71.1 ps
from ``ray_in_valid``, -11.4 ps on T20), whose leaf is now clocked earlier. The stage's hold edits ran on
estimated wires with each endpoint's extracted difference, and did not see these; the estimated arrivals of the
fed leaves were not compared with the extracted ones leaf by leaf. With the new reference pin, the scan outputs
read 3.9 to 15.0 ps better (``scan_out[23]`` -73.3 ps, ``scan_out[22]`` -42.9 ps), and the input ports into clock
gate enables now meet setup (``u_hit_chain``'s gate +30.0 ps, ``g_queue[3]``'s +6.3 ps); how much of the scan
outputs' gain comes from the upper layers and how much from the reference pin was not separated.
The early rule's branches cost setup where their paths leave them: ``clkbuf_leaf_17_clk``'s branch holds the
transform response bus registers, which now reach u_partition_5's inputs one tree buffer later
(``transform_rsp_data[182]`` -36.8 ps, -7.7 ps on T20).

Sign-off was not run on T21, and the final stage does not read its database: the final database, GDS and every
sign-off figure stay T20's. The stage stays in the tree as ``make DESIGN=bunting_rtu skew`` (084e145).

Ways on
-------

- Keep the bypassed balancing buffer, and delay early branches only where the paths that leave them have the
  room (the transform response bus registers did not); drop the leaf feeding, or feed a leaf only with every
  leaf that shares registers' paths with it.
- The ungated register tree's late leaves beside the keep-out belong to the tree stage: a branch of its own for
  the registers north of the keep-out, built before routing.
- Stop a round of the late rule when it leaves more port registers outside the window than before it.
- Measure the moved nets on global routes rather than on placement estimates, and compare the estimate with the
  extraction leaf by leaf.
