# Detailed route of an edited database

source flow/lib/load.tcl

# Open the edited design
lappend vt_list SLVT
lappend vt_tags SL
set ::clock_tree_built 1
load_stage $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]

# Take up the wires of the nets that an earlier try named
# The pins are those that the router found no access to, and the nets those that its markers named.
set nets {}
foreach name [split [string trim $::env(ECO_ROUTE_PINS)] "\n"] {
  if {$name eq ""} {
    continue
  }
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_route: no instance for pin $name"
  }
  lappend nets [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
}
foreach name [split [string trim $::env(ECO_ROUTE_NETS)] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name"
  }
  lappend nets $net
}
set taken 0
foreach net $nets {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "eco_route: wires of $taken nets taken up"

# Route the nets without wires among the kept wires
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter 30 -verbose 1

# Check antennas on the routed wires
check_antennas -report_file $::env(ECO_ROUTE_ANTENNAS)
global_connect

write_db $::env(ECO_ROUTE_OUT)
