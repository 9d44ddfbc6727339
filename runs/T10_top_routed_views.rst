T10: top on the routed partition's views
========================================

The top was rebuilt from its floorplan at 11 threads on the views of C08's routed partition, which ``make views``
writes and links under ``build/traversal_partition/``. Its abstract differs from the interim one of T09 in the
obstruction's extent only (T09's record), and its timing models come from the routed and extracted partition after
its ECO. The synthesized netlist is T09's, since its inputs did not change.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 11 threads
     - Result
   * - grid
     - 70 s
     - both nets connected
   * - global placement
     - 1,015 s
     -
   * - repair and detailed placement
     - 245 s
     - 57,009 cells, setup -21.4 ps with ideal clocks
   * - clock tree
     - 856 s
     - partition pins 485.3 to 498.9 ps at SS, 4,389 port registers within 30.1 ps of the top flops' mean
   * - global route
     - 1,240 s
     - no overflow, setup +5.0 ps, hold +6.1 ps at FF and +8.2 ps at SS after two repair rounds

Global placement and the repair rounds run mostly on one thread, so 11 threads took as long as T09's 3. The tree
reads the routed partition's insertion delay from its model (332.7 ps at SS, T09 332.3 ps)::

   cts: final hang: root chain of 10 buffers, partition pins 485.3 to 498.9 ps, top flops 820.3 ps at the slow corner
   cts: 4389 port registers, farthest 30.1 ps from the top flops' slow mean of 820.3 ps (u_result_return.entry_data[2105]$_DFF_P_/CLK)
   route: global route, setup slow WNS -83.3 ps TNS -10421.3 ps, hold fast WNS -21.5 ps TNS -8260.8 ps, hold slow WNS -5.4 ps
   route: after repair round 1, setup slow WNS -12.0 ps TNS -337.0 ps, hold fast WNS -7.6 ps TNS -40.5 ps, hold slow WNS 2.8 ps
   route: after repair round 2, setup slow WNS 5.0 ps TNS 0.0 ps, hold fast WNS 6.1 ps TNS 0.0 ps, hold slow WNS 8.2 ps

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             2252472       1331358           59.11%             0 /  0 /  0
   M5             1610254        722619           44.88%             0 /  0 /  0
   M7             1114983        191076           17.14%             0 /  0 /  0
   Total          9120371       2991764           32.80%             0 /  0 /  0

The routed partition's models give the top six times as much hold to repair on its global routes as T09's interim
ones (TNS -8,260.8 ps against -1,342.4 ps at FF), and the two rounds met it.

Flat timing
-----------

``make flat-timing`` joined six copies of C08's routed partition (its views' netlist and extracted SPEF) with this
run's global route database, whose parasitics the script estimates from placement. Each mode and corner took
about 10 minutes on one thread::

   flat_timing: 360919 leaf cells, all linked but 26341 taps, fillers and decaps
   flat_timing: func SS worst slack setup -184.3 ps, hold 5.1 ps
   flat_timing: func FF worst slack setup 16.1 ps, hold -0.6 ps
   flat_timing: shift SS worst slack setup 204.0 ps, hold 5.1 ps
   flat_timing: shift FF worst slack setup 521.3 ps, hold -0.6 ps

The worst setup endpoints in func at SS::

   -184.3 ps  top to u_partition_5   scan_in[22] -> u_partition_5/u_descent_unit.world_t_max[5]$_DFF_P_/SI
    -98.7 ps  top to u_partition_5   scan_in[21] -> u_partition_5/wake_registered$_DFF_P_/SI
    -93.7 ps  top to u_partition_5   transform_rsp_bus[74]$_DFF_P_/QN -> u_partition_5/u_transform_rsp_link.entry_data[311]$_DFF_P_/D

and the worst hold endpoint at FF::

   -0.6 ps  u_partition_1 to top   u_partition_1/node_req_data[89]$_DFF_P_/QN -> u_node_crossbar.g_queue[1].u_queue.entry_data[636]$_DFF_P_/D

