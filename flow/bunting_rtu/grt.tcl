# Top global routing stage

source flow/lib/load.tcl

# Open the clocked design
lappend vt_list SLVT
lappend vt_tags SL
set ::clock_tree_built 1
# The stage runs in two sessions (see the clock buffers below): the first opens the tree stage's
# database, the second the first's.
set grt_pass [expr {[info exists ::env(GRT_PASS)] ? $::env(GRT_PASS) : "clock"}]
if {$grt_pass eq "clock"} {
  load_stage $build_dir/7_cts.odb
} else {
  load_stage $build_dir/8_grt_clock.odb
}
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

# Design-rule repair
# T15's extracted wires broke the slew limit at 184 pins (run T16): the stage repaired the design rules
# once, before its setup repair, which then took out buffers (21 and 43 in its two rounds), and long
# spine wires kept one buffer every 150 to 170 um, whose far ends saw 400 to 510 ps at SS on M3. The
# extraction read a 540 um M7 wire's capacitance 30% above the estimate. So each repair of the design
# rules keeps a quarter of every limit in hand and buffers wires over 120 um, setup repair removes
# no buffer, and the design rules are repaired again after each setup repair.
# The resizer legalized the whole design after each buffer that it inserted on global-route
# estimates (a minute each, with over a thousand pins to mend), so this repair runs on placement
# estimates: before the global route in the first session, and inside each repair round's
# incremental global route, which routes the nets that it changes.
set drv_margin 25
set drv_wire_length 120
proc repair_rules {} {
  global drv_margin drv_wire_length
  estimate_parasitics -placement
  repair_design -max_wire_length $drv_wire_length -slew_margin $drv_margin -cap_margin $drv_margin
}

# Count the pins over a share of their slew and capacitance limits on the current estimates
# The cells' limit is 320 ps; a partition's inputs carry their view's 80 ps, which is read as it is.
proc electrical_summary {label share} {
  set limit [expr {320.0 * $share}]
  set_max_transition $limit [current_design]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set_max_transition 320 [current_design]
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr count
    }
  }
  puts [format "route: %s, %d pins over %.0f%% of their slew or capacitance limit" $label $count [expr {$share * 100}]]
}

if {$grt_pass eq "clock"} {
  estimate_parasitics -placement
  electrical_summary "placement estimates" 0.75
  repair_rules
  electrical_summary "design rules repaired on placement estimates" 0.75
  detailed_placement
}

# Global route
# The router stops with an error if any overflow remains.
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/8_congestion.rpt -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
slack_summary "global route"

# Register clock pins whose edge passes 70 ps at SS on the estimates
# Sign-off holds register clock pins to 60 ps at TT, and T15 had seven over it, ray_valid[3] at 242 ps
# on a long M3 branch of a level-2 tree net; the flow's extraction read 35 pins over 60 ps at SS.
# On T15's tree the estimates here read 320 pins over 50 ps at SS, whole leaf nets among them, and
# 31 pins on 8 nets over 70 ps. The stage takes 70 ps at SS for sign-off's 60 ps at TT, a ratio
# assumed here that the routed top's sign-off run is to confirm.
# Each such net's slow sinks get a clock buffer of the tree's size halfway between the driver and their
# centre, so that the branch's wire is split in two, each with a quarter of its RC; the sinks gain the
# buffer's delay, and timing repair follows with that latency.
proc slow_clock_sinks {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_max_transition 320 [current_design]
  set sinks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)/(CLK)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name term slew]} {
      set pin [get_pins -quiet $inst_name/$term]
      if {$pin eq ""} {
        error "route: the slew report names $inst_name/$term, which is no pin"
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if {![regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[[$db_pin getInst] getMaster] getName]]} {
        continue
      }
      dict lappend sinks [[$db_pin getNet] getName] $inst_name/$term
      puts "route: register clock pin $inst_name/$term at $slew ps on [[$db_pin getNet] getName]"
    }
  }
  return $sinks
}
proc clock_buffer_place {net_name sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[[sta::sta_to_db_pin [get_pins $sink]] getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set driver [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] 0]
  lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] driver_x driver_y
  return [list [expr {($x / [llength $sinks] + $driver_x) / 2}] [expr {($y / [llength $sinks] + $driver_y) / 2}]]
}
# The clock buffers are inserted in a session of their own, which then starts the second session.
# insert_buffer legalizes each buffer at once, which stopped this OpenROAD in the detailed placer
# (signal 8) while the placer had not yet run in the session; once the placer has run, the resizer
# legalized the whole design after each buffer of its repairs on global-route estimates (a minute
# each), and buffers made in the database by hand left the parasitics estimator inconsistent (EST-0104
# in the next repair). So the first session, whose placer has run after its design-rule repair,
# inserts the buffers and writes its database, and the second opens that database, routes it globally
# again and repairs it.
if {$grt_pass eq "clock"} {
  set clock_sinks [slow_clock_sinks 70]
  set index 0
  dict for {net_name sinks} $clock_sinks {
    lassign [clock_buffer_place $net_name $sinks] x y
    insert_buffer -buffer_cell [lindex [get_lib_cells BUFx12_ASAP7_75t_$primary_tag] 0] -net [get_nets $net_name] \
      -load_pins [get_pins $sinks] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name grt_clock_$index -net_name grt_clock_${index}_net
    incr index
  }
  puts "route: $index clock buffers for [llength [concat {*}[dict values $clock_sinks]]] clock pins"
  write_db $build_dir/8_grt_clock.odb
  set ::env(GRT_PASS) repair
  exec openroad -exit -no_init -threads $thread_count flow/$design/grt.tcl >@ stdout 2>@ stderr
  # The script runs at the top level, where return is an error, so the session ends here
  exit 0
}

