# Traversal partition functional constraints

# Main clock
create_clock -name clk -period 1066.67 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Typical-only SRAM views
# The fakeram macros have a typical view only. Their SS and FF views are that view scaled by the kit's
# own flop ratios (DFFHQNx1 clock to output, TT to SS x1.52 and TT to FF x0.71, checks x1.52 at SS
# and never below typical), so derate them by 10% on top, since the scaling is an estimate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets
# Every data port has an edge register on both sides. The top's half of the path may cross up to
# 400 um of spine on M7 to a far-end register, so it gets 800 ps, and 234.67 ps (period less
# uncertainty less 800) stay inside for the edge register and its wire to the east edge.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference_pin]} {
  # Keep the flow's reference pin, which the tree stage chose nearest the mean arrival
  set outside [list -clock clk -reference_pin [get_pins $::port_reference_pin]]
} else {
  set outside [at_mean_arrival clk]
}
set boundary_outside 800

# Minimum input delay
# Every data input comes from a register on the far side of the spine through at least its clock-to-output
# and one buffered wire, so it takes 20 ps outside at the least. With no minimum, hold repair at FF put
# two or three buffers on each receive-queue input, whose delay at SS then broke setup by up to 71 ps
# (run C04). The top times each input's hold against the partition's model.
set boundary_min_in 20

# Node request and result
set node_inputs [get_ports {node_req_credit node_rsp_valid node_rsp_data*}]
set node_outputs [get_ports {node_req_valid node_req_data* node_rsp_credit}]
set_input_delay {*}$outside -max $boundary_outside $node_inputs
set_input_delay {*}$outside -min $boundary_min_in $node_inputs
set_output_delay {*}$outside -max $boundary_outside $node_outputs
set_output_delay {*}$outside -min 0 $node_outputs

# Transform request and response
set transform_inputs [get_ports {transform_req_accept transform_rsp_valid transform_rsp_data*}]
set transform_outputs [get_ports {transform_req_valid transform_req_data* transform_rsp_credit}]
set_input_delay {*}$outside -max $boundary_outside $transform_inputs
set_input_delay {*}$outside -min $boundary_min_in $transform_inputs
set_output_delay {*}$outside -max $boundary_outside $transform_outputs
set_output_delay {*}$outside -min 0 $transform_outputs

# New ray and finished ray
set ray_inputs [get_ports {ray_valid ray_data* ray_slot* hit_accept}]
set ray_outputs [get_ports {ray_credit hit_valid hit_data* hit_slot*}]
set_input_delay {*}$outside -max $boundary_outside $ray_inputs
set_input_delay {*}$outside -min $boundary_min_in $ray_inputs
set_output_delay {*}$outside -max $boundary_outside $ray_outputs
set_output_delay {*}$outside -min 0 $ray_outputs

# Configuration and status
set status_inputs [get_ports {tlas_root* wake}]
set status_outputs [get_ports {busy stray_response}]
set_input_delay {*}$outside -max $boundary_outside $status_inputs
set_input_delay {*}$outside -min $boundary_min_in $status_inputs
set_output_delay {*}$outside -max $boundary_outside $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Scan ports
# Scan data only moves in shift, so it keeps the shift budget of half a period here too. scan_en is
# static while the clock runs in this mode and gets the whole period for its buffer tree.
set_input_delay {*}$outside -max 533 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 533 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Reset
# rst_n is asynchronous and reaches only the reset synchronizer. It carries a zero input delay so
# that it counts as timed, its wire is bounded to one functional period, and its hold check is left
# out, because the synchronizer makes it meaningless.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 1066.67 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
