# Port reference pin on extracted wires

# Read the constraints as sign-off reads them
# With no stored reference pin, the constraints count the port delays from the register nearest the
# mean clock arrival at every loaded corner (at_mean_arrival), measured on the extracted wires. The
# pin is written to REFERENCE_OUT for the timing ECO, which stores it in its database.
# Sign-off reads one corner a session and picks a pin at each. The flow keeps one pin, and takes
# the slow corner's, where setup is judged: with both corners loaded, at_mean_arrival picks the pin
# nearest both means, which no sign-off session need use.
source flow/lib/load.tcl
lappend vt_list SLVT
lappend vt_tags SL
set ::clock_tree_built 1
set corner_files [dict create slow [dict get $corner_files slow]]
read_corners
read_db $::env(REFERENCE_DB)
foreach scene [dict keys $corner_files] {
  read_spef -corner $scene $::env(REFERENCE_SPEF)
}
set ::flow_scan_free 1
unset -nocomplain ::port_reference_pin
foreach file $::env(SDC_FILES) {
  read_sdc $file
}

# Take the pin that the constraints chose for clk
set chosen {}
foreach key [array names ::clock_arrival::chosen clk,*] {
  lappend chosen [string range $key 4 end]
}
if {[llength $chosen] != 1} {
  error "reference: expected one reference pin for clk, found [llength $chosen]: $chosen"
}
set pin [lindex $chosen 0]
set handle [open $::env(REFERENCE_OUT) w]
puts $handle $pin
close $handle
foreach scene [dict keys $corner_files] {
  puts [format "reference: mean clock arrival of clk at %s %.1f ps" $scene [mean_clock_arrival clk $scene]]
}
puts "reference: $pin"
