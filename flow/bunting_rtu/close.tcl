# Timing ECO on the routed top

# The stage reads the hold stage's database, measures it on its extracted wires with the port
# reference pin that sign-off's slow corner chooses, and mends what that timing shows:
# - counter clock gates whose registers miss setup from a late launch get delay buffers ahead of
#   the gate's clock pin;
# - registers that start an output port's path under the goal get a clock buffer of their own one
#   level up their tree;
# - on the setup paths under the goal, delay cells that hold does not need shrink, and logic cells
#   take the SLVT flavour, which has the same outline;
# - hold endpoints under the margin get up to three delay cells, as in the hold stage;
# - partition inputs whose edge nears the views' input limit, or that a delay cell drives, get a
#   buffer beside the pin.
# Only the nets whose pins changed are routed again, as in the hold stage, by a step of its own
# (flow/bunting_rtu/close_route.tcl), so that this session's memory is free while the router runs.
source flow/lib/load.tcl
lappend vt_list SLVT
lappend vt_tags SL
set ::clock_tree_built 1
set source_db $build_dir/8_hold.odb

# Extract the routed wires in a session of their own
# extract_parasitics drops the router's patches from the database in memory.
proc extract {database spef} {
  global thread_count
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -exit -no_init -threads $thread_count flow/lib/extract.tcl >@ stdout 2>@ stderr
}

# Read extracted wires into this session
proc read_extracted {spef} {
  global corner_files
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
  puts [format "close: %s, setup slow WNS %.1f ps, hold fast WNS %.1f ps, hold slow WNS %.1f ps" $label {*}$figures]
  return $figures
}

# Worst slack of one endpoint or of the paths through one pin at one corner, in ps
proc end_slack {pin delay corner} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $corner] 0]
  if {$path_end eq ""} {
    return 1e6
  }
  return [get_property $path_end slack]
}
proc through_slack {pin delay corner} {
  set path_end [lindex [find_timing_paths -through $pin -path_delay $delay -scenes $corner] 0]
  if {$path_end eq ""} {
    return 1e6
  }
  return [get_property $path_end slack]
}

# Worst hold of the paths through a pin at either corner, in ps
proc through_hold {pin} {
  return [expr {min([through_slack $pin min fast], [through_slack $pin min slow])}]
}

# Measure the hold stage's database and choose the reference pin on its wires
set before_spef $build_dir/8_close_before.spef
extract $source_db $before_spef
set ::env(REFERENCE_DB) $source_db
set ::env(REFERENCE_SPEF) $before_spef
set ::env(REFERENCE_OUT) $build_dir/8_close_reference.txt
exec openroad -exit -no_init -threads $thread_count flow/$design/reference.tcl >@ stdout 2>@ stderr
set handle [open $::env(REFERENCE_OUT)]
set reference_pin [string trim [read $handle]]
close $handle

# Open the database and store the new reference pin before the constraints are read
# load_stage, with the property set between reading the database and the constraints.
read_corners
read_db $source_db
set block [ord::get_db_block]
set property [odb::dbStringProperty_find $block port_reference_pin]
if {$property eq "NULL"} {
  error "close: $source_db stores no port reference pin"
}
puts "close: port reference pin [$property getValue] replaced by $reference_pin"
$property setValue $reference_pin
set_dont_use [get_lib_cells $::dont_use_cells]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {[info exists ::detail_padding]} {
  set_placement_padding -global -left $::detail_padding -right $::detail_padding
}
read_extracted $before_spef
source flow/$design/clock.tcl
set_propagated_clock [all_clocks]
slack_figures "extracted, new reference pin"

