# Port register clock ECO on the routed top

# Sign-off holds every register on a port path within 5% of the period (53.3 ps) of the mean clock
# arrival, at every corner, and every register clock pin to a 60 ps edge at TT. The timing ECO's
# database (8_close) left whole branches of the tree outside that window at SS: the result
# return's second queue behind a balancing chain, the transform response's and transform
# request's registers early, and the ungated register tree's leaves beside the keep-out late.
# This stage reads that database with its extracted wires and moves whole branches, so that the
# registers of one branch keep their skew to each other:
# - a branch whose port registers lie late, behind a chain of balancing buffers, loses buffers of
#   the chain;
# - the highest branch whose port registers lie early, and none of whose registers would lie late,
#   gets one tree buffer ahead of it;
# - a late leaf of the tree that no chain feeds can be fed from its parent's input net, through a
#   tree buffer of its own beside the parent (no rounds since run T21);
# - a clock gate whose enable misses setup gets a tree buffer ahead of its clock pin, where its
#   registers lie early enough;
# - leaves whose register clock pins have slow edges take the strongest tree buffer;
# - the nets of output paths from partitions to ports that miss setup are routed again on M4 to M7;
# - hold endpoints under the margin get delay cells, as in the timing ECO.
# Only the nets whose pins changed are routed again, by a step of its own
# (flow/bunting_rtu/skew_route.tcl).
# The stage is a trial that the final stage does not read. On run T21 (084e145) it left 88 port
# registers beyond the window instead of 512 on the flow's extraction, but the leaves that it fed one
# level up broke hold (-30.8 ps at FF) and setup between the register tree's leaves, and an early
# branch moved without setup room broke the transform response bus into the partitions. It now feeds
# no leaf and moves an early branch only with that room.
source flow/lib/load.tcl
lappend vt_list SLVT
lappend vt_tags SL
set ::clock_tree_built 1
set source_db $build_dir/8_close.odb
set source_spef $build_dir/8_close.spef
if {![file exists $source_spef]} {
  error "skew: no extracted wires $source_spef for $source_db"
}

# Open the timing ECO's database with its extracted wires
load_stage $source_db
set block [ord::get_db_block]
set db [ord::get_db]
foreach scene [dict keys $corner_files] {
  read_spef -corner $scene $source_spef
}
read_flow_constraints
source flow/$design/clock.tcl
set_propagated_clock [all_clocks]

# Print setup and hold at both corners
proc slack_figures {label} {
  sta::delays_invalid
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "skew: %s, setup slow WNS %.1f ps, hold fast WNS %.1f ps, hold slow WNS %.1f ps" $label \
    [expr {[sta::worst_slack_scene $slow max] * 1e12}] [expr {[sta::worst_slack_scene $fast min] * 1e12}] \
    [expr {[sta::worst_slack_scene $slow min] * 1e12}]]
}
slack_figures "extracted"

# Margins
# The window is sign-off's; the goal leaves room for the wires that the new nets will carry.
set window [expr {0.05 * 1066.67}]
set goal 45.0
set setup_goal 8.0
set hold_margin 4.0
set hold_goal [expr {$hold_margin + 6.0}]
set setup_floor 10.0

# Port registers
# A port register is one that an input port reaches, or that reaches an output port, through logic
# alone. scan_en is left out: sign-off holds it at 0 in the functional mode, where it reaches no
# register. Keyed by the database's instance name, which escapes brackets.
proc port_registers {} {
  set registers {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
        dict set registers [$inst getName] 1
      }
    }
  }
  return $registers
}
set port_set [port_registers]

