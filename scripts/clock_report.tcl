# Clock tree and utilization report

source flow/lib/setup.tcl
set database $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
if {![file exists $database]} {
  puts "clock_report: FAIL  no database $database"
  exit 1
}
if {$corner ni {SS FF}} {
  puts "clock_report: FAIL  corner $corner is neither SS nor FF"
  exit 1
}

# Find the level from the database
# The level's own settings name its macros' Liberty, so the block is opened first.
puts "clock_report: reading $database at $corner"
read_db $database
set block [ord::get_db_block]
set design [$block getName]
if {![file exists flow/$design/setup.tcl]} {
  puts "clock_report: FAIL  no flow settings for $design"
  exit 1
}
source flow/$design/setup.tcl
lappend vt_list SLVT

# Read one corner
# Silence the kit's known Liberty quirks, as the flow does.
suppress_message STA 1111
suppress_message STA 1212
define_corners $corner
foreach lib [concat [corner_libs $corner] [macro_libs $corner]] {
  if {![file exists $lib]} {
    puts "clock_report: FAIL  no Liberty $lib"
    exit 1
  }
  read_liberty -corner $corner $lib
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Utilization of the core by cells, taps and macros
# Fillers and decaps (CORE SPACER) are left out.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
  puts "clock_report: FAIL  $design has no core area"
  exit 1
}
set used 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "clock_report: %s core %.2f x %.2f um, cells and taps %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $design [um [$core dx]] [um [$core dy]] [expr {$used - $macro_area}] $macro_area $utilization]
if {$design eq "traversal_partition"} {
  set verdict [expr {abs($utilization - 54.0) <= 1.0 ? "within" : "outside"}]
  puts [format "clock_report: %s utilization %.2f%%, %s the target of 54%% within one point" $design $utilization $verdict]
}

# Wire parasitics
# A routed database is extracted. A placed one gets the flow's estimate, with clock wires on M5.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set parasitics "read from $::env(CLOCK_SPEF)"
  read_spef $::env(CLOCK_SPEF)
} elseif {$routed} {
  # Read the extraction back from a SPEF
  # extract_parasitics alone leaves every driver unannotated in this session, so the tree was timed
  # with pin loads only.
  set parasitics "extracted from the routed wires"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_report_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  set parasitics "estimated from placement"
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
puts "clock_report: parasitics $parasitics"

# Check that the wires reach the timer
if {$parasitics ne "estimated from placement"} {
  # Drivers of nets without loads, such as unused SRAM outputs and unread inputs, have no wires to annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> unannotated listing]} {
    puts "clock_report: FAIL  no parasitic annotation report"
    exit 1
  }
  set loaded 0
  foreach name [split [string trim $listing] \n] {
    set name [string trim $name]
    set slash [string last / $name]
    set term [$block findBTerm [string map {\\ {}} $name]]
    if {$term eq "NULL" && $slash > 0} {
      set inst_name [string range $name 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst ne "NULL"} {
        set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      }
    }
    if {$term eq "NULL"} {
      puts "clock_report: FAIL  unannotated driver $name not found in the database"
      exit 1
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr loaded
    }
  }
  if {$loaded > 0} {
    puts "clock_report: FAIL  $loaded drivers with loads but without parasitics"
    exit 1
  }
  puts "clock_report: every driver with loads annotated ($unannotated without loads)"
}

# Read the functional constraints with propagated clocks
set ::clock_tree_built 1
read_sdc flow/$design/func.sdc
set_propagated_clock [all_clocks]

# Refuse ideal clocks
# Before the tree a clock port or a clock gate drives hundreds of registers on one net. After it
# no clock net drives more than a leaf cluster, so one net with more than 64 loads means no tree.
set widest 0
set widest_net ""
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set name [get_full_name $net]
  if {[info exists loads($name)]} {
    continue
  }
  set loads($name) [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  if {$loads($name) > $widest} {
    set widest $loads($name)
    set widest_net $name
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet [get_full_name $source]]
    if {$net ne ""} {
      set count [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      if {$count > $widest} {
        set widest $count
        set widest_net [get_full_name $net]
      }
    }
  }
}
if {$widest == 0 || $widest > 64} {
  puts "clock_report: FAIL  no clock tree in $database: net $widest_net drives $widest clock pins"
  exit 1
}
puts "clock_report: clock tree found, widest clock net $widest_net with $widest loads"

