# Routed hold ECO

source flow/lib/load.tcl

# Open the flavour ECO's database
lappend vt_list SLVT
lappend vt_tags SL
set ::clock_tree_built 1
load_stage $build_dir/8_eco.odb
source flow/$design/clock.tcl
source flow/lib/route_nets.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract the routed wires in a session of their own
# extract_parasitics drops the router's patches from the database in memory.
set ::env(EXTRACT_DB) $build_dir/8_eco.odb
set ::env(EXTRACT_SPEF) $build_dir/8_hold.spef
exec openroad -exit -no_init -threads $thread_count flow/lib/extract.tcl >@ stdout 2>@ stderr
foreach scene [dict keys $corner_files] {
  read_spef -corner $scene $build_dir/8_hold.spef
}
read_flow_constraints
set_propagated_clock [all_clocks]

# Print setup and hold at both corners
proc hold_slack {label} {
  sta::delays_invalid
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set figures [list [expr {[sta::worst_slack_scene $slow max] * 1e12}] [expr {[sta::worst_slack_scene $fast min] * 1e12}] \
    [expr {[sta::worst_slack_scene $slow min] * 1e12}]]
  puts [format "hold: %s, setup slow WNS %.1f ps, hold fast WNS %.1f ps, hold slow WNS %.1f ps" $label {*}$figures]
  return $figures
}
lassign [hold_slack "extracted"] setup_before fast_before slow_before

# Find the hold endpoints under the flavour ECO's margin at either corner
set hold_target 4.0
set hold_names {}
foreach corner {fast slow} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_target] {
    dict set hold_names [get_full_name [[$path_end path] pin]] 1
  }
}
if {![dict size $hold_names]} {
  puts "hold: nothing to mend"
  write_db $build_dir/8_hold.odb
  return
}

# Keep every endpoint's extracted slack for the margin below
set hold_ends {}
set open_nets {}
foreach name [dict keys $hold_names] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "hold: endpoint $name is not a pin"
  }
  lappend hold_ends $name [get_property $pin slack_min]
  dict set open_nets [get_full_name [get_nets -of_objects $pin]] 1
  puts [format "hold: endpoint %s at %.1f ps" $name [get_property $pin slack_min]]
}

# Nets and cells before the edit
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
      lappend pins "[$inst getName]/[[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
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

# Repair hold on the endpoints' own nets, on placement estimates
# An edit that insert_buffer makes in this session stops in the global router (GRT-0703), so the
# resizer's hold repair does it with every other net held. Its margin is raised by the most that an
# estimate reads any of these endpoints above its extracted slack.
set held 0
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]]} {
    $net setDoNotTouch 1
    incr held
  }
}
estimate_parasitics -placement
set offset 0.0
foreach {name extracted} $hold_ends {
  set offset [expr {max($offset, [get_property [get_pins $name] slack_min] - $extracted)}]
}
set hold_margin [expr {$hold_target + 2.0 + $offset}]
puts [format "hold: %d nets open to repair, %d held, margin %.1f ps on estimates" [dict size $open_nets] $held $hold_margin]
set hold_delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $clock_setup_margin
set_dont_use $hold_delay_cells
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Legalize the new cells only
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
puts "hold: $added cells added, $new new nets and $changed changed nets to route"

# Route the nets without wires globally, then in detail
# The detailed route keeps every other net's wires. Where it finds a pin without access (DRT-1231),
# the nets of every pin of that cell and terminal are taken up and the route runs again.
global_route -congestion_iterations 5 -allow_congestion -verbose
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build_dir/reports/8_hold_drc.rpt -droute_end_iter 30 -verbose 1} message]} {
    break
  }
  if {$attempt == 4 || ![string match *DRT-1231* $message]} {
    error "hold: detailed route stopped: $message"
  }
  set count [take_up_unreached $::env(HOLD_LOG)]
  if {$count == 0} {
    error "hold: detailed route stopped at pins without access, and none of their nets has a wire to take up"
  }
  puts "hold: $count nets of pins without access taken up, route again"
}
lassign [marked_nets $build_dir/reports/8_hold_drc.rpt] markers -
puts "hold: $markers routing violations after the detailed route"
if {$markers > 0} {
  error "hold: $markers routing violations left"
}

check_antennas -report_file $build_dir/reports/8_hold_antennas.txt
global_connect
write_db $build_dir/8_hold.odb
