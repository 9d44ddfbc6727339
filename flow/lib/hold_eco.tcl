# Routed hold and clock leaf ECO

source flow/lib/load.tcl

# Open the flavour ECO's database
lappend vt_list SLVT
lappend vt_tags SL
set ::clock_tree_built 1
load_stage $build_dir/8_eco.odb
source flow/$design/clock.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract the routed wires in a session of their own
# extract_parasitics drops the router's patches from the database in memory.
proc read_extracted {database spef} {
  global corner_files thread_count
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -exit -no_init -threads $thread_count flow/lib/extract.tcl >@ stdout 2>@ stderr
  foreach scene [dict keys $corner_files] {
    read_spef -corner $scene $spef
  }
  read_flow_constraints
  set_propagated_clock [all_clocks]
}

# Print setup and hold at both corners
proc slack_figures {label} {
  sta::delays_invalid
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set figures [list [expr {[sta::worst_slack_scene $slow max] * 1e12}] [expr {[sta::worst_slack_scene $fast min] * 1e12}] \
    [expr {[sta::worst_slack_scene $slow min] * 1e12}]]
  puts [format "hold: %s, setup slow WNS %.1f ps, hold fast WNS %.1f ps, hold slow WNS %.1f ps" $label {*}$figures]
  return $figures
}

# Worst slack of one endpoint at one corner, in ps
proc end_slack {pin delay corner} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $corner] 0]
  if {$path_end eq ""} {
    return 1e6
  }
  return [get_property $path_end slack]
}

# Clock leaves and the worst edge at their register clock pins, in ps
# A leaf is a clock net that a buffer or inverter drives and whose every load is a register or
# clock gate clock pin.
proc clock_leaves {} {
  global block
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver NULL
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      } else {
        incr others
      }
    }
    if {$driver eq "NULL" || $others || ![llength $sinks] || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      continue
    }
    set worst 0.0
    foreach iterm $sinks {
      set pin [get_pins [[$iterm getInst] getName]/CLK]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    dict set leaves [$net getName] [list $driver $sinks $worst]
  }
  return $leaves
}

# Measure the routed timing
read_extracted $build_dir/8_eco.odb $build_dir/8_hold_before.spef
lassign [slack_figures "extracted"] setup_before

# Hold endpoints under 4 ps at either corner
# Names are taken first: a slack query updates timing and frees the path ends.
set hold_margin 4.0
set hold_names {}
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
    dict set hold_names [get_full_name [[$path_end path] pin]] 1
  }
}
set hold_ends {}
foreach name [dict keys $hold_names] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "hold: endpoint $name is a port, left as it is"
    continue
  }
  lappend hold_ends $pin
  puts [format "hold: endpoint %s at %.1f ps slow, %.1f ps fast, setup %.1f ps" $name [end_slack $pin min slow] \
    [end_slack $pin min fast] [end_slack $pin max slow]]
}

# Clock leaves whose register clock pins see a slow edge
# Sign-off holds register clock pins to a 60 ps edge at TT, and read the partition's worst pin of run C12
# (64.6 ps) just under this flow's SS figure (66.1 ps). A leaf over 55 ps at SS is mended.
set clock_edge_limit 55.0
set slow_leaves {}
dict for {name leaf} [clock_leaves] {
  lassign $leaf driver sinks worst
  if {$worst > $clock_edge_limit} {
    dict set slow_leaves $name $leaf
    puts [format "hold: clock leaf %s, %d register clock pins, worst edge %.1f ps" $name [llength $sinks] $worst]
  }
}

if {![llength $hold_ends] && ![dict size $slow_leaves]} {
  puts "hold: nothing to mend"
  file copy -force $build_dir/8_eco.odb $build_dir/8_hold.odb
  # The copy keeps the old date, which make would take for an old output
  file mtime $build_dir/8_hold.odb [clock seconds]
  exit 0
}

# Nets and cells before the edits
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
set signatures_before [net_signatures]
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [[$inst getMaster] getName]
}
set guided_before 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided_before
  }
}

# Follow the edits in the global router, which keeps every other net's guides
global_route -start_incremental

# Give each slow leaf a buffer at the centre of its register clock pins, driving all of them
# The leaf's driver and the net that feeds it stay as routed, so the rest of the tree keeps its wires.
# The buffer's delay takes the place of the long leaf wire's, so the registers' clock moves by a few ps
# and together.
set leaf_buffer [lindex [get_lib_cells [lindex $clock_buffers 0]] 0]
set new_leaves {}
dict for {name leaf} $slow_leaves {
  lassign $leaf driver sinks
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend pins [get_pins [[$iterm getInst] getName]/CLK]
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $sinks]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $sinks]}]]
  insert_buffer -buffer_cell $leaf_buffer -net [get_nets $name] -load_pins $pins -location [list $x $y] \
    -buffer_name eco_leaf_ -net_name eco_leaf_net_
  set net [[lindex $sinks 0] getNet]
  $net setSigType CLOCK
  dict set new_leaves [$net getName] $name
  puts [format "hold: leaf %s split, buffer at (%.1f, %.1f) um drives its %d register clock pins on %s" $name $x $y \
    [llength $sinks] [$net getName]]
}

