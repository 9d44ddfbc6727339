# Top clock tree stage

source flow/lib/load.tcl

# Offer SLVT to repair, as placement did
lappend vt_list SLVT
lappend vt_tags SL

# Open the placed design
set ::clock_tree_built 0
load_stage $build_dir/6_place.odb
source flow/$design/clock.tcl
set block [ord::get_db_block]
set db [ord::get_db]

puts [format "cts: partition insertion delay %.1f ps at the slow corner, from its model" $partition_insertion]

# Take the partitions off the clock
# They get branches of their own from the root once the register tree is built.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "traversal_partition"} {
    set iterm [$inst findITerm clk]
    lappend partition_pins $iterm
    $iterm disconnect
  }
}
set clock_net [[$block findBTerm $clock_port] getNet]

# Size the clock gates by the registers below them
set resized 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match ICG* $master_name]} {
    continue
  }
  set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  if {$sinks >= $clock_gate_threshold} {
    $inst swapMaster [$db findMaster [regsub {^ICGx[0-9]+} $master_name $clock_gate_large]]
    incr resized
  }
}
puts "cts: $resized clock gates with $clock_gate_threshold or more sinks resized to $clock_gate_large"

# Build the register tree
# The builder keeps its buffers off placement blockages by rerouting the tree around them. The
# blockage over the keep-out's rows meets the partitions on both sides, so it leaves no way north,
# and the tree's average wire to a sink grew from 218 to 560 um. The builder therefore ignores
# blockages, and legalization moves the few buffers that land in those rows.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -no_obstruction_aware
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
puts [format "cts: register tree mean arrival %.1f ps at the slow corner as built" $register_mean]

# Registers behind a port, through buffers and inverters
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

# Find the port registers of clk
set port_registers {}
foreach port [get_ports -filter "direction != internal"] {
  set name [get_full_name $port]
  set net [get_nets -quiet [string map {[ \[ ] \]} $name]]
  if {$name ni {clk apb_pclk} && ![string match apb_* $name] && ![string match scan_* $name] && $net ne ""} {
    lappend port_registers {*}[registers_behind $net [get_property $port direction]]
  }
}

# Registers and gates below a clock net, through tree buffers and clock gates
proc clock_sinks_below {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} {
      set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {$next ne ""} {
        lappend found {*}[clock_sinks_below $next]
      }
    } else {
      lappend found $pin
    }
  }
  return $found
}

# Mean slow arrival at a list of clock pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max([llength $pins], 1)}]
}

# Trim the balancing chains to the port registers
# The tree builder delays every early branch to its latest register, which left the top's mean
# arrival near 530 ps at the slow corner. Each chain whose registers sit later than the port registers' mean by
# half a buffer or more loses the nearest whole number of buffers, once.
set port_mean [mean_arrival $port_registers]
set dropped_buffers {}
foreach cell [get_cells -quiet $clock_delay_pattern] {
  set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  set driver [get_pins -quiet -of_objects $input_net -filter "direction == output"]
  if {$driver ne "" && [string match $clock_delay_pattern [get_full_name [get_cells -of_objects $driver]]]} {
    continue
  }

  # Follow the chain from its head
  set chain [list $cell]
  while 1 {
    set output_net [get_nets -quiet -of_objects [get_pins -of_objects [lindex $chain end] -filter "direction == output"]]
    if {$output_net eq ""} {
      break
    }
    set loads [get_pins -quiet -of_objects $output_net -filter "direction == input"]
    if {[llength $loads] != 1 || ![string match $clock_delay_pattern [get_full_name [get_cells -of_objects $loads]]]} {
      break
    }
    lappend chain [get_cells -of_objects $loads]
  }
  if {$output_net eq ""} {
    continue
  }

  # Measure the registers below it and the delay of one of its buffers
  set late [expr {[mean_arrival [clock_sinks_below $output_net]] - $port_mean}]
  set first [get_property [get_pins -of_objects [lindex $chain 0] -filter "direction == input"] arrival_max_rise]
  set last [get_property [get_pins -of_objects [lindex $chain end] -filter "direction == output"] arrival_max_rise]
  set step [expr {($last - $first) / [llength $chain]}]
  set count [expr {min(int(round($late / $step)), [llength $chain])}]
  if {$count > 0} {
    foreach buffer [lrange $chain end-[expr {$count - 1}] end] {
      lappend dropped_buffers [get_full_name $buffer]
    }
  }
}