# Offset of every register from the mean clock arrival, worst over the corners, in ps
# The arrival is sign-off's, midway between the early and the late edge, and the mean is over
# every register of clk.
proc raw_offsets {} {
  set arrivals {}
  set sums {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $all clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set key [[$iterm getInst] getName]
    dict for {corner seconds} $corners {
      dict set arrivals $key $corner [expr {$seconds * 1e12}]
      dict lappend sums $corner [expr {$seconds * 1e12}]
    }
  }
  set means [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set result {}
  dict for {key corners} $arrivals {
    set worst 0.0
    dict for {corner time} $corners {
      set offset [expr {$time - [dict get $means $corner]}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    dict set result $key $worst
  }
  return $result
}

# Offsets as the extracted wires would give them
# The edits are measured on estimated wires, which new nets need. Each register's offset and each
# endpoint's slack carry the difference between its extracted and its estimated figure before the
# edits, so that only the change comes from the estimate.
set offset_correction {}
proc offsets {} {
  global offset_correction
  set result {}
  dict for {name offset} [raw_offsets] {
    if {[dict exists $offset_correction $name]} {
      set offset [expr {$offset + [dict get $offset_correction $name]}]
    }
    dict set result $name $offset
  }
  return $result
}

# Worst slack of every endpoint under a bound, keyed by delay, corner and pin name, in ps
proc endpoint_slacks {bound} {
  set slacks {}
  foreach {delay corner} {max slow min slow min fast} {
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $bound] {
      set pin [[$path_end path] pin]
      dict set slacks "$delay $corner [get_full_name $pin]" [get_property $path_end slack]
    }
  }
  return $slacks
}
set slack_correction {}

# Slack of one endpoint at one corner as the extracted wires would give it, in ps
proc end_slack {pin delay corner} {
  global slack_correction
  set path_end [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $corner] 0]
  if {$path_end eq ""} {
    return 1e6
  }
  set key "$delay $corner [get_full_name $pin]"
  set slack [get_property $path_end slack]
  if {[dict exists $slack_correction $key]} {
    set slack [expr {$slack + [dict get $slack_correction $key]}]
  }
  return $slack
}

# Tree cells and registers below a tree cell's output, through buffers and clock gates
proc tree_loads {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}
proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
}
proc registers_below {inst} {
  set found {}
  foreach load [tree_loads $inst] {
    if {[is_tree_cell $load]} {
      lappend found {*}[registers_below $load]
    } elseif {[$load findITerm CLK] ne "NULL" && ![[$load getMaster] isBlock]} {
      lappend found $load
    }
  }
  return $found
}

