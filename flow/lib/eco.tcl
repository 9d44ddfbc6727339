# Routed timing and routing ECO

source flow/lib/load.tcl

# Open the routed design
lappend vt_list SLVT
lappend vt_tags SL
set ::clock_tree_built 1
load_stage $build_dir/8_route.odb
source flow/$design/clock.tcl
set block [ord::get_db_block]

# Propagate the tree's clocks
# Once the tree stage has stored the reference pin, the constraints count port delays from it, and
# that branch leaves the clocks ideal.
set_propagated_clock [all_clocks]

# Extract the routed wires
proc extract_routed {} {
  global platform_dir build_dir corner_files
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/8_eco.spef
  foreach scene [dict keys $corner_files] {
    read_spef -corner $scene $build_dir/8_eco.spef
  }
  read_flow_constraints
  set_propagated_clock [all_clocks]
}

# Print setup and hold at both corners
proc eco_slack {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set figures [list [expr {[sta::worst_slack_scene $slow max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}] \
    [expr {[sta::worst_slack_scene $fast min] * 1e12}] [expr {[sta::worst_slack_scene $slow min] * 1e12}]]
  puts [format "eco: %s, setup slow WNS %.1f ps TNS %.1f ps, hold fast WNS %.1f ps, hold slow WNS %.1f ps" $label {*}$figures]
  return $figures
}

# Cells and pins of every signal net
proc net_signatures {} {
  global block
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Count the router's violations in its report
proc drc_count {file} {
  if {![file exists $file]} {
    error "eco: no routing report $file"
  }
  set handle [open $file]
  set count 0
  set other 0
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    } elseif {[string trim $line] ne ""} {
      incr other
    }
  }
  close $handle
  if {$count == 0 && $other > 0} {
    error "eco: routing report $file holds lines but no violation that this stage can read"
  }
  return $count
}

# Measure the routed timing
extract_routed
set before [eco_slack "routed"]
lassign $before setup_wns setup_tns hold_fast hold_slow
set violations [drc_count $build_dir/reports/8_route_drc.rpt]
puts "eco: $violations routing violations in the routed design"

set repair_timing_needed [expr {$setup_wns < 0 || $hold_fast < 0 || $hold_slow < 0}]
if {!$repair_timing_needed && $violations == 0} {
  puts "eco: nothing to mend"
  write_db $build_dir/8_eco.odb
  set report_stage 8_eco
  source flow/lib/report.tcl
  return
}

# Hold every placed cell where it stands
# Only the cells that repair adds or resizes move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# Repair on the extracted wires
# Repair can stop on a net whose global route misses its pins (RSZ-0074), as setup repair did on
# every attempt on the routed partition. The stage then says so and goes on with hold and routing
# repair, and the routed timing stands for sign-off to judge.
set before_signatures [net_signatures]
global_route -start_incremental
if {$repair_timing_needed} {
  foreach {kind arguments} {setup {-setup -repair_tns 100} hold {-hold -hold_margin 2}} {
    if {[catch {repair_timing {*}$arguments} message]} {
      puts "eco: FAIL $kind repair stopped: $message"
    }
  }
}
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Take the wires off nets whose pins changed or moved
set after_signatures [net_signatures]
set rerouted 0
dict for {name pins} $after_signatures {
  if {![dict exists $before_signatures $name] || [dict get $before_signatures $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"

# Take the wires off nets with routing violations too
# The router report names each violation's nets, whose wires are then routed afresh. The names keep
# their escaped brackets, so the line is split on spaces and not read as a list.
if {$violations} {
  set handle [open $build_dir/reports/8_route_drc.rpt]
  set names {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend names $name
        }
      }
    }
  }
  close $handle
  set cleared 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: wires of $cleared nets with routing violations taken off"
}

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/8_eco_drc.rpt -verbose 1
set left [drc_count $build_dir/reports/8_eco_drc.rpt]
puts "eco: $left routing violations after the ECO"
check_antennas -report_file $build_dir/reports/8_eco_antennas.txt
global_connect

# Measure again
extract_routed
eco_slack "after the ECO"

write_db $build_dir/8_eco.odb

# Reports
set report_stage 8_eco
source flow/lib/report.tcl
