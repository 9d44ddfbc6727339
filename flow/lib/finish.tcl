# Final stage

source flow/lib/load.tcl

# Open the routed design after its ECOs
# A level with ECO stages of its own after the hold stage names its last one in FINAL_SOURCE.
lappend vt_list SLVT
lappend vt_tags SL
set ::clock_tree_built 1
set final_source 8_hold
if {[info exists ::env(FINAL_SOURCE)]} {
  set final_source $::env(FINAL_SOURCE)
}
load_stage $build_dir/$final_source.odb

# Propagate the tree's clocks
# Once the tree stage has stored the reference pin, the constraints count port delays from it, and
# that branch leaves the clocks ideal.
set_propagated_clock [all_clocks]

# Fill the rows
# Plain fillers carry no metal beyond the rails. Decap cells have M1 shapes of their own, which
# can break spacing to wires that are already routed, and static drop does not need them. Each
# flavour gets its own fillers, so that every gap continues its neighbours' implant.
set fillers {}
foreach tag $vt_tags {
  foreach master {FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
check_placement

# Write the final database and its exchange files
# Both are written before extraction, which drops the router's patches.
write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def
write_verilog -remove_cells $fillers $build_dir/9_final.v
write_sdc -no_timestamp $build_dir/9_final.sdc

# Take the fillers out again for the reports
# The database is already written. The reports count logic cells and their utilization only.
remove_fillers

# Extract the routed wires
# The kit has one set of extraction rules, so every corner reads the same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_final.spef
foreach scene [dict keys $corner_files] {
  read_spef -corner $scene $build_dir/9_final.spef
}

# Read the constraints again on the extracted wires
# The port delays count from the register nearest the mean arrival, which is chosen when the
# constraints are read, so they are read once more now that the wires are known.
read_flow_constraints
set_propagated_clock [all_clocks]

# Reports
set report_stage 9_final
source flow/lib/report.tcl
