V02: partition mutants, scan shift on the new stitch, figures after global routing
=================================================================================

The partition's mutant check missed its bar by one (25 of 30 in the draw over all modules, run V01), and the written
netlists failed the scan shift simulation because each ``scan_out`` had a second driver. This run answers one surviving
mutant with a new bench step, repeats the scan shift simulation on the partition rebuilt with the changed chain stitch,
and repeats the project's power, IR, SLVT and clock figures on the globally routed partition.

Mutants
-------

Each of the five survivors of V01 was read against the specification rather than the bench:

* The reset value of a slot's issue gate enable (mutant 4) gives every slot's issue gate one more edge in the first
  cycle after reset. That edge loads the issued frame, which every issue writes again before any event reads it.
* The partition's reset synchronizer output without its asynchronous reset (mutant 12) asserts the partition's reset
  one ``clk`` edge later and releases it at the same edge. The top's own registers and its port outputs are already in
  reset at that edge, and nothing that the partition writes in it is read after the reset.
* Bank 0's queue left out of the stack's busy flag (mutant 26) matters only while the partition holds no ray, since the
  top holds ``wake`` high while it holds one. A queue holds at most four frames and drains in every cycle without a
  pop, and the last ray's hit word takes longer than that to leave.
* The stale mark of the second push in a cycle (mutant 29) matters only if a pop could look up an address while an
  older frame of it is still queued. Two pushes into one bank behind that older frame bring the queue to three frames,
  and the scheduler then holds every pop of the bank until the oldest frames have drained, so the older frame is
  always written before the next lookup.
* The write reservation of a result in the event pipeline held at 1 (mutant 20) makes the partition take a result that
  hits three or four children only when the event pipeline's second stage holds no such result. This changes the take
  rate, which the specification fixes through its admission rule.

The ``bursts`` run therefore got a step that times that rate. Every slot of partition 0 takes a copy of one ray whose
first result hits four children, and the pipes hold those results until every copy has sent its request. The pipes
then refuse all requests and release the results together, so once the credits in hand are spent no pop takes a stack
bank and only the write queues limit the partition. Each such result reserves two frames a bank while it is in the
event pipeline, and a result is taken only while the queue and the reservations come to at most two frames a bank, so
two results are taken every five cycles. The bench times the last 20 results at the pipe ports and fails above 52
cycles::

   [7381] 48 of 48 held results hit four children, the last 20 taken in 50 cycles, limit 52

The first results of the burst fill the top's result queues and still meet the pops of the credits in hand, so they
are not timed. The figure was the same for Verilator seeds 1 to 8. A build with mutant 20 applied by hand gave 60
cycles and failed the run, and the sign-off run caught it in ``bursts``. The bench keeps twelve runs, 18.3 s in all at
the partition and 19.9 s at the top.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition, V01
     - Partition, V02
     - Top, V02
   * - Mutants, all modules (26 of 30 needed)
     - 25 of 30
     - 26 of 30
     - 26 of 30, one set aside
   * - Mutants, control logic (14 of 20 needed)
     - 18 of 20
     - 18 of 20
     - 20 of 20, three proved equivalent
   * - Coverage, lines and branches
     - 100%, 100%
     - 100% of 851 lines, 100% of 251 branches
     - 100%, 100%

Mutants 4, 12, 26 and 29 still survive. The first two change only a clock edge that no state uses, and the last two
need traffic that the partition's own rules exclude.

Scan shift on the new stitch
----------------------------

The chain stitch now drives each ``scan_out`` through the port's own buffer and removes the tie cell and buffers that
synthesis put behind the RTL's constant. Every database below was copied before it was read, and each run took the
chain report that the flow had written with it. Each written netlist has exactly one driver on each scan output, and
every chain gives its pattern back with the stitched length::

   scan_shift:     3  clk           2766      2766  no
   scan_shift: PASS 4 chains of traversal_partition, 11064 flops shifted
   scan_shift:    27  clk           3587      3587  yes
   scan_shift:    28  apb_pclk       258       258  no
   scan_shift: PASS 29 chains of bunting_rtu, 80987 flops shifted

