# Traversal partition scan shift constraints

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Hold scan_en high, so that every flop shifts.
set_case_analysis 1 [get_ports scan_en]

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
# Every port gets half of the shift period outside.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference_pin]} {
  # Keep the flow's reference pin, which the tree stage chose nearest the mean arrival
  set outside [list -clock clk -reference_pin [get_pins $::port_reference_pin]]
} else {
  set outside [at_mean_arrival clk]
}
set data_inputs [get_ports {node_req_credit node_rsp_valid node_rsp_data* transform_req_accept
  transform_rsp_valid transform_rsp_data* ray_valid ray_data* ray_slot* hit_accept tlas_root* wake}]
set scan_inputs [get_ports {scan_in* scan_en}]
set shift_outputs [all_outputs]
set_input_delay {*}$outside -max 5000 $data_inputs
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

# Minimum input delay
# A data input comes from a register through at least its clock-to-output and one buffered wire,
# in shift as in func, so it takes 20 ps outside at the least.
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 5000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs

# Reset
# rst_n is asynchronous and reaches only the reset synchronizer. It carries a zero input delay so
# that it counts as timed, its wire is bounded to one functional period, and its hold check is left
# out, because the synchronizer makes it meaningless.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 1066.67 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
