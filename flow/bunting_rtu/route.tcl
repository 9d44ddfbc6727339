# Top detailed routing stage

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
# The router's passes stop at the thirtieth. T12 came down to 10 violations in its twenty-third pass,
# all at the keep-out's north-east corner, and held there for twenty more passes of up to 26 minutes
# each. The repair step that follows routes the nets that its markers name once more.
detailed_route -output_drc $build_dir/reports/8_route_drc.rpt -drc_report_iter_step 10 -droute_end_iter 30 -verbose 1

# Check antennas on the routed wires
check_antennas -report_file $build_dir/reports/8_antennas.txt
global_connect

write_db $build_dir/8_route.odb

# Reports
set report_stage 8_route
source flow/lib/report.tcl