# Bypass the chosen buffers
foreach name $dropped_buffers {
  set inst [$block findInst $name]
  set kept [[$inst findITerm A] getNet]
  set dropped [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$dropped getITerms] {
    $iterm disconnect
    $iterm connect $kept
  }
  odb::dbNet_destroy $dropped
}
puts [format "cts: %d delay buffers trimmed toward the port registers' slow mean of %.1f ps" [llength $dropped_buffers] $port_mean]
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
puts [format "cts: register tree mean arrival %.1f ps, port registers %.1f ps at the slow corner after trimming" \
  $register_mean [mean_arrival $port_registers]]

# Place a buffer of the given master, driving a new net, and return both
proc place_buffer {name master_name x y input_net} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

# Arrival at a partition's clock pin at the slow corner
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise]
}

# Arrival at a driver's output at the slow corner
proc driver_arrival {inst} {
  return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] arrival_max_rise]
}

# Clock pins of the top's own flops
set top_flops {}
foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
  if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend top_flops $pin
  }
}

# Delay the register tree at its root
# A partition's registers sit its own tree's insertion behind its clock pin, and the farthest
# partition pin lies about 500 um of spine from the clock port, so the partitions' registers would
# come well after the top's. The register tree therefore hangs behind a chain of buffers at its root.
# Every partition gets a branch of repeaters from the chain's input, the earlier ones behind pad
# buffers that line them up with the latest, and the chain is then fitted once so that the top's
# mean meets the partitions' registers.
set root_loads {}
set root_x 0
set root_y 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads $iterm
    lassign [$iterm getAvgXY] found x y
    set root_x [expr {$root_x + $x}]
    set root_y [expr {$root_y + $y}]
  }
}
set root_x [ord::dbu_to_microns [expr {$root_x / [llength $root_loads]}]]
set root_y [ord::dbu_to_microns [expr {$root_y / [llength $root_loads]}]]
puts [format "cts: register tree root at (%.1f, %.1f) um, %d loads on the clock port's net" $root_x $root_y [llength $root_loads]]
set root_net [odb::dbNet_create $block clock_root_delayed]
$root_net setSigType CLOCK
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $root_net
}

# Insert a buffer behind a driver or in front of a load, near the root
proc insert_before {iterm name} {
  global block db root_x root_y root_delay_buffer
  set inst [odb::dbInst_create $block [$db findMaster $root_delay_buffer] $name]
  $inst setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu $root_y]
  $inst setPlacementStatus PLACED
  set above [$iterm getNet]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $above
  } else {
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm A] connect $above
    [$inst findITerm Y] connect $net
  }
  return $inst
}

# Driver of the register tree's root net
proc root_driver {} {
  global root_net
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Build the chain
set inst [odb::dbInst_create $block [$db findMaster $root_delay_buffer] root_delay_0]
$inst setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu $root_y]
$inst setPlacementStatus PLACED
[$inst findITerm A] connect $clock_net
[$inst findITerm Y] connect $root_net
set chain_length 1
while {$chain_length < $root_delay_count} {
  insert_before [root_driver] root_delay_$chain_length
  incr chain_length
}

# Rows of the keep-out, where no cell may stand
# The keep-out is found by its M1 routing blockage, and the floorplan keeps cells keepout_halo
# beyond it.
set band_bottom ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    set band_bottom [expr {[ord::dbu_to_microns [$box yMin]] - $keepout_halo}]
    set band_top [expr {[ord::dbu_to_microns [$box yMax]] + $keepout_halo}]
  }
}
if {$band_bottom eq ""} {
  error "cts: no keep-out found"
}

