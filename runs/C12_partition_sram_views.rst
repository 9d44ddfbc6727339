C12: partition timed on SRAM corner views scaled from the typical view
======================================================================

Up to C11 the kit rule copied each fakeram macro's typical Liberty (TT, 0.7 V, 25 C) in as its SS and FF views,
and the constraints derated the macros' delays by 10%. That left their clock-to-output at 240 ps at SS and their
setup and hold checks at the typical 50 ps at every corner, while the kit's own flop is 1.47 to 1.52 times slower
at SS than at TT. C12 rebuilds the partition from synthesis with the flow of e37c5a6 (the partition's stages are the same at db122b9) and views that
``scripts/sram_corner_lib.py`` scales by the kit's flop ``DFFHQNx1_ASAP7_75t_R`` (clock to output at a sharp clock
and light load, the larger of rise and fall at SS and the smaller at FF)::

   sram_corner_lib: SS: delay x1.5187, transition x1.6324, checks x1.5187 (DFFHQNx1_ASAP7_75t_R clock to output against TT)
   sram_corner_lib: FF: delay x0.7098, transition x0.6872, checks x1.0000 (DFFHQNx1_ASAP7_75t_R clock to output against TT)

So the macros' clock-to-output is 331 ps at SS (364 ps with the 10% derate, which stays) and 155 ps at FF, and
their setup and hold checks are 76 ps at SS and 50 ps at FF. Sign-off reads the same views (``lib`` of each
``[[macro]]``). Every slack below rests on these estimated views. The RTL and the partition's other stage scripts
are C11's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Result
   * - synthesis
     - 1
     - 37 s
     - 37,530 cells, 5,648 um2, as C11
   * - global placement, repair and detailed placement
     - 6
     - 198 s, 113 s
     -
   * - clock tree
     - 6
     - 419 s
     - 2,042 port registers within 39.0 ps of their slow mean; setup -14.3 ps at SS on placement estimates
   * - global route
     - 6
     - 625 s
     - no overflow, setup -12.4 ps (TNS -54.0 ps), hold +6.1 ps at FF and +9.8 ps at SS after two repair rounds
       (C11: -3.4 ps, +5.6 ps and +13.2 ps)
   * - detailed route
     - 12
     - 4,701 s
     - 22,771, 5,278, 4,672, 269, 36, 6, 6 and 0 violations after its passes
   * - flavour ECO
     - 8
     - 163 s
     - setup +5.4 ps, hold -4.3 ps at FF and -12.1 ps at SS (flow's extraction), 2,276 swaps
   * - hold ECO (1acfc76, taken out again)
     - 8
     - 5,300 s
     - one delay cell; detailed route stopped at a pin without access, then ended with 642 markers
   * - final database, views, GDS (from the flavour ECO)
     - 8
     - 84 s, 146 s, 16 s
     - 45,150 cells, utilization 54.2%, SLVT 4.2%

The flavour ECO's setup rounds took the routed -50.6 ps to +5.4 ps. Its hold rounds left two endpoints, both fed by
one input, under hold::

   HOLD slow   -12.1 transform_rsp_data[88] -> u_transform_rsp_link.entry_data[79]$_DFF_P_/D
   HOLD slow   -11.1 transform_rsp_data[88] -> u_transform_rsp_link.entry_data[325]$_DFF_P_/D
   HOLD fast    -4.3 transform_rsp_data[88] -> u_transform_rsp_link.entry_data[79]$_DFF_P_/D

The input's 20 ps outside count from the port reference register, whose clock arrives at 344.9 ps at SS, while
these two registers take theirs at 401.9 ps; their setup slack is 105.2 ps. The flavour ECO's second hold round of flavour
swaps broke setup by 6.3 ps and was undone. The new hold ECO stage (``flow/lib/hold_eco.tcl``) gives such endpoints delay
cells and routes only what changes.

SRAM paths
----------

``make sram-paths`` on the final database with its extracted wires (worst path of each kind and macro)::

   read  setup slow     395.8 ps  u_ray_store.u_active.u_macro  u_ray_store.u_active.u_macro/rd_out[197] -> node_req_data[14]$_DFF_P_/D
   read  hold  fast     124.0 ps  u_ray_store.u_active.u_macro  u_ray_store.u_active.u_macro/rd_out[28] -> node_req_data[69]$_DFF_P_/D
   read  hold  slow     278.1 ps  u_ray_store.u_active.u_macro  u_ray_store.u_active.u_macro/rd_out[28] -> node_req_data[69]$_DFF_P_/D
   write setup slow     701.9 ps  u_ray_store.u_active.u_macro  u_ray_store.active_address[3]$_DFF_P_/QN -> u_ray_store.u_active.u_macro/addr_in[3]
   write hold  fast       4.2 ps  u_ray_store.u_active.u_macro  u_ray_store.active_address[0]$_DFF_P_/QN -> u_ray_store.u_active.u_macro/addr_in[0]
   write hold  slow      34.1 ps  u_ray_store.u_active.u_macro  u_ray_store.active_address[0]$_DFF_P_/QN -> u_ray_store.u_active.u_macro/addr_in[0]
   read  setup slow     413.6 ps  u_ray_store.u_world.u_macro  u_ray_store.u_world.u_macro/rd_out[5] -> u_ray_store.active_data[5]$_DFF_P_/D
   read  hold  fast     109.8 ps  u_ray_store.u_world.u_macro  u_ray_store.u_world.u_macro/rd_out[101] -> u_ray_store.active_data[101]$_DFF_P_/D
   read  hold  slow     251.1 ps  u_ray_store.u_world.u_macro  u_ray_store.u_world.u_macro/rd_out[101] -> u_ray_store.active_data[101]$_DFF_P_/D
   write setup slow     566.0 ps  u_ray_store.u_world.u_macro  u_ray_store.u_world.write_data[151]$_DFF_P_/QN -> u_ray_store.u_world.u_macro/wd_in[151]
   write hold  fast       7.3 ps  u_ray_store.u_world.u_macro  u_ray_store.u_world.enable$_SDFF_PP0_/QN -> u_ray_store.u_world.u_macro/ce_in
   write hold  slow      52.1 ps  u_ray_store.u_world.u_macro  u_ray_store.u_world.write_data[172]$_DFF_P_/QN -> u_ray_store.u_world.u_macro/wd_in[172]
   read  setup slow     191.5 ps  u_stack_controller.g_bank[0].u_bank.u_macro  u_stack_controller.g_bank[0].u_bank.u_macro/rd_out[33] -> u_result_unit.node_outstanding[29]$_SDFFE_PP0P_/D
   read  hold  fast     107.0 ps  u_stack_controller.g_bank[0].u_bank.u_macro  u_stack_controller.g_bank[0].u_bank.u_macro/rd_out[49] -> discard_rank[1]$_DFF_P_/D
   read  hold  slow     252.7 ps  u_stack_controller.g_bank[0].u_bank.u_macro  u_stack_controller.g_bank[0].u_bank.u_macro/rd_out[49] -> discard_rank[1]$_DFF_P_/D
   write setup slow     677.8 ps  u_stack_controller.g_bank[0].u_bank.u_macro  u_stack_controller.g_bank[0].data[45]$_DFF_P_/QN -> u_stack_controller.g_bank[0].u_bank.u_macro/wd_in[45]
   write hold  fast       4.6 ps  u_stack_controller.g_bank[0].u_bank.u_macro  u_stack_controller.g_bank[0].data[9]$_DFF_P_/QN -> u_stack_controller.g_bank[0].u_bank.u_macro/wd_in[9]
   write hold  slow      39.0 ps  u_stack_controller.g_bank[0].u_bank.u_macro  u_stack_controller.g_bank[0].u_bank.address[7]$_DFF_P_/QN -> u_stack_controller.g_bank[0].u_bank.u_macro/addr_in[7]
   read  setup slow      89.5 ps  u_stack_controller.g_bank[1].u_bank.u_macro  u_stack_controller.g_bank[1].u_bank.u_macro/rd_out[47] -> u_slot_table.g_slot[47].request_level[3]$_DFF_P_/D
   read  hold  fast     141.1 ps  u_stack_controller.g_bank[1].u_bank.u_macro  u_stack_controller.g_bank[1].u_bank.u_macro/rd_out[49] -> discard_rank[1]$_DFF_P_/D
   read  hold  slow     289.0 ps  u_stack_controller.g_bank[1].u_bank.u_macro  u_stack_controller.g_bank[1].u_bank.u_macro/rd_out[49] -> discard_rank[1]$_DFF_P_/D
   write setup slow     583.6 ps  u_stack_controller.g_bank[1].u_bank.u_macro  u_stack_controller.g_bank[1].u_bank.write$_SDFF_PP0_/QN -> u_stack_controller.g_bank[1].u_bank.u_macro/we_in
   write hold  fast       3.1 ps  u_stack_controller.g_bank[1].u_bank.u_macro  u_stack_controller.g_bank[1].u_bank.address[0]$_DFF_P_/QN -> u_stack_controller.g_bank[1].u_bank.u_macro/addr_in[0]
   write hold  slow      41.8 ps  u_stack_controller.g_bank[1].u_bank.u_macro  u_stack_controller.g_bank[1].u_bank.address[0]$_DFF_P_/QN -> u_stack_controller.g_bank[1].u_bank.u_macro/addr_in[0]

The tightest SRAM path is stack bank 1's read data into the slot table (+89.5 ps at SS); on placement estimates after
the tree it read +32.2 ps. Every read path meets setup by at least that much with the macros' clock-to-output at
364 ps, and every write path meets hold at SS by at least 34 ps against the 76 ps check.

Sign-off
--------

``signoff run -j 8 signoff/traversal_partition.toml`` (signoff 1.6d) on the final database, GDS and views, with the
hold miss listed in ``signoff/pending``::

   OPEN  slack        36 of 42 items passed, 226 s
           fail hold/func/SS: -0.017039 ns (at least 0), transform_rsp_data[88] to u_transform_rsp_link.entry_data[79]$_DFF_P_/D; 2 of 22881 endpoints miss
           fail hold/func/TT: -0.01173 ns (at least 0), ...
           fail hold/func/FF: -0.007796 ns (at least 0), ...
   FAIL  clocks       8 of 10 items passed, 747 s
           fail slew/func/TT: 64.591 ps (at most 60), u_stack_controller.g_bank[1].data[47]$_DFF_P_/CLK; 9 of 11066 pins over
   PASS  routing      6 of 6 items passed, 767 s
   PASS  gatesim      24 of 24 items passed, 944 s
   PASS  drc          3 of 3 items passed, 960 s
   SIGNOFF FAIL traversal_partition (not signed off): 26 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with ``setup_slack_ns=0.009113 hold_slack_ns=-0.017039`` and 24.261 mW; the same hold miss shows in shift. The 9
clock pins over the limit lie on one leaf net of stack bank 1's data gate
(``clknet_2_3__leaf_u_stack_controller.g_bank[1].u_data_gate.gated_clk``), whose BUFx16f driver at (92.1, 142.6) um
stands 15 um east of its 18 registers and 13 to 32 um south of them. C11's tree on the typical view passed. Both
misses now stand in ``signoff/pending``; the clock slew was not mended in this run.

Own checks on the final database: ``make scan-sim-partition`` shifts all 4 chains (11,064 flops), ``make vt-share``
gives 4.2% SLVT, and ``make sram-paths`` gives the figures above. Flat timing, power shares and the IR map were not
rerun, since the top has no final database on these views.

.. list-table::
   :header-rows: 1

   * - Figure
     - C11 (typical view)
     - C12 (scaled views)
   * - setup at sign-off
     - +8.1 ps
     - +9.1 ps
   * - hold at sign-off
     - +4.2 ps
     - -17.0 ps at SS, -7.8 ps at FF
   * - clock edge at TT
     - passes
     - 64.6 ps on 9 pins
   * - cells routed
     - 45,004
     - 45,150
   * - SLVT
     - 3.9%
     - 4.2%
   * - power
     - 24.209 mW
     - 24.261 mW