# Nets and cells before the edits
# A flavour swap keeps the cell's outline and pins, so a net whose cells only changed flavour keeps
# its wires.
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
      set master [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $master [$inst getLocation] [$inst getOrient]"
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

# Margins
# Sign-off's slack and this extraction agreed within 1 ps on the paths that both report, once the
# reference pin was the same, so the goals are small.
set setup_goal 8.0
set hold_margin 4.0
set hold_goal [expr {$hold_margin + 6.0}]
set setup_floor 10.0

# Registers behind a clock gate, through the buffers of its gated tree
proc gated_registers {gate} {
  set registers {}
  set work [list [[$gate findITerm GCLK] getNet]]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        # The tree's dummy loads have no output net
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend work [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# Worst setup at the data pins and worst hold at the data and scan pins of some registers, in ps
proc register_slacks {registers} {
  set setup 1e6
  set hold 1e6
  foreach inst $registers {
    set name [$inst getName]
    set setup [expr {min($setup, [end_slack [get_pins $name/D] max slow])}]
    foreach pin_name {D SI} {
      set pin [get_pins -quiet $name/$pin_name]
      if {$pin ne ""} {
        set hold [expr {min($hold, [end_slack $pin min fast], [end_slack $pin min slow])}]
      }
    }
  }
  return [list $setup $hold]
}

# Delay the clock of each counter whose registers miss setup
# A counter adds its registered increment, whose register sits on the register tree near the pipe
# ports, and its own clock gate hangs on an earlier branch of the tree, so the sum starts late and
# must settle early. Each buffer ahead of the gate's clock pin moves the counter's registers later
# by one tree buffer's delay. Their own loop keeps its timing, since launch and capture move
# together, and hold at their inputs is checked after each buffer.
set skew_buffer [lindex [get_lib_cells [lindex $clock_buffers 0]] 0]
set skew_buffers_max 8
foreach gate [$block getInsts] {
  if {![string match {u_counter_crossing.g_counter*.u_icg} [$gate getName]]} {
    continue
  }
  set registers [gated_registers $gate]
  lassign [register_slacks $registers] setup hold
  if {$setup >= $setup_goal} {
    continue
  }
  puts [format "close: %s clocks %d registers, setup %.1f ps, hold %.1f ps" [$gate getName] [llength $registers] $setup $hold]
  set location [$gate getLocation]
  set x [ord::dbu_to_microns [lindex $location 0]]
  set y [ord::dbu_to_microns [lindex $location 1]]
  for {set count 1} {$count <= $skew_buffers_max && $setup < $setup_goal} {incr count} {
    set clock_pin [get_pins [$gate getName]/CLK]
    insert_buffer -buffer_cell $skew_buffer -load_pins $clock_pin -location [list $x $y] \
      -buffer_name close_skew_ -net_name close_skew_net_
    [[$gate findITerm CLK] getNet] setSigType CLOCK
    lassign [register_slacks $registers] setup hold
    puts [format "close: %s after %d buffers, setup %.1f ps, hold %.1f ps" [$gate getName] $count $setup $hold]
  }
}

# Clock each register that starts an output port's path under the goal from its leaf's parent net
# The synchronized reset's register gates every valid and ready output, and its leaf buffer drives
# it over a long wire at the die's south edge, so it is clocked late against the reference pin. A
# tree buffer of its own beside the leaf's buffer, fed from the net that feeds the leaf, clocks it
# one leaf earlier. Its hold is checked after the move, and the hold edits below lift what falls
# under the margin.
set early_buffer [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set early_registers {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $setup_goal] {
  set end [[$path_end path] pin]
  if {![$end is_top_level_port]} {
    continue
  }
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port]} {
    continue
  }
  set inst [[sta::sta_to_db_pin $start] getInst]
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  dict set early_registers [$inst getName] $inst
}
set early_count 0
dict for {name register} $early_registers {
  set leaf_net [[$register findITerm CLK] getNet]
  set leaf_driver [[$leaf_net getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_driver getMaster] getName]]} {
    puts "close: $name is clocked by [$leaf_driver getName], not a tree buffer, and keeps its clock"
    continue
  }
  set parent_net [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $early_buffer close_early_$early_count]
  set net [odb::dbNet_create $block close_early_net_$early_count]
  $net setSigType CLOCK
  lassign [$leaf_driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$register findITerm CLK] disconnect
  [$register findITerm CLK] connect $net
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  incr early_count
  set hold 1e6
  foreach path_end [find_timing_paths -from [get_pins $name/CLK] -path_delay min -scenes {fast slow} -group_path_count 1] {
    set hold [expr {min($hold, [get_property $path_end slack])}]
  }
  set setup 1e6
  foreach path_end [find_timing_paths -from [get_pins $name/CLK] -path_delay max -scenes slow -group_path_count 1] {
    set setup [expr {min($setup, [get_property $path_end slack])}]
  }
  puts [format "close: %s clocked from %s beside %s, worst setup from it %.1f ps, hold %.1f ps" $name \
    [$parent_net getName] [$leaf_driver getName] $setup $hold]
}

# Setup paths under the goal
# Names are taken first: a slack query updates timing and frees the path ends.
proc setup_endpoints {goal} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $goal] {
    lappend names [get_full_name [[$path_end path] pin]]
  }
  return $names
}

# Cells on the worst path to an endpoint, each with its output pin on the path
proc path_cells {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  set path_end [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
  set cells {}
  foreach path_pin [[$path_end path] pins] {
    if {[$path_pin is_top_level_port]} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $path_pin]
    if {[$db_pin isOutputSignal]} {
      lappend cells [list [$db_pin getInst] $path_pin]
    }
  }
  return $cells
}

