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

Not done
--------

C07 stopped after global routing: its detailed route, ECO, GDS, views, IR map and sign-off are open, and it is the
database that the next detailed route starts from.