The scan inputs of the partitions' chains pass from the top's south edge to the partitions without a register, and
func gives them the 425 ps outside delay of the block's other links. The top's own timing on the partition's model
met setup on its global routes (+5.0 ps), so the two analyses differ on these paths; whether the cause is the
placement estimate of the top's long wires or the model was not traced. At SS the four input paths that miss hold in
the partition's own sign-off have +5.1 ps and more here, where a real top register drives them. The misses stand in
``signoff/pending``.

Power shares and IR map
-----------------------

``make power-share POWER_TOP_DB=build/bunting_rtu/8_grt.odb`` and ``make ir-map`` on C08's routed partition and
this run's global route database (the top's parasitics estimated from placement, so its figures are estimates),
3 threads, about 30 minutes in all::

   power_share: full load 89.320 mW, idle 5.488 mW, partial 41.041 mW
   power_share: PASS idle power 6.1% of full load, limit 15%
   power_share: PASS partial power 45.9% of full load, limit 60%
   ir_map: PASS partition VDD worst drop 4.51 mV, 0.64% of 0.7 V against 1.00%, at clkbuf_leaf_29_core_clock_regs (96.9, 57.5)
   ir_map: PASS top VDD worst drop 9.88 mV, 1.41% of 0.7 V against 2.00%, at clkbuf_leaf_2_u_node_crossbar.g_pipe\[1\].u_output.head_clock (159.5, 574.3)
   ir_map: PASS VDD top drop at u_partition_1 plus the partition's own, 0.88% against 3.0%
   ir_map: PASS partition VSS worst drop 4.13 mV, 0.59% of 0.7 V against 1.00%, at FILLER_209_1778 (97.1, 57.8)
   ir_map: PASS top VSS worst drop 12.07 mV, 1.72% of 0.7 V against 2.00%, at output31091 (163.4, 576.7)
   ir_map: PASS VSS top drop at u_partition_2 plus the partition's own, 1.36% against 3.0%

On the grid of T08, with a V1 cut under every rail crossing, the top's drop was 1.32% on VDD and 1.65% on VSS. The
coarser cut pitch adds 0.1 point on each rail and stays inside the top's 2.0% share.

Detailed route
--------------

The flow's route stage ran at 11 threads from 14:45. Pin access took 4 min 16 s and track assignment 43 s. The
passes left::

   [INFO DRT-0199]   Number of violations = 46345.
   [INFO DRT-0267] cpu time = 05:00:14, elapsed time = 00:29:00, memory = 23391.36 (MB), peak = 25517.29 (MB)
   [INFO DRT-0199]   Number of violations = 14763.
   [INFO DRT-0267] cpu time = 06:31:59, elapsed time = 00:37:12, memory = 25047.55 (MB), peak = 28892.57 (MB)
   [INFO DRT-0199]   Number of violations = 13389.
   [INFO DRT-0267] cpu time = 04:39:45, elapsed time = 00:29:07, memory = 24820.23 (MB), peak = 28892.57 (MB)

The first pass left twice as many violations as C08's partition (22,091), and the second cut them to a third (the
partition's to a fifth). The third took off a tenth, as the partition's third did (4,965 to 4,409) before its fourth
fell to 239. The process peaked at 28.9 GB, more than T09's trial on the interim abstract (18.8 GB in the
first 40% of its first pass), and fits beside the machine's other work.

A reading of the route log after the stop shows one more pass than this record first gave: the fourth pass ended
with 1,708 violations after 18 min 53 s, and the fifth stood at 1,433 when 20% of it was done, 2 minutes in::

   [INFO DRT-0199]   Number of violations = 1708.
   [INFO DRT-0267] cpu time = 03:12:42, elapsed time = 00:18:53, memory = 24267.73 (MB), peak = 28892.57 (MB)
       Completing 20% with 1433 violations.

It was then stopped, so the top's ECO, final database, GDS and
full sign-off run did not run. The next run rebuilds the top from its floorplan on the partition's new abstract,
whose obstructions cover the whole outline.
