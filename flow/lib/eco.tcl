# Routed timing and routing ECO

source flow/lib/load.tcl

# Open the routed design
lappend vt_list SLVT
lappend vt_tags SL
set ::clock_tree_built 1
# The routed database is the route stage's, or the one of a later routing step that the level names
set eco_source 8_route
if {[info exists ::env(ECO_SOURCE)]} {
  set eco_source $::env(ECO_SOURCE)
}
load_stage $build_dir/$eco_source.odb
source flow/$design/clock.tcl
set block [ord::get_db_block]

# Propagate the tree's clocks
# Once the tree stage has stored the reference pin, the constraints count port delays from it, and
# that branch leaves the clocks ideal.
set_propagated_clock [all_clocks]

# Extract the routed wires
# The extraction runs in a session of its own, since extract_parasitics drops the router's patches
# from the database that this stage writes.
proc extract_routed {} {
  global build_dir corner_files thread_count eco_source
  set ::env(EXTRACT_DB) $build_dir/$eco_source.odb
  set ::env(EXTRACT_SPEF) $build_dir/8_eco.spef
  exec openroad -exit -no_init -threads $thread_count flow/lib/extract.tcl >@ stdout 2>@ stderr
  foreach scene [dict keys $corner_files] {
    read_spef -corner $scene $build_dir/8_eco.spef
  }
  read_flow_constraints
  set_propagated_clock [all_clocks]
}

# Print setup and hold at both corners
# Every delay is computed afresh first: after some register swaps the incremental update gave slacks
# that were more than a nanosecond off, which a fresh session did not repeat.
proc eco_slack {label} {
  sta::delays_invalid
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
set violations [drc_count $build_dir/reports/${eco_source}_drc.rpt]
puts "eco: $violations routing violations in the routed design"

# Sign-off times port paths from a later reference register than this flow's port reference pin,
# and read the partition's worst input path 7 ps worse than the flow did, so setup keeps 12 ps.
set setup_margin 12.0
set hold_margin 4.0
set repair_timing_needed [expr {$setup_wns < $setup_margin || $hold_fast < $hold_margin || $hold_slow < $hold_margin}]
if {!$repair_timing_needed && $violations == 0} {
  puts "eco: nothing to mend"
  write_db $build_dir/8_eco.odb
  set report_stage 8_eco
  source flow/lib/report.tcl
  return
}

# Swapping flavours
# The LVT, RVT and SLVT twins of a cell share their outline and pins, so a swap leaves every wire as
# routed. Setup repair by resizing or buffering can't run here, since this OpenROAD stops it on a
# routed database (RSZ-0074), and every detailed route after it takes up all nets again.
proc twin {master order} {
  set name [$master getName]
  foreach {from to} $order {
    if {[string match "*_ASAP7_75t_$from" $name]} {
      set twin [[ord::get_db] findMaster "[string range $name 0 end-[string length $from]]$to"]
      if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth] && [$twin getHeight] == [$master getHeight]} {
        return $twin
      }
      return NULL
    }
  }
  return NULL
}

# Cells of the data paths
# A path lists its pins from the endpoint back to the clock source. Clock buffers, gates and taps
# keep their flavour, so that the tree's balance stands. Registers take part as the launch or the
# capture register where the caller asks for it.
proc path_cells {ends with_launch with_capture} {
  set cells {}
  foreach end $ends {
    set pins [[$end path] pins]
    if {$with_capture} {
      set inst [[lindex $pins 0] instance]
      if {$inst ne "NULL" && $inst ne ""} {
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst ne "NULL" && $db_inst ne "" && [regexp {^(DFF|SDF)} [[$db_inst getMaster] getName]]} {
          dict set cells $db_inst $inst
        }
      }
    }
    foreach pin [lrange $pins 1 end] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL" || $db_inst eq ""} {
        continue
      }
      if {$with_launch || ![regexp {^(DFF|SDF)} [[$db_inst getMaster] getName]]} {
        dict set cells $db_inst $inst
      }
    }
  }
  set kept {}
  dict for {inst sta_inst} $cells {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match ICG* $master] || [string match TAP* $master] || [string match TIE* $master]} {
      continue
    }
    if {[regexp {^(DHL|DLL)} $master]} {
      continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {!$on_clock} {
      lappend kept $inst $sta_inst
    }
  }
  return $kept
}