.. list-table::
   :header-rows: 1

   * - Level and database
     - Chains
     - Result
   * - Partition, global placement of a first start with the new stitch
     - 4 of 2,766 flops
     - pass, 178 s
   * - Partition, tree stage of a second start
     - 4 of 2,766 flops
     - pass, 234 s
   * - Partition, global route of C05
     - 4 of 2,766 flops
     - pass, 280 s
   * - Top, placement of T06
     - 0 to 23 of 2,766 through the partitions, 24 to 26 of 3,586, 27 of 3,587 (returned inverted), 28 of 258 on
       ``apb_pclk``
     - pass, 339 s
   * - Top, tree stage of T06
     - the same
     - pass, 308 s

The top's runs take the partitions as black boxes with the chain lengths of the partition's own run (2,766 each, the
same at C02 and C05). No final database of either level existed, so ``make scan-sim``, which reads the final
databases, was not run.

Power, IR, SLVT share and port clocks
-------------------------------------

No routed partition exists yet, so the project's own figures were taken again on the newest databases: the partition
after global routing (``8_grt`` of C05, with its tree, hold buffers and 20 ps input budget) and the top after its
clock tree (``7_cts`` of T06). Both levels' parasitics are estimated from placement, so every figure here is an
estimate. The top's idle power rises from 1.240 to 3.753 mW, since W01 had no clock tree at the top to count.

.. list-table::
   :header-rows: 1

   * - Figure
     - W01 (partition C02 ``8_grt``, top placed without a tree)
     - V02 (partition C05 ``8_grt``, top T06 ``7_cts``)
     - Limit
   * - Full load, standard cells
     - 80.241 mW
     - 86.541 mW (6 x 9.70 to 9.76 mW, top 28.125 mW)
     -
   * - Idle
     - 2.770 mW, 3.5%
     - 5.308 mW (6 x 0.259 mW, top 3.753 mW), 6.1%
     - 15%
   * - Partial, rays in two partitions
     - 34.900 mW, 43.5%
     - 39.770 mW (10.737 + 10.764 + 4 x 0.337 mW, top 16.923 mW), 46.0%
     - 60%
   * - Partition drop at 1.25 x, VDD and VSS
     - 1.10%, 0.90%
     - 1.03%, 0.96%
     - 1.0% each
   * - Top drop at 1.25 x, VDD and VSS
     - 1.35%, 2.12%
     - 1.28%, 1.45%
     - 2.0% each
   * - Both levels added, VDD and VSS
     - 1.31%, 1.61%
     - 1.24%, 1.67%
     - 3%
   * - SLVT share, partition and top
     - 1.23%, 0%
     - 1.73% (786 of 45,551), 0.80% (509 of 63,470)
     - 32%
   * - Partition utilization
     - 54.63%
     - 54.38%
     - 54% within one point
   * - Partition port registers at SS, mean insertion and farthest from the flop mean
     - 376.1 ps, 50.3 ps
     - 376.2 ps, 50.4 ps
     - 53.3 ps
   * - The same at FF
     - 217.1 ps, 30.0 ps
     - 217.5 ps, 29.8 ps
     - 53.3 ps

The power run passed the bench's ``workload``, ``idle`` and ``partial`` runs on both netlists and annotated 99.6% of
the partition's pins and 99.9% of the top's. The partition's VDD drop stays over its share at one spot, the clock
input's delay buffer on the east edge::

   ir_map: FAIL partition VDD worst drop 7.21 mV, 1.03% of 0.7 V against 1.00%, at delaybuf_46_clk (122.8, 90.5)
   ir_map: PASS top VSS worst drop 10.13 mV, 1.45% of 0.7 V against 2.00%, at output31162 (163.4, 576.7)
   ir_map: PASS VSS top drop at u_partition_2 plus the partition's own, 1.67% against 3.0%

The rest of the partition's map stays well under the share. The top's VSS drop, over its share in W01, now meets it.
The top's clock report failed, because it reads the partition's Liberty views, which the flow writes only from a final
partition. The top's port clocks were therefore not measured here.

Not run
-------

The routed partition, its final database and its views do not exist, so the scan shift simulation, the power shares,
the IR map and the clock report on routed netlists with extracted parasitics remain open, as does the top's clock
report. The figures above will change with routing, most of all the IR map, which the extracted wires of the clock
input will decide.
