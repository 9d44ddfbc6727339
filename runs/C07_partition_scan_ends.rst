C07: partition chains ending at their pins, and an M5 strap pair at the east edge
=================================================================================

C07 rebuilt the partition from the floorplan with two changes against C05, at 2 threads (run beside C05's detailed
route). The RTL, outline, synthesis netlist and every other setting were those of C05.

Scan chain ends
---------------

C05's chains were cut from one serpentine order of the flops, so each chain began and ended wherever its stretch of
the core did. The last flop of a chain sat up to about 280 ps from its ``scan_out`` pin, and the top had to carry that
wire inside its own 425 ps func budget for the scan ports (pending row ``top_scan_func``, up to -84.5 ps on C05's
views). The stitch now takes, for each chain, the flop nearest its ``scan_in`` pin as the first and the flop nearest its
``scan_out`` pin as the last (``scan_chain_end port``), and keeps the serpentine order in between.

A scratch restitch of C05's tree-stage database put the first and last flops of chains 0 to 2 within 17 um of their
pins, and those of chain 3, which covers the north of the core, 35 um from them. On the globally routed databases the
partition's own func slack at ``scan_out`` (global-route parasitics, SS, 533 ps outside) rose as follows:

.. list-table::
   :header-rows: 1

   * - Port
     - C05 slack (ps)
     - C07 slack (ps)
   * - ``scan_out[0]``
     - 263.5
     - 365.0
   * - ``scan_out[1]``
     - 246.4
     - 370.0
   * - ``scan_out[2]``
     - 261.0
     - 327.9
   * - ``scan_out[3]``
     - 208.1
     - 308.1

The ``scan_in`` slacks stayed within 4 ps of C05's (264 to 302 ps). The top has not yet been timed on C07's views,
so the row ``top_scan_func`` stays open.

Power grid at the east edge
---------------------------

V02 found the partition's worst VDD drop (1.03% at 1.25 times full load, against the partition's 1.0% share) at
``delaybuf_46_clk`` on the east edge, beside the clock input. The M5 straps started 0.3 um from the west side of the
core at a 5.4 um pitch, so the last pair stood 3.5 um inside the east edge, and the root buffers there were fed along
the M1 and M2 rails alone. The straps now start 3 um in, which puts the last pair 0.8 um inside the east edge. The drop
has not yet been measured on C07.

Results
-------

::

   cts: slow insertion delay mean 374.4 ps, earliest 293.7 ps, latest 427.4 ps, skew 133.7 ps
   cts: 2042 port registers, farthest 34.7 ps from the slow mean (u_slot_table.blas_size_table[0]$_DFF_P_/CLK)
   report: core 122.58 x 183.60 um, cell area 7640 um2, utilization 54.4%
   report: setup slow WNS -9.5 ps TNS -33.1 ps, fast WNS 0.0 ps
   route: global route, setup slow WNS -38.0 ps TNS -2770.2 ps, hold fast WNS -2.9 ps TNS -5.6 ps, hold slow WNS 4.1 ps
   route: after repair, setup slow WNS -12.6 ps TNS -87.2 ps, hold fast WNS 3.8 ps TNS 0.0 ps, hold slow WNS 7.6 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - C05
     - C07
   * - Hold buffers at the tree stage
     - 1,639
     - 2,059
   * - Setup WNS / TNS at SS after the tree stage (ps)
     - -30.4 / -68.5
     - -9.5 / -33.1
   * - Utilization after the tree stage
     - 54.3%
     - 54.4%
   * - Extra rip-up rounds in global routing
     - 10
     - 2
   * - Setup WNS / TNS at SS after global route repair (ps)
     - -28.9 / -459.6
     - -12.6 / -87.2
   * - Hold WNS at FF / SS after global route repair (ps)
     - -3.8 / -11.5
     - +3.8 / +7.6
   * - Cells after global route repair
     - 45,551
     - 45,958

Both changes move every cell, so part of the setup difference is the placement's own spread and not the changes
themselves. The SRAM enable paths of design review DR-12 keep 718.9 to 743.7 ps of slack after the tree.

Detailed route
--------------

The detailed route started from C07's ``8_grt.odb`` at 12 threads and took 3 h 34 min (C05: 4 h 13 min at 11
threads). The passes left 22,488, 4,866, 4,084, 175, 16, 3 and 3 violations, and from the eighth pass on the same one
violation, which 57 more passes did not clear:

::

   violation type: Metal Spacing
   	srcs: inst:u_ray_store.u_active.u_macro net:u_descent_unit.world_row\[0\]
   	bbox = (34.2940, 92.9760) - (34.3300, 93.0240) on Layer M4

It is C05's violation again, at the same place. The active ray store (``fakeram7_64x256``, mirrored, with its pins on
the east edge at x 34.29 to 34.33 um) ends at y 92.976 um, and the marker sits on M4 in the pin column just above the
macro's north-east corner, where ``world_row[0]`` passes. Since it came back in both runs, the next floorplan should
keep M4 out of the strip above that corner. The router found no antenna violation.

