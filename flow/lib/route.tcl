# Detailed routing stage

source flow/lib/load.tcl

# Open the globally routed design
lappend vt_list SLVT
lappend vt_tags SL
set ::clock_tree_built 1
load_stage $build_dir/8_grt.odb

# Propagate the tree's clocks
# Once the tree stage has stored the reference pin, the constraints count port delays from it, and
# that branch leaves the clocks ideal.
set_propagated_clock [all_clocks]

# Detailed route
# Signals and clocks route up to M6, with M1 for pin access only, as set by the flow's routing layers.
detailed_route -output_drc $build_dir/reports/8_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Check antennas on the routed wires
check_antennas -report_file $build_dir/reports/8_antennas.txt
global_connect

write_db $build_dir/8_route.odb

# Reports
set report_stage 8_route
source flow/lib/report.tcl