# Shrink delay cells and swap logic cells to SLVT on each path
# A delay cell that hold put on an input path can shrink once the reference pin moves later. The
# smallest cell that keeps hold at the goal through it at both corners is taken. Registers, clock
# gates and the tree keep their cells.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set shrunk 0
set swapped 0
set setup_names [setup_endpoints $setup_goal]
puts "close: [llength $setup_names] setup endpoints under $setup_goal ps"
foreach name $setup_names {
  foreach entry [path_cells $name] {
    lassign $entry inst output
    set master [[$inst getMaster] getName]
    if {[regexp {^HB([1-4])xp67} $master -> size]} {
      set chosen $master
      for {set smaller [expr {$size - 1}]} {$smaller >= 1} {incr smaller -1} {
        set candidate [lindex $delay_cells [expr {$smaller - 1}]]
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        if {[through_hold $output] < $hold_goal} {
          break
        }
        set chosen $candidate
      }
      $inst swapMaster [[ord::get_db] findMaster $chosen]
      if {$chosen ne $master} {
        incr shrunk
        puts "close: [$inst getName] $master to $chosen on the path to $name"
      }
    } elseif {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour] && ![regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL)} $base]} {
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      set target [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {!$clock_cell && $target ne "NULL"} {
        $inst swapMaster $target
        incr swapped
      }
    }
  }
}
puts "close: $shrunk delay cells shrunk and $swapped cells swapped to SLVT on the setup paths"
slack_figures "after the setup edits, before routing"

# Give each hold endpoint under the margin the smallest delay cell that lifts it to the goal
# As in the hold stage (flow/lib/hold_eco.tcl), with the new reference pin.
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
    puts "close: hold endpoint $name is a port, left as it is"
    continue
  }
  lappend hold_ends $pin
}
unset_dont_use [get_lib_cells $delay_cells]
set hold_chain_max 3
foreach pin $hold_ends {
  set name [get_full_name $pin]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  # Up to three delay cells in a row, each the smallest that reaches the goal or else the largest
  for {set count 1} {$count <= $hold_chain_max} {incr count} {
    insert_buffer -buffer_cell [lindex [get_lib_cells [lindex $delay_cells 0]] 0] -load_pins $pin -location $location \
      -buffer_name close_hold_ -net_name close_hold_net_
    set cell [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    set chosen ""
    foreach master_name $delay_cells {
      $cell swapMaster [[ord::get_db] findMaster $master_name]
      set setup [end_slack $pin max slow]
      if {$setup < $setup_floor} {
        break
      }
      set chosen $master_name
      if {min([end_slack $pin min slow], [end_slack $pin min fast]) >= $hold_goal} {
        break
      }
    }
    if {$chosen eq ""} {
      # Take the delay cell out again and join the pin to its old net
      puts "close: hold endpoint $name has no setup room for another delay cell"
      set old_net [[$cell findITerm A] getNet]
      set new_net [[$cell findITerm Y] getNet]
      set load [sta::sta_to_db_pin $pin]
      $load disconnect
      odb::dbInst_destroy $cell
      $load connect $old_net
      odb::dbNet_destroy $new_net
      break
    }
    $cell swapMaster [[ord::get_db] findMaster $chosen]
    set slow [end_slack $pin min slow]
    set fast [end_slack $pin min fast]
    puts [format "close: %s %s before %s, hold %.1f ps slow and %.1f ps fast, setup %.1f ps before routing" [$cell getName] \
      $chosen $name $slow $fast [end_slack $pin max slow]]
    if {min($slow, $fast) >= $hold_goal} {
      break
    }
  }
}
set_dont_use [get_lib_cells $delay_cells]
slack_figures "after the hold edits, before routing"

# Buffer the partition inputs whose edge nears the views' limit or that a delay cell drives
# The partition's views hold each input to an 80 ps edge (flow/lib/views.tcl). A delay cell that
# drives a partition input directly gave it an edge of up to 203 ps in the hold stage, so a buffer
# beside the pin takes over the pin. This follows the hold edits, whose delay cells have no wires
# yet.
set partition_input_limit 80.0
set slew_share 0.85
set slew_buffer [lindex [get_lib_cells BUFx4_ASAP7_75t_$primary_tag] 0]
set slow_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set driver [[$iterm getNet] getFirstOutput]
    set delay_driven [expr {$driver ne "NULL" && [string match HB* [[[$driver getInst] getMaster] getName]]}]
    if {$slew > $slew_share * $partition_input_limit || $delay_driven} {
      lappend slow_inputs [list $pin $slew]
    }
  }
}
foreach entry $slow_inputs {
  lassign $entry pin slew
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  insert_buffer -buffer_cell $slew_buffer -load_pins $pin -location $location \
    -buffer_name close_slew_ -net_name close_slew_net_
}
puts [format "close: %d partition inputs over %.0f ps or behind a delay cell buffered" [llength $slow_inputs] \
  [expr {$slew_share * $partition_input_limit}]]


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
puts "close: $added cells added, $new new nets and $changed changed nets to route"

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
puts "close: $guided nets with global guides, $guided_before before the edits"
if {[llength $unguided]} {
  error "close: [llength $unguided] nets without wires have no guides: [lrange $unguided 0 9]"
}

# Take the tree's non-default rules off, as the hold stage does
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "close: non-default rule taken off $rules nets"

write_db $build_dir/8_close_edited.odb

# Keep the names of the setup endpoints for the route step's report
set handle [open $build_dir/8_close_setup_endpoints.txt w]
puts $handle [join $setup_names "\n"]
close $handle
