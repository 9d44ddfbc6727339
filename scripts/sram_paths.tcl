# SRAM read and write path slack

source flow/lib/load.tcl
set database $::env(SRAM_DB)
puts "sram_paths: reading $database"
lappend vt_list SLVT
lappend vt_tags SL
set ::clock_tree_built 1
load_stage $database
set_propagated_clock [all_clocks]
if {[info exists ::env(SRAM_SPEF)] && $::env(SRAM_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SRAM_SPEF)
  }
  puts "sram_paths: parasitics from $::env(SRAM_SPEF)"
} else {
  estimate_parasitics -placement
  puts "sram_paths: parasitics estimated from placement"
}

# Report the worst path through each macro's read data and into its inputs
set failures 0
foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $inst]
  foreach {what from to} [list read [get_pins $name/rd_out*] {} write {} [get_pins "$name/wd_in* $name/addr_in* $name/we_in $name/ce_in"]] {
    foreach {corner check} {slow max fast min slow min} {
      if {$what eq "read"} {
        set paths [find_timing_paths -from $from -path_delay $check -corner $corner -group_path_count 1]
      } else {
        set paths [find_timing_paths -to $to -path_delay $check -corner $corner -group_path_count 1]
      }
      if {![llength $paths]} {
        puts "sram_paths: FAIL no $what path of $name at $corner"
        incr failures
        continue
      }
      set path [lindex $paths 0]
      set slack [expr {[get_property $path slack]}]
      set kind [expr {$check eq "max" ? "setup" : "hold"}]
      puts [format "sram_paths: %-5s %-5s %-5s %8.1f ps  %s  %s -> %s" $what $kind $corner $slack $name \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
if {$failures} {
  exit 1
}
