# Top wire ECO on the routed database
# On its extracted wires the routed top of run T15 broke the slew limit at 184 pins (a partition's
# scan input saw a 1,007 ps edge on 540 um of unbuffered wire, against its view's limit of 80 ps), and
# missed setup by up to 43 ps on long spine wires. Repair on the global routes had met both, but its
# setup repair removes buffers, and its estimates read the long wires lighter than the extraction.
# This stage mends those nets on the routed database: it picks them on extracted wires, buffers only
# them, legalizes only the new cells, takes up the wires of the nets whose pins changed, routes those
# nets globally and in detail, and keeps every other wire. The flavour ECO then runs on its result.

source flow/lib/load.tcl

# Open the routed design
lappend vt_list SLVT
lappend vt_tags SL
set ::clock_tree_built 1
load_stage $build_dir/8_route.odb
source flow/$design/clock.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract the routed wires in a session of their own
# extract_parasitics drops the router's patches from the database in memory. A parasitics file that
# was extracted from a database of the same content is used again.
set routed_sum [lindex [exec sha256sum $build_dir/8_route.odb] 0]
set spef_sum_file $build_dir/8_wire_routed.spef.sha256
if {![file exists $spef_sum_file] || [string trim [read [set handle [open $spef_sum_file]]][close $handle]] ne $routed_sum} {
  file delete -force $spef_sum_file
  set ::env(EXTRACT_DB) $build_dir/8_route.odb
  set ::env(EXTRACT_SPEF) $build_dir/8_wire_routed.spef
  exec openroad -exit -no_init -threads $thread_count flow/lib/extract.tcl >@ stdout 2>@ stderr
  set handle [open $spef_sum_file w]
  puts $handle $routed_sum
  close $handle
} else {
  puts "wire: parasitics of $build_dir/8_route.odb as extracted before"
}
foreach scene [dict keys $corner_files] {
  read_spef -corner $scene $build_dir/8_wire_routed.spef
}
read_flow_constraints
set_propagated_clock [all_clocks]

proc slack_figures {label} {
  sta::delays_invalid
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "wire: %s, setup slow WNS %.1f ps TNS %.1f ps, hold fast WNS %.1f ps" $label \
    [expr {[sta::worst_slack_scene $slow max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}] \
    [expr {[sta::worst_slack_scene $fast min] * 1e12}]]
}
slack_figures "extracted"

# Nets to mend
# Nets are named as the database names them. open_net adds the net of an STA pin.
set open_nets {}
proc open_net {pin why} {
  global open_nets
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || $db_net eq "" || [$db_net getSigType] in {POWER GROUND CLOCK} || [$db_net isSpecial]} {
    return 0
  }
  if {[dict exists $open_nets [$db_net getName]]} {
    return 0
  }
  dict set open_nets [$db_net getName] $why
  return 1
}

# Every pin whose edge passes 85% of its limit, or whose driver's load passes it
# The cells' limit is 320 ps; the partitions' inputs carry their views' 80 ps, which is taken as it is.
set_max_transition 272 [current_design]
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
set count 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "wire: the slew report names $name, which is neither a pin nor a port"
    }
    incr count [open_net $pin slew]
  }
}
puts "wire: $count nets with an edge or load over 85% of its limit"

# Register clock pins whose edge passes 60 ps at SS
# Sign-off holds the registers' clock edges to 60 ps at TT; SS reads about a tenth more. These sinks
# get a clock buffer of their own beside their driver below. The limit is set on the whole design
# for the report, which is then read for clock pins of registers only.
set_max_transition 60 [current_design]
with_output_to_variable text {report_check_types -max_slew -violators}
set_max_transition 272 [current_design]
set clock_sinks {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)/(CLK)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name term slew]} {
    set pin [get_pins -quiet $inst_name/$term]
    if {$pin eq ""} {
      error "wire: the slew report names $inst_name/$term, which is no pin"
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {![regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[[$db_pin getInst] getMaster] getName]]} {
      continue
    }
    set net [$db_pin getNet]
    dict lappend clock_sinks [$net getName] $inst_name/$term
    puts "wire: register clock pin $inst_name/$term at $slew ps on [$net getName]"
  }
}

# Setup paths under 15 ps whose wire to a load pin takes over 20 ps
with_output_to_variable text {report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -slack_max 15 \
  -fields {input_pin} -format full -digits 1}
set ends 0
set count 0
foreach line [split $text "\n"] {
  if {[string match "Startpoint:*" $line]} {
    incr ends
  }
  if {[regexp {^\s+([-0-9.]+)\s+[-0-9.]+ [v^] (\S+/\S+) \((\S+)\)} $line -> delay name cell]} {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin direction] eq "input" && $delay > 20.0} {
      incr count [open_net $pin setup]
    }
  }
}
puts "wire: $count more nets with over 20 ps of wire on $ends setup paths under 15 ps"

# Global routing resources as the global route stage set them
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Cells and pins of every signal net, to find the nets that the edits change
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

# Hold endpoints under 6 ps at FF on the extracted wires
# Their nets are opened to hold repair. An edit that insert_buffer makes in this session stops in the
# global router (GRT-0703), so the resizer's own hold repair does it, on placement estimates. Its
# margin is raised by the most that an estimate reads any of these endpoints above its extracted
# slack, so that each is lifted over 6 ps as extracted.
set hold_target 6.0
# The endpoints' names are taken first: a slack query updates timing, which frees the path ends.
set hold_names {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 -slack_max $hold_target] {
  lappend hold_names [get_full_name [[$path_end path] pin]]
}
set hold_ends {}
foreach name $hold_names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  lappend hold_ends $name [get_property $pin slack_min]
  open_net $pin hold
}
puts "wire: [expr {[llength $hold_ends] / 2}] hold endpoints under $hold_target ps"