# A buffer at each data input that meets logic without one
# Sign-off wants a buffer or pad between every port and the logic; a delay cell of hold repair counts
# as one. T15's setup repair had taken out the buffer of transform_rsp_valid. An output in that state
# stops the stage.
proc buffer_bare_inputs {} {
  global driver_cell
  set block [ord::get_db_block]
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
      error "route: output port [$bterm getName] meets logic without a buffer of its own"
    }
    set sta_net [get_nets [$net getName]]
    set loads [get_pins -of_objects $sta_net -filter "direction == input"]
    set box [$bterm getBBox]
    insert_buffer -buffer_cell [lindex [get_lib_cells $driver_cell] 0] -net $sta_net -load_pins $loads \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name grt_port_[$bterm getName] -net_name grt_port_[$bterm getName]_net
    puts "route: input buffer at [$bterm getName] before [llength $loads] loads"
    incr index
  }
  return $index
}

electrical_summary "global route" 0.75

# Repair on the global routes, in two rounds
# Both repairs keep the tree stage's hold margin and a setup margin of 20 ps, since T15's extraction
# read setup 129.8 ps worse than its last round here, and its flavour ECO left -43.1 ps (run T15).
# Without the setup margin in hold repair, hold buffers went onto the port trunks that an input's gate
# enable shares with its registers, and the crossbar's pipe 0 output head gate went from 46.7 to -27.2
# ps (T07). One round met setup on the estimates of the nets that it changed, and read -30.0 ps once
# they were routed and its cells legalized (T08), so a second, much smaller round follows on the new
# routes. Hold repair takes the delay cells that the tree stage frees for it.
set route_setup_margin 20
set hold_delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
foreach round {1 2} {
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_buffer_removal
  # insert_buffer needs the placer to have run in the session (see the clock buffers above)
  if {$round == 2} {
    buffer_bare_inputs
  }
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $clock_hold_margin -setup_margin $route_setup_margin
  set_dont_use $hold_delay_cells
  global_route -start_incremental
  repair_rules
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/8_congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  slack_summary "after repair round $round"
  electrical_summary "after repair round $round" 1.0
  electrical_summary "after repair round $round" 0.75
}
if {[buffer_bare_inputs]} {
  error "route: inputs without a buffer after the last repair round"
}
if {[dict size [slow_clock_sinks 70]]} {
  puts "route: register clock pins over 70 ps at SS remain after the repair rounds"
}
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
set handle [open $build_dir/reports/8_grt_electrical.txt w]
puts $handle $text
close $handle

# Check antennas on the global routes
# The kit's technology LEF has no antenna rules, so this finds nothing unless that changes.
check_antennas -report_file $build_dir/reports/8_antennas_global.txt
write_db $build_dir/8_grt.odb

