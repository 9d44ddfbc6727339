# Bunting-RTU functional constraints

# Main clock
create_clock -name clk -period 1066.67 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, asynchronous to clk
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 32 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# Scan enable
# Hold scan_en low for sign-off. The flow leaves it free, so that shift paths get hold repair.
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference_pin]} {
  # Keep the flow's reference pin, which the tree stage chose nearest the mean arrival, and
  # propagate the clocks, which at_mean_arrival does otherwise
  set_propagated_clock [all_clocks]
  set core_outside [list -clock clk -reference_pin [get_pins $::port_reference_pin]]
} else {
  set core_outside [at_mean_arrival clk]
}
set apb_outside [at_mean_arrival apb_pclk]

# Shader multiprocessor ray and hit ports
set ray_inputs [get_ports {ray_in_valid ray_in_data* hit_out_ready}]
set ray_outputs [get_ports {ray_in_ready hit_out_valid hit_out_data*}]
set_input_delay {*}$core_outside -max 530 $ray_inputs
set_input_delay {*}$core_outside -min 0 $ray_inputs
set_output_delay {*}$core_outside -max 530 $ray_outputs
set_output_delay {*}$core_outside -min 0 $ray_outputs

# Intersection pipe ports
set pipe_inputs [get_ports {pipe*_req_ready pipe*_rsp_valid pipe*_rsp_data*}]
set pipe_outputs [get_ports {pipe*_req_valid pipe*_req_data* pipe*_rsp_ready}]
set_input_delay {*}$core_outside -max 425 $pipe_inputs
set_input_delay {*}$core_outside -min 0 $pipe_inputs
set_output_delay {*}$core_outside -max 425 $pipe_outputs
set_output_delay {*}$core_outside -min 0 $pipe_outputs

# Transform unit ports
set transform_inputs [get_ports {transform_req_ready transform_rsp_valid transform_rsp_data*}]
set transform_outputs [get_ports {transform_req_valid transform_req_data* transform_rsp_ready}]
set_input_delay {*}$core_outside -max 425 $transform_inputs
set_input_delay {*}$core_outside -min 0 $transform_inputs
set_output_delay {*}$core_outside -max 425 $transform_outputs
set_output_delay {*}$core_outside -min 0 $transform_outputs

# APB slave ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# Scan data moves only in shift, which has its own budgets, and in this mode nothing samples it.
# Each scan port still gets an outside delay, so that it stays timed. A chain continues at the chip
# level like the block's other links, so it takes the smallest of their outside delays (425 ps).
# scan_en is static while the clock runs and gets the whole period for its buffer tree.
# Chain 28 runs on apb_pclk, the other chains on clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 28} {incr chain} {
  set core_scan_inputs [concat $core_scan_inputs [get_ports "scan_in\[$chain\]"]]
  set core_scan_outputs [concat $core_scan_outputs [get_ports "scan_out\[$chain\]"]]
}
set_input_delay {*}$core_outside -max 425 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 425 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 425 [get_ports {scan_in[28]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[28]}]
set_output_delay {*}$apb_outside -max 425 [get_ports {scan_out[28]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[28]}]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Resets
# rst_n and apb_presetn are asynchronous and reach only their reset synchronizers. Each carries a
# zero input delay on its own clock so that it counts as timed, its wire is bounded to one period of
# clk, and its hold check is left out, because the synchronizer makes it meaningless.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_presetn]
set_max_delay 1066.67 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# Crossings between clk and apb_pclk
# Every path between the clocks ends on a two-flop synchronizer or on data held through a
# request and acknowledge handshake. Bound each to one period of clk, so that held data settles
# before the synchronized request can capture it, and drop the hold checks between the clocks.
set_max_delay 1066.67 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay 1066.67 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
