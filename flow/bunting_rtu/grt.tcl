# Top global routing stage

source flow/lib/load.tcl

# Open the clocked design
lappend vt_list SLVT
lappend vt_tags SL
set ::clock_tree_built 1
load_stage $build_dir/7_cts.odb
source flow/$design/clock.tcl

# Propagate the tree's clocks
# Once the tree stage has stored the reference pin, the constraints count port delays from it, and
# that branch leaves the clocks ideal.
set_propagated_clock [all_clocks]

# Remove signal buffers that drive nothing
# Restitching the scan chains after the tree leaves the buffers of some old scan links without
# loads. They are removed here, in a session whose resizer has not yet seen them.
set block [ord::get_db_block]
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    set input [[$inst getFirstInput] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK" || ($input ne "NULL" && [$input getSigType] eq "CLOCK")} {
      continue
    }
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}
puts "route: $removed buffers without loads removed"

# Routing resources
# Detailed routing of a global route that held back a tenth of every layer started with 31,000
# violations, nearly all on M2 and M3, while the core used 37% of its tracks. M2 and M3 therefore
# keep a quarter for pin access, and the vertical M5 keeps 15%. The horizontal M4 and M6 keep a
# tenth, because the east edge pins' own wires take up to 40% of their tracks near that edge, where
# holding back a quarter overflowed 386 edges. A region adjustment there is no way out, since it
# wraps the capacity of edges that have none (GRT-0113) and so adds M6 tracks. A level may set its own.
if {![info exists routing_layer_adjustments]} {
  set routing_layer_adjustments {M2 0.25 M3 0.25 M4 0.10 M5 0.15 M6 0.10}
}
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Print setup and hold at both corners
proc slack_summary {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "route: %s, setup slow WNS %.1f ps TNS %.1f ps, hold fast WNS %.1f ps TNS %.1f ps, hold slow WNS %.1f ps" $label \
    [expr {[sta::worst_slack_scene $slow max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}] \
    [expr {[sta::worst_slack_scene $fast min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e12}] \
    [expr {[sta::worst_slack_scene $slow min] * 1e12}]]
}

# Global route
# The router stops with an error if any overflow remains.
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/8_congestion.rpt -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
slack_summary "global route"

# Repair on the global routes, in two rounds
# Both repairs keep the tree stage's margins. Without the setup margin in hold repair, hold buffers
# went onto the port trunks that an input's gate enable shares with its registers, and the
# crossbar's pipe 0 output head gate went from 46.7 to -27.2 ps (T07). One round met setup on the
# estimates of the nets that it changed, and read -30.0 ps once they were routed and its cells
# legalized (T08), so a second, much smaller round follows on the new routes.
# Hold repair takes the delay cells that the tree stage frees for it.
set hold_delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
repair_design
foreach round {1 2} {
  repair_timing -setup -setup_margin $clock_setup_margin -repair_tns 100
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $clock_hold_margin -setup_margin $clock_setup_margin
  set_dont_use $hold_delay_cells
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/8_congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  slack_summary "after repair round $round"
}

# Check antennas on the global routes
# The kit's technology LEF has no antenna rules, so this finds nothing unless that changes.
check_antennas -report_file $build_dir/reports/8_antennas_global.txt
write_db $build_dir/8_grt.odb

