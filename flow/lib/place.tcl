# Global placement stage

source flow/lib/load.tcl
load_stage $build_dir/4_scan.odb
source flow/$design/clock.tcl

# Place the cells around the fixed macros
set padding {}
if {[info exists global_padding]} {
  set padding [list -pad_left $global_padding -pad_right $global_padding]
}
global_placement -density $place_density -timing_driven -routability_driven {*}$padding

# Stitch the scan chains by location
source flow/lib/scan_stitch.tcl

# Join the placer's buffers to the supplies
global_connect

# Report timing at the slow corner before repair
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/5_gpl.odb