# Worst setup slack through a cell's outputs, in ps
proc setup_through {sta_inst} {
  set worst 1e6
  foreach pin [get_pins -of_objects $sta_inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set hold_setup_room 15.0
set swaps {}
set slew_done {}

# Swap cells on failing setup paths to the faster twin
for {set round 1} {$round <= 30} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  set count 0
  foreach {inst sta_inst} [path_cells $ends 0 1] {
    set twin [twin [$inst getMaster] {R L L SL}]
    if {$twin ne "NULL"} {
      lappend swaps [$inst getName] [[$inst getMaster] getName] [$twin getName]
      $inst swapMaster $twin
      incr count
    }
  }
  eco_slack "setup round $round, $count cells faster on [llength $ends] endpoints"
  if {$count == 0} {
    break
  }
}

# Swap drivers near the slew limit to the faster twin
# Sign-off's extraction reads some loads a little heavier than the flow's, so drivers within a tenth
# of the Liberty limit of 320 ps are taken as well. The constraints are read again afterwards.
set_max_transition 288 [current_design]
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set count 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst [$driver instance]]
  if {$inst eq "NULL" || $inst eq "" || [dict exists $slew_done $inst]} {
    continue
  }
  dict set slew_done $inst 1
  set master [$inst getMaster]
  if {[regexp {^(ICG|TAP|TIE|DHL|DLL)} [$master getName]]} {
    continue
  }
  set twin [twin $master {R L L SL}]
  if {$twin ne "NULL"} {
    lappend swaps [$inst getName] [$master getName] [$twin getName]
    $inst swapMaster $twin
    incr count
  }
}
read_flow_constraints
set_propagated_clock [all_clocks]
eco_slack "slew, $count drivers faster"

# Swap cells on failing hold paths to the slower twin where setup has room
set setup_before_hold [lindex [eco_slack "before hold swaps"] 0]
for {set round 1} {$round <= 30} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  set round_swaps {}
  foreach {inst sta_inst} [path_cells $ends 1 0] {
    set master [$inst getMaster]
    set twin [twin $master {SL L L R}]
    if {$twin eq "NULL" || [setup_through $sta_inst] < $hold_setup_room} {
      continue
    }

    # Keep a swap only if the paths through the cell still meet setup with margin
    $inst swapMaster $twin
    if {[setup_through $sta_inst] < $setup_margin} {
      $inst swapMaster $master
      continue
    }
    lappend round_swaps [$inst getName] [$master getName] [$twin getName]
  }
  set figures [eco_slack "hold round $round, [expr {[llength $round_swaps] / 3}] cells slower on [llength $ends] endpoints"]

  # Undo a round that costs setup
  # A register's slower twin loads its clock net a little differently, which moves its neighbours'
  # clock arrivals by a tenth of a ps or so. Up to 1 ps is borne.
  if {[lindex $figures 0] < min($setup_before_hold, $setup_margin) - 1.0} {
    foreach {name from to} $round_swaps {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $from]
    }
    eco_slack "hold round $round undone"
    break
  }
  lappend swaps {*}$round_swaps
  if {[llength $round_swaps] == 0} {
    break
  }
}

# Log the swaps
set handle [open $build_dir/reports/8_eco_swaps.txt w]
foreach {name from to} $swaps {
  puts $handle "$name $from $to"
}
close $handle
puts "eco: [expr {[llength $swaps] / 3}] flavour swaps, listed in reports/8_eco_swaps.txt"
if {$violations} {
  puts "eco: $violations routing violations stay for sign-off, since a detailed route here takes up every net"
}

# Measure again
eco_slack "after the ECO"

write_db $build_dir/8_eco.odb

# Reports
set report_stage 8_eco
source flow/lib/report.tcl
