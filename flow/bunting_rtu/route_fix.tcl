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

source flow/$design/route_nets.tcl

lassign [marked_nets $build_dir/reports/8_route_router_drc.rpt] markers nets
puts "route_fix: $markers violations in the routed design, on [dict size $nets] signal nets"
if {$markers == 0} {
  puts "route_fix: nothing to mend"
  file copy -force $build_dir/reports/8_route_router_drc.rpt $build_dir/reports/8_route_drc.rpt
  file copy -force $build_dir/8_route_router.odb $build_dir/8_route.odb
  # The copy keeps the router's date, which make would take for an old output: date it now
  file mtime $build_dir/8_route.odb [clock seconds]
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