# Registers behind a port's net, through buffers and inverters
# The same trace as the clock tree stage uses to find the port registers.
proc registers_behind {net direction} {
  set found {}
  set facing [expr {$direction eq "input" ? "input" : "output"}]
  set onward [expr {$direction eq "input" ? "output" : "input"}]
  foreach far [get_pins -quiet -of_objects $net -filter "direction == $facing"] {
    set cell [get_cells -of_objects $far]
    set master_name [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF)} $master_name] && [get_property $far lib_pin_name] in {D SI Q QN}} {
      lappend found {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } elseif {[regexp {^(BUF|INV)} $master_name]} {
      set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == $onward"]]
      if {$next ne ""} {
        lappend found {*}[registers_behind $next $direction]
      }
    }
  }
  return $found
}

# Find the port registers
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set is_port_register [dict create]
foreach port [get_ports -filter "direction != internal"] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$name ni $clock_ports && $net ne ""} {
    foreach pin [registers_behind $net [get_property $port direction]] {
      dict set is_port_register [get_full_name $pin] 1
    }
  }
}
puts "clock_report: [dict size $is_port_register] port registers"

# Print the spread of a group of clock pins
proc spread {label pins mean} {
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set total 0.0
  set earliest 1e30
  set latest -1e30
  set farthest 0.0
  set farthest_pin ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "clock_report: FAIL  no clock arrival at [get_full_name $pin]"
      exit 1
    }
    set total [expr {$total + $arrival}]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    if {abs($arrival - $mean) > $farthest} {
      set farthest [expr {abs($arrival - $mean)}]
      set farthest_pin [get_full_name $pin]
    }
  }
  puts [format "clock_report:   %-16s %6d pins, insertion mean %.1f ps, earliest %.1f, latest %.1f, spread %.1f ps, farthest %.1f ps from the mean (%s)" \
    $label $count [expr {$total / $count}] $earliest $latest [expr {$latest - $earliest}] $farthest $farthest_pin]
  return $farthest
}

# Measure each clock
# Arrivals are the late rise arrivals at the clock pins, with the constraints' 5% derate. The mean
# is taken over the clock's flops, and sign-off holds port registers within 5% of the period or
# 30 ps of it, whichever is larger.
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set period [get_property $clock period]
  set flops {}
  set ports {}
  set macro_pins {}
  set gate_pins {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    set master_name [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF)} $master_name]} {
      lappend flops $pin
      if {[dict exists $is_port_register [get_full_name $pin]]} {
        lappend ports $pin
      }
    } elseif {[[[ord::get_db] findMaster $master_name] isBlock]} {
      lappend macro_pins $pin
    }
  }
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" -hierarchical *] {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    if {$clock_name in [get_full_name [get_property $pin clocks]]} {
      lappend gate_pins $pin
    }
  }
  if {![llength $flops]} {
    puts "clock_report: FAIL  no flops on $clock_name"
    exit 1
  }
  set total 0.0
  foreach pin $flops {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $flops]}]
  set allowed [expr {max(0.05 * $period, 30.0)}]
  puts [format "clock_report: %s %s at %s, period %.2f ps, mean flop insertion %.1f ps" $design $clock_name $corner $period $mean]
  spread "all flops" $flops $mean
  if {[llength $ports]} {
    set farthest [spread "port registers" $ports $mean]
    set verdict [expr {$farthest <= $allowed ? "within" : "beyond"}]
    puts [format "clock_report:   port registers %s %.1f ps of the mean (5%% of the period or 30 ps)" $verdict $allowed]
  } else {
    puts "clock_report:   no port registers on $clock_name"
  }
  spread "clock gates" $gate_pins $mean
  spread "macro clock pins" $macro_pins $mean
}

puts "clock_report: done $design at $corner, parasitics $parasitics"