# Buffer the open nets on placement estimates
# Every other net is held. Their estimates use the platform's mean wire resistance, above that of the
# M5 to M7 wires that the long spine nets take, so the repair errs on the safe side. The resizer's
# own figure for the longest useful wire is 151 um.
estimate_parasitics -placement

# A clock buffer beside the driver of each clock net with slow sinks, driving those sinks
# It is the tree's leaf buffer, and adds about 25 ps to those sinks.
set index 0
dict for {net_name sinks} $clock_sinks {
  set driver [lindex [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"] 0]
  if {$driver eq ""} {
    error "wire: clock net $net_name has no driving pin"
  }
  lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
  insert_buffer -buffer_cell [lindex [get_lib_cells BUFx12_ASAP7_75t_$primary_tag] 0] -net [get_nets $net_name] \
    -load_pins [get_pins $sinks] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name wire_clock_$index -net_name wire_clock_${index}_net
  incr index
}
puts "wire: $index clock buffers for [llength [concat {*}[dict values $clock_sinks]]] clock pins"

# A buffer at each data input that meets logic without one
# Sign-off wants a buffer or pad between every port and the logic; a delay cell of hold repair counts
# as one. Setup repair at global route had taken the buffer of transform_rsp_valid out. An output in that state is listed and left.
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {[$bterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] != 1} {
    set bare 1
  }
  if {!$bare} {
    continue
  }
  if {[$bterm getIoType] ne "INPUT"} {
    puts "wire: output port [$bterm getName] meets logic without a buffer of its own, left as it is"
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    error "wire: no timing net for [$net getName]"
  }
  set loads [get_pins -of_objects $sta_net -filter "direction == input"]
  set box [$bterm getBBox]
  set x [$box xMin]
  set y [$box yMin]
  insert_buffer -buffer_cell [lindex [get_lib_cells $driver_cell] 0] -net $sta_net -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name wire_port_$index -net_name wire_port_${index}_net
  puts "wire: buffer wire_port_$index at input [$bterm getName] before [llength $loads] loads"
  incr index
}

set held 0
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]]} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "wire: [dict size $open_nets] nets open to repair, $held held"
repair_design -max_wire_length 150 -slew_margin 20 -cap_margin 20

# Hold repair on the opened nets, with the delay cells freed as in the global route stage
# The margin takes the offset between estimate and extraction at the ninetieth percentile of the
# endpoints; endpoints whose estimate reads higher still are listed, and the flavour ECO takes them on.
set offsets {}
foreach {name extracted} $hold_ends {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  lappend offsets [list $name [expr {[get_property $pin slack_min] - $extracted}]]
}
set offsets [lsort -real -index 1 $offsets]
set offset 0.0
if {[llength $offsets]} {
  set offset [expr {max(0.0, [lindex $offsets [expr {int(0.9 * ([llength $offsets] - 1))}] 1])}]
}
foreach item $offsets {
  if {[lindex $item 1] > $offset} {
    puts [format "wire: hold endpoint read %.1f ps higher on estimates than extracted: %s" [lindex $item 1] [lindex $item 0]]
  }
}
set hold_margin [expr {$hold_target + $offset}]
puts [format "wire: hold repair with a margin of %.1f ps on estimates" $hold_margin]
set hold_delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $clock_setup_margin
set_dont_use $hold_delay_cells
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Legalize the new and resized cells only
# Every old cell of its old size is locked, so that only the new and the resized cells move, and
# none of the kept wires loses a pin.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name] && [dict get $old_insts $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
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
puts "wire: $added cells added, $new new nets and $changed changed nets to route"

# Route the new and changed nets globally, then in detail
# The session's global router holds no routes of the nets that keep their wires, and its incremental
# end maze-routed the changed nets for over 30 minutes without an end. A plain global route takes
# every net without wires, which are the new and changed nets, in about two minutes; it sees the
# kept nets' wires only as the detailed router does, not as demand.
# On T15's database its overflow lay in gcells of no capacity along the keep-out's east and west
# edges, which extra iterations did not clear (12 took 15 minutes). The detailed router routes
# around the keep-out itself, so the global route stops after five extra iterations and leaves
# what remains.
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $build_dir/reports/8_wire_congestion.rpt -verbose

# The edited database before the detailed route, for a look at where the router finds no pin access
write_db $build_dir/8_wire_edited.odb

# The detailed route keeps every other net's wires. Where it finds a pin without access (DRT-1231),
# the nets of every pin of that cell and terminal are taken up too, as the route repair step does.
source flow/$design/route_nets.tcl
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build_dir/reports/8_wire_drc.rpt -droute_end_iter 30 -verbose 1} message]} {
    break
  }
  if {$attempt == 4 || ![string match *DRT-1231* $message]} {
    error "wire: detailed route stopped: $message"
  }
  set count [take_up_unreached $::env(WIRE_LOG)]
  if {$count == 0} {
    error "wire: detailed route stopped at pins without access, and none of their nets has a wire to take up"
  }
  puts "wire: $count nets of pins without access taken up, route again"
}
lassign [marked_nets $build_dir/reports/8_wire_drc.rpt] markers -
puts "wire: $markers routing violations after the detailed route"

check_antennas -report_file $build_dir/reports/8_wire_antennas.txt
global_connect
write_db $build_dir/8_wire.odb