# Give each hold endpoint the smallest delay cell that lifts it to 10 ps at both corners
# Sign-off read the partition's worst input hold 5 ps below this flow's extraction, so the cells
# aim 6 ps over the margin. Setup at the endpoint keeps 12 ps, as in the flavour ECO. The new cell's
# nets have no parasitics until they are routed.
set hold_goal [expr {$hold_margin + 6.0}]
set setup_floor 12.0
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells $delay_cells]
foreach pin $hold_ends {
  set name [get_full_name $pin]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  insert_buffer -buffer_cell [lindex [get_lib_cells [lindex $delay_cells 0]] 0] -load_pins $pin -location $location \
    -buffer_name eco_hold_ -net_name eco_hold_net_
  set cell [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
  set chosen ""
  foreach master_name $delay_cells {
    $cell swapMaster [[ord::get_db] findMaster $master_name]
    set slow [end_slack $pin min slow]
    set fast [end_slack $pin min fast]
    set setup [end_slack $pin max slow]
    if {$setup < $setup_floor} {
      break
    }
    set chosen $master_name
    if {min($slow, $fast) >= $hold_goal} {
      break
    }
  }
  if {$chosen eq ""} {
    error "hold: endpoint $name has no setup room for a delay cell"
  }
  $cell swapMaster [[ord::get_db] findMaster $chosen]
  puts [format "hold: %s %s before %s, hold %.1f ps slow and %.1f ps fast, setup %.1f ps before routing" [$cell getName] \
    $chosen $name [end_slack $pin min slow] [end_slack $pin min fast] [end_slack $pin max slow]]
}
set_dont_use [get_lib_cells $delay_cells]

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take up the wires of every net whose pins changed or moved
set changed 0
set new 0
dict for {name signature} [net_signatures] {
  if {![dict exists $signatures_before $name]} {
    incr new
    continue
  }
  if {[dict get $signatures_before $name] ne $signature} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $old_insts]}]
puts "hold: $added cells added, $new new nets and $changed changed nets to route"

# Route the nets without wires globally
global_route -end_incremental -allow_congestion
set guided 0
set unguided {}
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  } elseif {[$net getWire] eq "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
puts "hold: $guided nets with global guides, $guided_before before the edits"
if {[llength $unguided]} {
  error "hold: [llength $unguided] nets without wires have no guides: [lrange $unguided 0 9]"
}

# Take the tree's non-default rules off
# A router session that reads the routed wires back judges the pin access wires of these nets, which
# were routed at default spacing, by the rule's double spacing. That gave 641 of the 642 markers that
# no pass cleared in the hold stage of run C12.
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "hold: non-default rule taken off $rules nets"

write_db $build_dir/8_hold_edited.odb

# Read the signal nets that the router's markers name
proc marked_nets {file} {
  global block
  set handle [open $file]
  set markers 0
  set nets {}
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[string match "srcs:*" $line]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets $name 1
        }
      }
    }
  }
  close $handle
  return [list $markers [dict keys $nets]]
}

# Route in detail among the kept wires, each try in a session of its own from the edited database
# The router can stop at a pin of an untouched net that it finds no access to (DRT-1231), or end with
# markers that it can't clear against kept wires. The next try also takes up the wires of the nets of
# the pins that it names, or of the nets that the markers name. A second route in one session starts
# from the first one's markers, and in run C13 it never cleared them.
set drc_report $build_dir/reports/8_hold_drc.rpt
set unreached {}
set marked {}
for {set attempt 1} {1} {incr attempt} {
  puts "hold: detailed route, try $attempt, [dict size $unreached] pins without access and [dict size $marked] marked nets taken up"
  set ::env(ECO_ROUTE_DB) $build_dir/8_hold_edited.odb
  set ::env(ECO_ROUTE_PINS) [join [dict keys $unreached] "\n"]
  set ::env(ECO_ROUTE_NETS) [join [dict keys $marked] "\n"]
  set ::env(ECO_ROUTE_DRC) $drc_report
  set ::env(ECO_ROUTE_ANTENNAS) $build_dir/reports/8_hold_antennas.txt
  set ::env(ECO_ROUTE_OUT) $build_dir/8_hold.odb
  file delete -force $drc_report
  set found 0
  if {[catch {exec openroad -exit -no_init -threads $thread_count flow/lib/eco_route.tcl >@ stdout 2>@ stderr}]} {
    set handle [open $::env(HOLD_LOG)]
    set text [read $handle]
    close $handle
    foreach {-> name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {![dict exists $unreached $name]} {
        dict set unreached $name 1
        puts "hold: pin $name without access"
        incr found
      }
    }
  } else {
    lassign [marked_nets $drc_report] markers nets
    puts "hold: $markers routing markers after try $attempt, on [llength $nets] signal nets"
    if {$markers == 0} {
      break
    }
    foreach name $nets {
      if {![dict exists $marked $name]} {
        dict set marked $name 1
        incr found
      }
    }
  }
  if {$attempt == 4 || $found == 0} {
    file delete -force $build_dir/8_hold.odb
    error "hold: detailed route did not end clean, see $::env(HOLD_LOG)"
  }
}

# Measure the routed ECO on its extracted wires
read_extracted $build_dir/8_hold.odb $build_dir/8_hold.spef
slack_figures "after the ECO"
foreach pin $hold_ends {
  puts [format "hold: endpoint %s at %.1f ps slow, %.1f ps fast, setup %.1f ps" [get_full_name $pin] \
    [end_slack $pin min slow] [end_slack $pin min fast] [end_slack $pin max slow]]
}
dict for {name leaf} [clock_leaves] {
  lassign $leaf driver sinks worst
  if {[dict exists $new_leaves $name]} {
    puts [format "hold: clock leaf %s of %s, worst edge %.1f ps after the ECO" $name [dict get $new_leaves $name] $worst]
  } elseif {$worst > $clock_edge_limit} {
    puts [format "hold: clock leaf %s, worst edge %.1f ps after the ECO" $name $worst]
  }
}

# Reports
set report_stage 8_hold
source flow/lib/report.tcl
