# Top route repair
# Routes again every signal net that a marker of the router's report (reports/8_route_router_drc.rpt)
# names, on the router's database, and writes the routed database and its report
# (reports/8_route_drc.rpt), which the later stages read.

source flow/lib/load.tcl

# Open the routed design
lappend vt_list SLVT
lappend vt_tags SL
set ::clock_tree_built 1
load_stage $build_dir/8_route_router.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Collect the nets that the router's markers name
# Power nets keep their straps, and a marker between a net and the keep-out's obstruction names
# only the net.
proc marked_nets {file} {
  global block
  if {![file exists $file]} {
    error "route_fix: no routing report $file"
  }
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
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          error "route_fix: net $name of the report is not in the database"
        }
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  close $handle
  return [list $markers $nets]
}

lassign [marked_nets $build_dir/reports/8_route_router_drc.rpt] markers nets
puts "route_fix: $markers violations in the routed design, on [dict size $nets] signal nets"
if {$markers == 0} {
  puts "route_fix: nothing to mend"
  file copy -force $build_dir/reports/8_route_router_drc.rpt $build_dir/reports/8_route_drc.rpt
  file copy -force $build_dir/8_route_router.odb $build_dir/8_route.odb
  # The script runs at the top level, where return is an error, so the session ends here
  exit 0
}

# Take up the marked nets and route them again
# The router keeps the other nets' wires and its global route guides, so only these nets move.
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Take up the nets of pins that the router finds no access to
# A detailed route on a routed database can stop at pins that it finds no access to (DRT-1231), on
# nets that it was not asked to touch. On a copy of a routed partition it stopped at one flop's
# scan enable pin, and with that net taken up, at the same pin of another flop of the same cell.
# So the nets of every pin of the same cell and terminal as a named pin are taken up, and the
# route runs again. The pins are read from this stage's own log.
proc take_up_unreached {log} {
  global block
  set handle [open $log]
  set text [read $handle]
  close $handle
  set classes {}
  foreach {-> name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "route_fix: no instance for pin $name"
    }
    set term [string range $name [expr {$slash + 1}] end]
    if {[$inst findITerm $term] eq "NULL"} {
      error "route_fix: no pin $term on [$inst getName]"
    }
    dict set classes "[[$inst getMaster] getName]/$term" 1
  }
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![dict exists $classes "$master/[[$iterm getMTerm] getName]"]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  puts "route_fix: pins without access on [join [dict keys $classes] {, }]"
  return $count
}

for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build_dir/reports/8_route_drc.rpt -verbose 1} message]} {
    break
  }
  if {$attempt == 4 || ![string match *DRT-1231* $message]} {
    error "route_fix: detailed route stopped: $message"
  }
  set count [take_up_unreached $::env(ROUTE_FIX_LOG)]
  if {$count == 0} {
    error "route_fix: detailed route stopped at pins without access, and none of their nets has a wire to take up"
  }
  puts "route_fix: $count nets of pins without access taken up, route again"
}
lassign [marked_nets $build_dir/reports/8_route_drc.rpt] after -
puts "route_fix: $after violations after routing the [dict size $nets] nets again"

# Check antennas on the routed wires
check_antennas -report_file $build_dir/reports/8_antennas.txt
global_connect

write_db $build_dir/8_route.odb