# Hang each partition on a branch of repeaters from the chain's input
# The branch starts with a tap buffer at the root, runs across to the spine's centre line, up or
# down it and then across to the partition's own buffer beside its clock pin. On the centre line a
# branch passes the keep-out on M7, away from the strips beside it that carry the lanes, and a
# repeater that would stand in the keep-out's rows moves just past them.
set trunk_x [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
set branches {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set leaf_x [expr {[ord::dbu_to_microns $pin_x] + $side * $partition_pin_offset}]
  set leaf_y [ord::dbu_to_microns $pin_y]
  set across [expr {abs($trunk_x - $root_x)}]
  set vertical [expr {abs($leaf_y - $root_y)}]
  set length [expr {$across + $vertical + abs($leaf_x - $trunk_x)}]
  set stops [expr {max(1, int(ceil($length / $partition_repeater_spacing)))}]
  set net $clock_net
  set buffers {}
  for {set stop 0} {$stop <= $stops} {incr stop} {
    set along [expr {$length * $stop / $stops}]
    if {$along <= $across} {
      set x [expr {$root_x + ($trunk_x > $root_x ? $along : -$along)}]
      set y $root_y
    } elseif {$along <= $across + $vertical} {
      set x $trunk_x
      set y [expr {$root_y + ($leaf_y > $root_y ? 1 : -1) * ($along - $across)}]
    } else {
      set x [expr {$trunk_x + ($leaf_x > $trunk_x ? 1 : -1) * ($along - $across - $vertical)}]
      set y $leaf_y
    }
    if {$y > $band_bottom - 1.0 && $y < $band_top + 1.0} {
      set y [expr {$y - $band_bottom < $band_top - $y ? $band_bottom - 1.0 : $band_top + 1.0}]
    }
    lassign [place_buffer partition_clock_[$inst getName]_$stop $partition_buffer $x $y $net] buffer net
    lappend buffers $buffer
  }
  $iterm connect $net
  lappend branches [list $iterm [lindex $buffers 0]]
}

# Legalize the new buffers and measure
proc measure_hang {label} {
  global branches top_flops chain_length
  detailed_placement
  estimate_parasitics -placement
  set latest 0.0
  set earliest 1e30
  foreach branch $branches {
    set latest [expr {max($latest, [pin_arrival [lindex $branch 0]])}]
    set earliest [expr {min($earliest, [pin_arrival [lindex $branch 0]])}]
  }
  set top_mean [mean_arrival $top_flops]
  puts [format "cts: %s: root chain of %d buffers, partition pins %.1f to %.1f ps, top flops %.1f ps at the slow corner" \
    $label $chain_length $earliest $latest $top_mean]
  return [list $latest $top_mean]
}
lassign [measure_hang "first hang"] latest top_mean
set step [expr {([get_property [lindex [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == output"] 0] arrival_max_rise] \
  - [get_property [get_pins root_delay_0/A] arrival_max_rise]) / $chain_length}]

# Line up the partitions with the latest one
# Pad buffers at the root go in front of each earlier branch's tap buffer, or come out again where a
# round overshoots, until every pin lies within half a buffer of the latest.
set pad_index 0
for {set round 1} {$round <= $partition_lineup_rounds} {incr round} {
  set changed 0
  foreach branch $branches {
    lassign $branch iterm tap
    set delta [expr {int(round(($latest - [pin_arrival $iterm]) / $step))}]
    for {} {$delta > 0} {incr delta -1} {
      insert_before [$tap findITerm A] partition_clock_pad_$pad_index
      incr pad_index
      incr changed
    }
    for {} {$delta < 0} {incr delta} {
      set pad_output [[$tap findITerm A] getNet]
      set pad ""
      foreach pin [$pad_output getITerms] {
        if {[$pin isOutputSignal] && [string match partition_clock_pad_* [[$pin getInst] getName]]} {
          set pad [$pin getInst]
        }
      }
      if {$pad eq ""} {
        break
      }
      set above [[$pad findITerm A] getNet]
      odb::dbInst_destroy $pad
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $above
      odb::dbNet_destroy $pad_output
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  lassign [measure_hang "line-up round $round"] latest top_mean
}

# Fit the chain to the partitions' registers
set length [expr {max(1, $chain_length + int(round(($latest + $partition_insertion - $top_mean) / $step)))}]
while {$chain_length < $length} {
  insert_before [root_driver] root_delay_$chain_length
  incr chain_length
}
while {$chain_length > $length} {
  set driver [[root_driver] getInst]
  set above [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  foreach iterm [$root_net getITerms] {
    $iterm disconnect
    $iterm connect $above
  }
  odb::dbNet_destroy $root_net
  set root_net $above
  incr chain_length -1
}
if {[$root_net getName] ne "clock_root_delayed"} {
  $root_net rename clock_root_delayed
}
puts [format "cts: root chain fitted to %d buffers of about %.1f ps, %d pad buffers" $chain_length $step $pad_index]
lassign [measure_hang "final hang"] latest top_mean
foreach branch $branches {
  set iterm [lindex $branch 0]
  puts [format "cts: %s clock pin %.1f ps, its registers about %.1f ps, top flops %.1f ps at the slow corner" \
    [[$iterm getInst] getName] [pin_arrival $iterm] [expr {[pin_arrival $iterm] + $partition_insertion}] $top_mean]
}

# Restitch the scan chains by clock leaf
# Chains stitched by location cross between gated subtrees and the register tree, whose clocks part
# near the root, so their links took the hold repair's whole budget of buffers and still missed. The
# flops of one leaf see almost no skew.
set scan_by_clock_leaf 1
source flow/lib/scan_stitch.tcl
global_connect

# Delay port registers far ahead of the mean
# Sign-off holds every register on a port path within 5% of the period of the mean arrival, at every
# corner. On T11's global routes one pipe 0 output register sat 73.4 ps ahead of the mean at the slow
# corner (44.2 at the fast one), the only one beyond 53.3 ps; the next sat 43.7 ps ahead, and the
# latest 35.9 ps behind. Each port register more than port_early_limit ahead of the top flops' slow
# mean gets buffers in front of its clock pin, one for each port_delay_step beyond that limit.
set port_early_limit 35.0
set port_delay_step 25.0
set port_delay_buffer BUFx2_ASAP7_75t_$primary_tag
estimate_parasitics -placement
set mean [mean_arrival $top_flops]
set delayed {}
foreach pin [lsort -unique $port_registers] {
  set ahead [expr {$mean - [get_property $pin arrival_max_rise]}]
  if {$ahead <= $port_early_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set count [expr {int(ceil(($ahead - $port_early_limit) / $port_delay_step))}]
  for {set index 0} {$index < $count} {incr index} {
    set name port_clock_delay_[llength $delayed]_$index
    set buffer [odb::dbInst_create $block [$db findMaster $port_delay_buffer] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set above [$iterm getNet]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $net
  }
  lappend delayed [list [get_full_name $pin] $ahead $count]
}
estimate_parasitics -placement
set mean [mean_arrival $top_flops]
foreach entry $delayed {
  lassign $entry name ahead count
  puts [format "cts: %s %.1f ps ahead of the top flops' slow mean, %d buffers in front of it, now %.1f ps ahead" \
    $name $ahead $count [expr {$mean - [get_property [get_pins $name] arrival_max_rise]}]]
}
puts "cts: [llength $delayed] port registers delayed"

# Take the port budgets from the built tree
# The constraints count port delays from the register nearest the mean arrival, chosen with the
# wires estimated and kept in the database for every later session.
set ::clock_tree_built 1
estimate_parasitics -placement
array unset ::clock_arrival::chosen
read_flow_constraints
set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] == 1} {
  set reference_pin [string range [lindex $chosen 0] 4 end]
  set property [odb::dbStringProperty_find $block port_reference_pin]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block port_reference_pin $reference_pin
  } else {
    $property setValue $reference_pin
  }
  set ::port_reference_pin $reference_pin
  puts "cts: port delays count from $reference_pin"
}

# Record insertion delay and skew
set clock_report [open $build_dir/reports/7_cts_clock.txt w]
foreach scene {slow fast} {
  set mean [mean_clock_arrival clk $scene]
  report_clock_latency -scenes $scene > $build_dir/reports/7_cts_latency_$scene.txt
  set handle [open $build_dir/reports/7_cts_latency_$scene.txt]
  set text [read $handle]
  close $handle
  regexp {Clock clk\n.*?([0-9.]+)\s+([0-9.]+) latency\s+([0-9.]+) skew} $text -> earliest latest skew
  set line [format "cts: %s insertion delay mean %.1f ps, earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
    $scene $mean $earliest $latest $skew]
  puts $line
  puts $clock_report $line
}
set mean [mean_arrival $top_flops]
set farthest 0.0
set farthest_pin ""
foreach pin $port_registers {
  set offset [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
  if {$offset > $farthest} {
    set farthest $offset
    set farthest_pin [get_full_name $pin]
  }
}
set line [format "cts: %d port registers, farthest %.1f ps from the top flops' slow mean of %.1f ps (%s)" \
  [llength $port_registers] $farthest $mean $farthest_pin]
puts $line
puts $clock_report $line
foreach branch $branches {
  set iterm [lindex $branch 0]
  puts $clock_report [format "cts: %s clock pin %.1f ps at the slow corner" [[$iterm getInst] getName] [pin_arrival $iterm]]
}
close $clock_report

# Repair setup and hold at both corners together
repair_design
repair_timing -setup -setup_margin $clock_setup_margin -repair_tns 100

# Net in front of a chain of buffers
proc unbuffered {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Give late gate enables a copy of their logic beside the gate
# An input entry's gate takes its enable from a port's valid through a cell or two, and the tree
# clocks the gate well ahead of its registers. Placement repair splits a large entry's gate into
# copies near each group of registers, but the enable logic stays beside one group. Where an enable
# still misses setup after repair and its logic cell sits far from the gate, the cell is copied
# beside the gate, with each input taken from the net in front of its buffers, and setup is
# repaired again.
set copies 0
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set enable_pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -to $enable_pin] 0]
  if {$path_end eq "" || [get_property $path_end slack] >= 0} {
    continue
  }
  set gate_inst [sta::sta_to_db_inst $gate]
  set enable_net [unbuffered [[$gate_inst findITerm ENA] getNet]]
  set driver ""
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set cell [$driver getInst]
  if {[[$cell getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$cell getMaster] getName]]} {
    continue
  }
  lassign [$gate_inst getLocation] gate_x gate_y
  lassign [$cell getLocation] cell_x cell_y
  set distance [ord::dbu_to_microns [expr {abs($gate_x - $cell_x) + abs($gate_y - $cell_y)}]]
  if {$distance < 20.0} {
    continue
  }
  set copy [odb::dbInst_create $block [$cell getMaster] enable_copy_$copies]
  $copy setLocation $gate_x $gate_y
  $copy setPlacementStatus PLACED
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [unbuffered [$iterm getNet]]
    }
  }
  set copy_net [odb::dbNet_create $block enable_copy_${copies}_net]
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  set enable_iterm [$gate_inst findITerm ENA]
  $enable_iterm disconnect
  $enable_iterm connect $copy_net
  puts [format "cts: %s enable %.1f ps, %s copied %.1f um away beside the gate" [get_full_name $gate] \
    [get_property $path_end slack] [$cell getName] $distance]
  incr copies
}
if {$copies} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $clock_setup_margin -repair_tns 100
}

# Clock input gates one buffer later
# The tree clocks a gate about 130 ps ahead of its registers, through the gate's own subtree of
# three buffers, and an input entry's or output register's gate takes its enable from a port within
# a few cells. Hold repair then buffers those ports and takes up to 30 ps more from the enable. Each
# gate whose enable has less than enable_margin of setup slack here, and whose output drives a single
# buffer, swaps places with that buffer: the gate sees its clock one buffer later and its registers
# stay where they were. Hold is repaired afterwards.
# The gate then drives the buffer's loads, the subtree's first level. As an ICGx3 it put the hit
# chain's output registers 74 ps after the flops' mean at SS in T11's first tree (177 ps edge out
# of the gate, 16 loads), beyond sign-off's port skew; as an ICGx8DC, the strongest gate, they sat
# 13 ps after it on the same tree. A swapped gate therefore takes that size.
set enable_margin 30.0
set swapped 0
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set enable_pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -to $enable_pin] 0]
  if {$path_end eq "" || [get_property $path_end slack] >= $enable_margin} {
    continue
  }
  set gate_inst [sta::sta_to_db_inst $gate]
  set gate_clock [$gate_inst findITerm CLK]
  set gate_output [$gate_inst findITerm GCLK]
  set clock_net [$gate_clock getNet]
  set gated_net [$gate_output getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set buffer_net [[$buffer findITerm Y] getNet]

  # Put the buffer in front of the gate
  $gate_clock disconnect
  $gate_output disconnect
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $gated_net
  $gate_clock connect $gated_net
  $gate_output connect $buffer_net
  set strong_name [regsub {^ICGx[0-9p]+(DC)?} [[$gate_inst getMaster] getName] ICGx8DC]
  set strong [$db findMaster $strong_name]
  if {$strong eq "NULL"} {
    error "cts: no master $strong_name for [get_full_name $gate]"
  }
  $gate_inst swapMaster $strong
  puts [format "cts: %s enable %.1f ps, clocked behind %s, now %s" [get_full_name $gate] [get_property $path_end slack] [$buffer getName] $strong_name]
  incr swapped
}
puts "cts: $swapped clock gates clocked one buffer later"
estimate_parasitics -placement

# Repair hold, with delay cells
# The port budgets count from one reference register, and 5% OCV on about 500 ps of insertion at the
# fast corner leaves some 50 ps between its early arrival and a port register's late one, with no
# common path to credit. Every data input therefore needs hold delay. On T11's tree the 258 ray inputs,
# whose pins lie within 19 um of the south edge, took 1,120 BUFx2 hold buffers in a 30 x 12 um box
# at the pins, where the detailed route stalled at 1,183 violations. An HB4xp67 gives about 34 ps at
# the fast corner for 0.10 um2, a BUFx2 13 ps for 0.073. Freed for this repair alone (the platform
# bars every *xp* cell), on T11's tree they replaced 1,807 hold buffers around the ray pins by 835 in
# all, with hold met at the 6 ps margin.
set hold_delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $clock_hold_margin -setup_margin $clock_setup_margin
set_dont_use $hold_delay_cells

# Legalize
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

write_db $build_dir/7_cts.odb

# Reports
set report_stage 7_cts
source flow/lib/report.tcl