# Range of the offsets below a tree cell: {port minimum, port maximum, all minimum, all maximum}
proc offset_range {inst offsets} {
  global port_set
  set port {}
  set all {}
  foreach register [registers_below $inst] {
    set name [$register getName]
    if {![dict exists $offsets $name]} {
      continue
    }
    set offset [dict get $offsets $name]
    lappend all $offset
    if {[dict exists $port_set $name]} {
      lappend port $offset
    }
  }
  if {![llength $all]} {
    return {}
  }
  if {![llength $port]} {
    return [list 0.0 0.0 [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  }
  return [list [tcl::mathfunc::min {*}$port] [tcl::mathfunc::max {*}$port] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

# Port registers outside the window and the goal
proc port_census {label {estimate 1}} {
  global port_set window goal
  if {$estimate} {
    estimate_parasitics -placement
  }
  set offsets [offsets]
  set outside 0
  set beyond 0
  set worst 0.0
  set worst_name ""
  dict for {name offset} $offsets {
    if {![dict exists $port_set $name]} {
      continue
    }
    if {abs($offset) > $window} {
      incr outside
    }
    if {abs($offset) > $goal} {
      incr beyond
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  puts [format "skew: %s, %d port registers outside %.1f ps of the mean, %d beyond %.1f ps, worst %s at %.1f ps" \
    $label $outside $window $beyond $goal $worst_name $worst]
  return $offsets
}

# Arrival at a tree cell's output at the slow corner, in ps
proc output_arrival {inst} {
  set output [$inst getFirstOutput]
  set pin [get_pins [regsub -all {\\} [$inst getName] {}]/[[$output getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# Every tree cell, found from the clock nets
proc tree_cells {} {
  global block
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set output [$net getFirstOutput]
    if {$output ne "NULL" && [is_tree_cell [$output getInst]]} {
      lappend cells [$output getInst]
    }
  }
  return $cells
}

# Driver of a tree cell's input net, or NULL at the clock port
proc tree_parent {inst} {
  set pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set output [[$pin getNet] getFirstOutput]
  if {$output eq "NULL"} {
    return NULL
  }
  return [$output getInst]
}

# Names of the nets whose wires the edits change are found by comparing signatures at the end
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
      set master [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $master [$inst getLocation] [$inst getOrient]"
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
global_route -start_incremental
set tree_buffer [$db findMaster [lindex $clock_buffers 0]]
set edit_count 0

# Choices made on the extracted wires
# Output ports under the goal are followed back through buffers to the cell that starts their wire;
# those nets are routed again on M4 to M7 at the end. Leaf buffers whose register clock pins exceed
# clock_edge_limit at SS, about 60 ps at TT, take the strongest tree buffer. Clock gates whose
# enable misses setup are listed with the worst setup of the paths from their registers.
set clock_edge_limit 55.0
set strong [$db findMaster BUFx16f_ASAP7_75t_$primary_tag]
set offsets [port_census "extracted" 0]
set upper_nets {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_goal] {
  set end [[$path_end path] pin]
  if {![$end is_top_level_port]} {
    continue
  }
  set net [[$block findBTerm [get_full_name $end]] getNet]
  while 1 {
    dict set upper_nets [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  puts [format "skew: output %s at %.1f ps" [get_full_name $end] [get_property $path_end slack]]
}
set slow_leaves {}
foreach inst [tree_cells] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst getMaster] eq $strong} {
    continue
  }
  set worst 0.0
  foreach load [tree_loads $inst] {
    if {[$load findITerm CLK] ne "NULL" && ![is_tree_cell $load]} {
      set pin [get_pins [regsub -all {\\} [$load getName] {}]/CLK]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  if {$worst > $clock_edge_limit} {
    lappend slow_leaves [list $inst $worst]
  }
}

# Worst setup of the paths that start at some registers, in ps
proc setup_from {registers} {
  global slack_correction
  set worst 1e6
  foreach register $registers {
    set clock_pin [get_pins [regsub -all {\\} [$register getName] {}]/CLK]
    foreach path_end [find_timing_paths -from $clock_pin -path_delay max -scenes slow -group_path_count 1] {
      set slack [get_property $path_end slack]
      set key "max slow [get_full_name [[$path_end path] pin]]"
      if {[dict exists $slack_correction $key]} {
        set slack [expr {$slack + [dict get $slack_correction $key]}]
      }
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
set late_gates {}
foreach inst [tree_cells] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [get_pins [regsub -all {\\} [$inst getName] {}]/ENA]
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -to $enable] 0]
  if {$path_end ne "" && [get_property $path_end slack] < $setup_goal} {
    lappend late_gates [list $inst [get_property $path_end slack] [setup_from [registers_below $inst]]]
  }
}
set extracted_slacks [endpoint_slacks 100.0]
set extracted_offsets [raw_offsets]

# Estimate every wire, and keep the differences
estimate_parasitics -placement
dict for {name offset} [raw_offsets] {
  if {[dict exists $extracted_offsets $name]} {
    dict set offset_correction $name [expr {[dict get $extracted_offsets $name] - $offset}]
  }
}
set estimated_slacks [endpoint_slacks 100.0]
dict for {key slack} $extracted_slacks {
  if {[dict exists $estimated_slacks $key]} {
    dict set slack_correction $key [expr {$slack - [dict get $estimated_slacks $key]}]
  }
}
puts "skew: [dict size $offset_correction] register offsets and [dict size $slack_correction] endpoint slacks carry their extracted figure"
set gate_estimates {}
foreach entry $late_gates {
  lassign $entry inst slack from
  dict set gate_estimates [$inst getName] [setup_from [registers_below $inst]]
}
set offsets [port_census "estimated"]

# Put a tree buffer ahead of a tree cell's clock input, beside it
proc buffer_ahead {inst} {
  global block tree_buffer edit_count
  set pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set above [$pin getNet]
  set buffer [odb::dbInst_create $block $tree_buffer skew_ahead_$edit_count]
  set net [odb::dbNet_create $block skew_ahead_net_$edit_count]
  incr edit_count
  $net setSigType CLOCK
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  $pin disconnect
  $pin connect $net
  [$buffer findITerm A] connect $above
  [$buffer findITerm Y] connect $net
  return $buffer
}

# 1. Late branches behind balancing chains
# A balancing chain is a run of the tree builder's delay buffers each of which drives only the next. Where every
# register below a chain's last buffer would stay above minus the goal, and some port register
# lies beyond the goal, the chain loses as many buffers as bring that register within it. The
# deepest chains go first, and the offsets are measured again after each.
proc chain_of {inst} {
  # The chain that ends at inst, from its head
  set chain [list $inst]
  while 1 {
    set parent [tree_parent [lindex $chain 0]]
    if {$parent eq "NULL" || ![string match $::clock_delay_pattern [$parent getName]] || [llength [tree_loads $parent]] != 1} {
      break
    }
    set chain [linsert $chain 0 $parent]
  }
  return $chain
}
set chain_ends {}
foreach inst [tree_cells] {
  if {![string match $clock_delay_pattern [$inst getName]]} {
    continue
  }
  set loads [tree_loads $inst]
  if {[llength $loads] == 1 && [string match $clock_delay_pattern [[lindex $loads 0] getName]]} {
    continue
  }
  set chain [chain_of $inst]
  if {[llength $chain] >= 2} {
    lappend chain_ends [list [llength [registers_below $inst]] $chain]
  }
}
set bypassed 0
foreach entry [lsort -integer -index 0 $chain_ends] {
  lassign $entry count chain
  set last [lindex $chain end]
  set range [offset_range $last $offsets]
  if {![llength $range]} {
    continue
  }
  lassign $range port_min port_max all_min all_max
  if {$port_max <= $goal} {
    continue
  }
  set step [expr {([output_arrival $last] - [output_arrival [lindex $chain 0]]) / ([llength $chain] - 1)}]
  set drop [expr {int(ceil(($port_max - $goal) / $step))}]
  set drop [expr {min($drop, [llength $chain] - 1)}]
  while {$drop > 0 && $all_min - $drop * $step < -$goal} {
    incr drop -1
  }
  if {$drop == 0} {
    puts [format "skew: chain ending at %s, %d registers at %.1f to %.1f ps, has no buffer to spare" [$last getName] $count $all_min $all_max]
    continue
  }
  foreach inst [lrange $chain end-[expr {$drop - 1}] end] {
    set kept [[$inst findITerm A] getNet]
    set dropped [[$inst findITerm Y] getNet]
    set name [$inst getName]
    odb::dbInst_destroy $inst
    foreach iterm [$dropped getITerms] {
      $iterm disconnect
      $iterm connect $kept
    }
    odb::dbNet_destroy $dropped
    incr bypassed
  }
  puts [format "skew: chain ending at %s, %d registers, port registers at %.1f to %.1f ps, %d of %d buffers of %.1f ps bypassed" \
    $name $count $port_min $port_max $drop [llength $chain] $step]
  set offsets [port_census "after the chain ending at $name"]
}

# 2. Early branches
# The highest tree cell with a port register beyond minus the goal, all of whose registers stay
# within the goal one tree buffer later and start paths with a tree buffer's room over the setup
# goal, gets a tree buffer ahead of it. On T21 the transform response bus registers, moved with
# their branch without that room, missed setup into the partitions. Each round measures again, and
# the rounds stop when one leaves more port registers beyond the goal than before it.
proc beyond_count {offsets} {
  global port_set goal
  set count 0
  dict for {name offset} $offsets {
    if {[dict exists $port_set $name] && abs($offset) > $goal} {
      incr count
    }
  }
  return $count
}
set step [expr {[output_arrival [$block findInst root_delay_1]] - [output_arrival [$block findInst root_delay_0]]}]
proc early_ok {inst offsets} {
  global goal step setup_goal early_room
  if {$inst eq "NULL"} {
    return 0
  }
  set range [offset_range $inst $offsets]
  if {![llength $range]} {
    return 0
  }
  lassign $range port_min port_max all_min all_max
  if {$port_min >= -$goal || $all_max + $step > $goal} {
    return 0
  }
  set name [$inst getName]
  if {![dict exists $early_room $name]} {
    dict set early_room $name [setup_from [registers_below $inst]]
  }
  return [expr {[dict get $early_room $name] - $step >= $setup_goal}]
}
for {set round 1} {$round <= 3} {incr round} {
  set early_room {}
  set before [beyond_count $offsets]
  set chosen {}
  foreach inst [tree_cells] {
    if {![early_ok $inst $offsets] || [early_ok [tree_parent $inst] $offsets]} {
      continue
    }
    lappend chosen [list $inst [offset_range $inst $offsets] [dict get $early_room [$inst getName]]]
  }
  if {![llength $chosen]} {
    break
  }
  foreach entry $chosen {
    lassign $entry inst range room
    buffer_ahead $inst
    puts [format "skew: %s, %d registers at %.1f to %.1f ps (port registers %.1f to %.1f ps), setup from them %.1f ps, one tree buffer later" \
      [$inst getName] [llength [registers_below $inst]] [lindex $range 2] [lindex $range 3] [lindex $range 0] [lindex $range 1] $room]
  }
  set offsets [port_census "after early round $round"]
  if {[beyond_count $offsets] > $before} {
    puts "skew: early round $round left more port registers beyond the goal, the last round"
    break
  }
}

# 3. Late leaves fed one level up
# A tree buffer with a port register beyond the goal is fed from its parent's input net through a
# tree buffer of its own beside the parent, which passes the parent's load, where the parent's
# stage saves at least half a buffer and all its registers would stay above minus the goal. A
# cell whose parent qualifies too waits for a later round, and each round measures again.
proc feed_gain {inst offsets} {
  global goal step
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return -1
  }
  set parent [tree_parent $inst]
  if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]] || [llength [tree_loads $parent]] < 2} {
    return -1
  }
  set grandparent [tree_parent $parent]
  if {$grandparent eq "NULL" || ![is_tree_cell $grandparent]} {
    return -1
  }
  set range [offset_range $inst $offsets]
  if {![llength $range]} {
    return -1
  }
  lassign $range port_min port_max all_min all_max
  set gain [expr {[output_arrival $parent] - [output_arrival $grandparent] - $step}]
  if {$port_max <= $goal || $gain < $step / 2 || $port_min - $gain < -$goal || $all_min - $gain < -$goal} {
    return -1
  }
  return $gain
}
# T21 fed 25 leaves in five rounds and broke hold and setup between the register tree's leaves, so
# the stage now feeds none (feed_rounds).
set feed_rounds 0
for {set round 1} {$round <= $feed_rounds} {incr round} {
  set before [beyond_count $offsets]
  set chosen {}
  foreach inst [tree_cells] {
    set gain [feed_gain $inst $offsets]
    if {$gain < 0 || [feed_gain [tree_parent $inst] $offsets] >= 0} {
      continue
    }
    lappend chosen [list $inst [tree_parent $inst] [offset_range $inst $offsets] $gain]
  }
  if {![llength $chosen]} {
    break
  }
  foreach entry $chosen {
    lassign $entry inst parent range gain
    set pin [$inst findITerm A]
    set above [[$parent findITerm A] getNet]
    set buffer [odb::dbInst_create $block $tree_buffer skew_feed_$edit_count]
    set net [odb::dbNet_create $block skew_feed_net_$edit_count]
    incr edit_count
    $net setSigType CLOCK
    $buffer setLocation {*}[$parent getLocation]
    $buffer setPlacementStatus PLACED
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $net
    puts [format "skew: %s, port registers at %.1f to %.1f ps, fed from %s's input net, about %.1f ps earlier" \
      [$inst getName] [lindex $range 0] [lindex $range 1] [$parent getName] $gain]
  }
  set offsets [port_census "after late round $round"]
  if {[beyond_count $offsets] > $before} {
    puts "skew: late round $round left more port registers beyond the goal, the last round"
    break
  }
}

# 4. Clock gates whose enable misses setup
# A tree buffer ahead of the gate's clock pin gives the enable one buffer more, where every register
# below the gate stays within the goal. Setup from the gate's registers, measured before and after
# on estimated wires and carried onto its extracted figure, must stay at the goal, or the buffer
# comes out again.
foreach entry $late_gates {
  lassign $entry inst slack from
  set range [offset_range $inst $offsets]
  if {[llength $range] && [lindex $range 3] + $step > $goal} {
    puts [format "skew: %s enable %.1f ps, its registers reach %.1f ps and keep their clock" [$inst getName] $slack [lindex $range 3]]
    continue
  }
  set buffer [buffer_ahead $inst]
  estimate_parasitics -placement
  set registers [registers_below $inst]
  set worst [expr {$from + [setup_from $registers] - [dict get $gate_estimates [$inst getName]]}]
  set after [end_slack [get_pins [regsub -all {\\} [$inst getName] {}]/ENA] max slow]
  if {$worst < $setup_goal} {
    set pin [$inst findITerm CLK]
    set above [[$buffer findITerm A] getNet]
    set net [$pin getNet]
    odb::dbInst_destroy $buffer
    $pin disconnect
    $pin connect $above
    odb::dbNet_destroy $net
    puts [format "skew: %s enable %.1f ps; one tree buffer ahead left %.1f ps from its registers, taken out" [$inst getName] $slack $worst]
  } else {
    puts [format "skew: %s enable %.1f ps, %.1f ps with a tree buffer ahead, %.1f ps from its %d registers" [$inst getName] $slack $after $worst [llength $registers]]
  }
}
set offsets [port_census "after the clock gates"]

# 5. Leaves with slow edges, found on the extracted wires
foreach entry $slow_leaves {
  lassign $entry inst worst
  set old [[$inst getMaster] getName]
  $inst swapMaster $strong
  puts [format "skew: %s, register clock edges up to %.1f ps at SS, %s to %s" [$inst getName] $worst $old [$strong getName]]
}
set offsets [port_census "after the leaf drivers"]
slack_figures "after the clock edits, on estimated wires, before routing"

# 6. Hold endpoints under the margin
# As in the timing ECO: up to three delay cells, each the smallest that reaches the goal.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Names are taken first: a slack query updates timing and frees the path ends.
set hold_names {}
set candidates {}
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_margin + 50.0}]] {
    set pin [[$path_end path] pin]
    if {![$pin is_top_level_port]} {
      lappend candidates [list [get_full_name $pin] $corner]
    }
  }
}
foreach entry $candidates {
  lassign $entry name corner
  if {[end_slack [get_pins $name] min $corner] < $hold_margin} {
    dict set hold_names $name 1
  }
}
puts "skew: [dict size $hold_names] hold endpoints under $hold_margin ps of [llength $candidates] measured"
unset_dont_use [get_lib_cells $delay_cells]
foreach name [dict keys $hold_names] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "skew: hold endpoint $name is a port, left as it is"
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  for {set count 1} {$count <= 3} {incr count} {
    insert_buffer -buffer_cell [lindex [get_lib_cells [lindex $delay_cells 0]] 0] -load_pins $pin -location $location \
      -buffer_name skew_hold_ -net_name skew_hold_net_
    set cell [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    set chosen ""
    foreach master_name $delay_cells {
      $cell swapMaster [$db findMaster $master_name]
      if {[end_slack $pin max slow] < $setup_floor} {
        break
      }
      set chosen $master_name
      if {min([end_slack $pin min slow], [end_slack $pin min fast]) >= $hold_goal} {
        break
      }
    }
    if {$chosen eq ""} {
      puts "skew: hold endpoint $name has no setup room for another delay cell"
      set old_net [[$cell findITerm A] getNet]
      set new_net [[$cell findITerm Y] getNet]
      set load [sta::sta_to_db_pin $pin]
      $load disconnect
      odb::dbInst_destroy $cell
      $load connect $old_net
      odb::dbNet_destroy $new_net
      break
    }
    $cell swapMaster [$db findMaster $chosen]
    set slow [end_slack $pin min slow]
    set fast [end_slack $pin min fast]
    puts [format "skew: %s %s before %s, hold %.1f ps slow and %.1f ps fast, setup %.1f ps before routing" [$cell getName] \
      $chosen $name $slow $fast [end_slack $pin max slow]]
    if {min($slow, $fast) >= $hold_goal} {
      break
    }
  }
}
set_dont_use [get_lib_cells $delay_cells]
slack_figures "after the hold edits, before routing"
set offsets [port_census "before routing"]

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name] && [dict get $old_insts $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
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
puts "skew: $added cells added, $new new nets and $changed changed nets to route"
global_route -end_incremental -allow_congestion

# Route the output paths' nets again on M4 to M7
# The global router takes one layer range for every net it routes. A second incremental pass,
# with the range raised, routes only these nets; a pin and connection of each is touched so that
# the router takes the net up.
set_routing_layers -signal M4-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental
foreach name [dict keys $upper_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "skew: output path net $name is gone"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -allow_congestion
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach name [dict keys $upper_nets] {
  set layers {}
  foreach guide [[$block findNet $name] getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
  puts "skew: $name routed again, guides on $layers"
}

# Every net without wires has guides
set unguided {}
foreach net [$block getNets] {
  if {![llength [$net getGuides]] && [$net getWire] eq "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "skew: [llength $unguided] nets without wires have no guides: [lrange $unguided 0 9]"
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
if {[info exists ::env(SKEW_DRY_RUN)]} {
  puts "skew: dry run ends"
  exit
}
write_db $build_dir/8_skew_edited.odb

# Keep the names of the setup endpoints under the goal on the extracted wires for the route step's report
set names {}
dict for {key slack} $extracted_slacks {
  lassign $key delay corner name
  if {$delay eq "max" && $slack < $setup_goal} {
    lappend names [list $name $slack]
  }
}
set handle [open $build_dir/8_skew_setup_endpoints.txt w]
puts $handle [join [lmap entry [lsort -real -index 1 $names] {lindex $entry 0}] "\n"]
close $handle