ECO and final database
----------------------

On the extracted wires the routed partition missed setup at SS by 37.0 ps (TNS -1577.4 ps) and hold at FF by 3.8 ps.
The flavour-swap ECO of run E01, with 12 ps of setup margin, brought it to:

::

   eco: routed, setup slow WNS -37.0 ps TNS -1577.4 ps, hold fast WNS -3.8 ps, hold slow WNS 10.5 ps
   eco: setup round 1, 1878 cells faster on 369 endpoints, setup slow WNS 10.4 ps TNS 0.0 ps, hold fast WNS -3.8 ps, hold slow WNS 2.6 ps
   eco: setup round 2, 17 cells faster on 1 endpoints, setup slow WNS 12.1 ps TNS 0.0 ps, hold fast WNS -3.8 ps, hold slow WNS 2.6 ps
   eco: slew, 19 drivers faster, setup slow WNS 12.1 ps TNS 0.0 ps, hold fast WNS -3.8 ps, hold slow WNS 2.6 ps
   eco: hold round 1, 18 cells slower on 18 endpoints, setup slow WNS 12.1 ps TNS 0.0 ps, hold fast WNS 3.2 ps, hold slow WNS 10.6 ps
   eco: 1932 flavour swaps, listed in reports/8_eco_swaps.txt
   report: flavours LVT 17754 RVT 26513 SLVT 1691 (SLVT 3.7%)
   report: core 122.58 x 183.60 um, cell area 7653 um2, utilization 54.5%

A first ECO of the same routed database, with 5 ps of setup margin, ended at +5.3 ps in the flow, and sign-off then
read -1.6 ps at one input path (``transform_rsp_valid`` to ``u_transform_rsp_link.entry_valid[1]``), since it times
port paths from a later reference register than the flow's port reference pin. That database had also lost the
router's patches: the ECO had called ``extract_parasitics`` in the session that wrote it, which drops them. The ECO
now extracts in a session of its own, and the database above keeps every patch.

The SRAM enable paths of design review DR-12 keep 719.9 to 745.7 ps of slack on the final database.

Sign-off
--------

``signoff run -j 12 signoff/traversal_partition.toml --record`` on the final database, GDS and views took 34 min::

   FAIL  routing      5 of 6 items passed, 1480 s
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_ray_store.u_active.u_macro and u_descent_unit.world_row[0] at 34.312 93.000 um
   FAIL  slack        42 of 43 items passed, 475 s
           fail pending/*: nothing fails under the pending row traversal_partition:slack: remove the row
   FAIL  clocks       7 of 10 items passed, 2016 s
           fail port_skew/func/SS/clk: 0.057362 ns (at most 0.053334), node_req_data[4]$_DFF_P_/CLK at 0.3177, mean 0.3751; 1 of 2048 port registers over
           fail slew/func/TT: 66.608 ps (at most 60), node_req_data[4]$_DFF_P_/CLK; 9 of 11066 pins over
   SIGNOFF FAIL traversal_partition (not signed off): 24 passed; failed: routing, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Sign-off reads setup at +8.6 ps and hold at +3.2 ps over every mode and corner, so the slack check failed only on its
stale pending row, which is now removed. Run again alone with the new rows (``--only slack,clocks``), slack passes
and clocks is open on its pending row. Drc, lvs, gatesim, equivalence, the RTL match, power, IR, electrical and the
rest pass. The routing marker is the router's own, and the clock check fails on one leaf: the flops with
``node_req_data[4]`` get 66.6 ps of clock slew at TT against 60 ps, and that register arrives 57.4 ps before the port
registers' mean at SS against 53.3 ps. Both stand in ``signoff/pending``. The run wrote ``runs/signoff.csv``.

Two earlier runs on the way there found what the record of run E01 does not show. A rehearsal on C05's ECO database
failed structure (the word formats' constant outputs and unread inputs, now listed under ``[[allow]]``), lvs (19 short
M2 wire ends that KLayout's DEF reader dropped from the GDS; the stream now reads joined paths and drops an end point
that the previous segment's extension covers) and routing, drc and electrical on the lost patches and one driver
near the slew limit. A first run on C07, on the ECO database with 5 ps of margin and without patches, was stopped once it had failed lvs
on 8 wire ends and setup by 1.6 ps.

Not checked
-----------

At 1.25 times full load the project's IR map reads 0.65% on VDD and VSS of the routed partition (C05 after global
routing: 1.03% and 0.96%), within its 1.0% share, with the worst VDD point at a clock buffer in the core
(``clkbuf_2_1__f_core_clock_regs``) and no longer at the clock input on the east edge. With the top of T08 the two
levels add to 0.88% on VDD and 1.42% on VSS. Leakage after the flavour swaps was not compared with C05's.
