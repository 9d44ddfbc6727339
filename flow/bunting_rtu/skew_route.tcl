# Detailed route and measurement of the top's port register clock ECO

# The clock ECO (flow/bunting_rtu/skew.tcl) writes its edited database with guides for the nets
# that it changed. This step routes them among the kept wires, each try in a session of its own, as
# the timing ECO's route step (flow/bunting_rtu/close_route.tcl) does, then stores the port
# reference pin that sign-off's slow corner chooses on the new wires.
source flow/lib/load.tcl
lappend vt_list SLVT
lappend vt_tags SL
set ::clock_tree_built 1

# Read the signal nets that the router's markers name
# The supply nets are the grid's, which the router keeps.
proc marked_nets {file} {
  set handle [open $file]
  set markers 0
  set nets {}
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[string match "srcs:*" $line]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS}} {
          dict set nets $name 1
        }
      }
    }
  }
  close $handle
  return [list $markers [dict keys $nets]]
}

# Route in detail among the kept wires
# The router can stop at a pin of an untouched net that it finds no access to (DRT-1231), or end with
# markers that it can't clear against kept wires. The next try also takes up the wires of the nets of
# the pins that it names, or of the nets that the markers name.
set drc_report $build_dir/reports/8_skew_drc.rpt
set unreached {}
set marked {}
for {set attempt 1} {1} {incr attempt} {
  puts "skew: detailed route, try $attempt, [dict size $unreached] pins without access and [dict size $marked] marked nets taken up"
  set ::env(ECO_ROUTE_DB) $build_dir/8_skew_edited.odb
  set ::env(ECO_ROUTE_PINS) [join [dict keys $unreached] "\n"]
  set ::env(ECO_ROUTE_NETS) [join [dict keys $marked] "\n"]
  set ::env(ECO_ROUTE_DRC) $drc_report
  set ::env(ECO_ROUTE_ANTENNAS) $build_dir/reports/8_skew_antennas.txt
  set ::env(ECO_ROUTE_OUT) $build_dir/8_skew.odb
  file delete -force $drc_report $build_dir/8_skew.odb
  set found 0
  if {[catch {exec openroad -exit -no_init -threads $thread_count flow/lib/eco_route.tcl >@ stdout 2>@ stderr}]} {
    set handle [open $::env(SKEW_ROUTE_LOG)]
    set text [read $handle]
    close $handle
    foreach {-> name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {![dict exists $unreached $name]} {
        dict set unreached $name 1
        puts "skew: pin $name without access"
        incr found
      }
    }
  } else {
    lassign [marked_nets $drc_report] markers nets
    puts "skew: $markers routing markers after try $attempt, on [llength $nets] signal nets"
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
    file delete -force $build_dir/8_skew.odb
    error "skew: detailed route did not end clean, see $::env(SKEW_ROUTE_LOG)"
  }
}

# Measure the routed ECO on its extracted wires
set ::env(EXTRACT_DB) $build_dir/8_skew.odb
set ::env(EXTRACT_SPEF) $build_dir/8_skew.spef
exec openroad -exit -no_init -threads $thread_count flow/lib/extract.tcl >@ stdout 2>@ stderr
set ::env(REFERENCE_DB) $build_dir/8_skew.odb
set ::env(REFERENCE_SPEF) $build_dir/8_skew.spef
set ::env(REFERENCE_OUT) $build_dir/8_skew_reference.txt
exec openroad -exit -no_init -threads $thread_count flow/$design/reference.tcl >@ stdout 2>@ stderr
set handle [open $::env(REFERENCE_OUT)]
set reference_pin [string trim [read $handle]]
close $handle
load_stage $build_dir/8_skew.odb
set property [odb::dbStringProperty_find [ord::get_db_block] port_reference_pin]
puts "skew: port reference pin [$property getValue] replaced by $reference_pin"
$property setValue $reference_pin
write_db $build_dir/8_skew.odb
foreach scene [dict keys $corner_files] {
  read_spef -corner $scene $build_dir/8_skew.spef
}
read_flow_constraints
set_propagated_clock [all_clocks]
sta::delays_invalid
puts [format "skew: after the ECO, setup slow WNS %.1f ps, hold fast WNS %.1f ps, hold slow WNS %.1f ps" \
  [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] \
  [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}] \
  [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e12}]]
set handle [open $build_dir/8_skew_setup_endpoints.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle
foreach name [lrange $names 0 19] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  set path_end [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
  puts [format "skew: setup endpoint %s at %.1f ps" $name [get_property $path_end slack]]
}

# Reports
set report_stage 8_skew
source flow/lib/report.tcl
