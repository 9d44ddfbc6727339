# Scan chain stitching

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Net on a port, created if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Name matches one of the patterns
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Output net of a chain of single-load buffers that starts on a net
# After repair a scan port drives its own buffer, whose output is where the chain begins.
proc through_port_buffers {net} {
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set output [[[lindex $loads 0] getInst] getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return $net
    }
    set net [$output getNet]
  }
}

# Input pin of the buffer chain in front of an output port, or empty if the port has none
proc port_buffer_input {bterm} {
  set found ""
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $found
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads + [llength [$net getBTerms]] != 1} {
      return $found
    }
    set found [[$driver getInst] findITerm A]
    set net [$found getNet]
  }
  return $found
}

# Remove the tie cells, buffers and inverters that drive only a net without loads, back along
# their inputs, and the nets left empty
proc remove_dead_drivers {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] != 0} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(TIE|BUF|INV|HB)} $master_name]} {
        return
      }
      if {![string match TIE* $master_name]} {
        set next [[$inst getFirstInput] getNet]
      }
      puts "scan_stitch: removed [$inst getName] ($master_name), which drove only [$net getName]"
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    set net $next
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
if {![info exists scan_by_clock_leaf]} {
  set scan_by_clock_leaf 0
}

# Scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}
foreach domain [dict keys $domains] {
  if {![dict exists $scan_chains $domain]} {
    error "scan_stitch: [llength [dict get $domains $domain]] scan flops on clock '$domain', which has no chains"
  }
}

# Member of a list of flops nearest a port, skipping names that match the patterns
proc nearest_to_port {block members port_name skip} {
  set box [[$block findBTerm $port_name] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_distance 0
  set index 0
  foreach inst $members {
    if {![matches_any [$inst getName] $skip]} {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

# Order flops along horizontal bands of the core, alternating direction
# Each entry of the list is {instance x y}. The first band runs east.
proc serpentine {entries band_height y_origin {first_direction 1}} {
  set keyed {}
  foreach entry $entries {
    lassign $entry item x y
    set band [expr {int(floor(($y - $y_origin) / $band_height))}]
    set along [expr {($band % 2 ? -1 : 1) * $first_direction * $x}]
    lappend keyed [list $band $along $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Order each domain's flops along horizontal bands, alternating direction, and cut the order into
# as many chains of equal length as the domain has, so that each chain covers one stretch of the core.
# Once the clock tree is built, the flops of one clock leaf follow each other instead: the leaves are
# ordered by their centres, and each leaf's flops by location. Neighbours on one leaf see almost no
# skew, so their scan links need no hold buffers.
set band_height [ord::microns_to_dbu 5.4]
set leaf_band_height [ord::microns_to_dbu 10.8]
set report [open $build_dir/reports/scan_chains.txt w]
dict for {domain chains} $scan_chains {
  if {$scan_by_clock_leaf} {
    set leaves {}
    foreach inst [dict get $domains $domain] {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres {}
    dict for {leaf members} $leaves {
      set x_total 0
      set y_total 0
      foreach inst $members {
        lassign [$inst getLocation] x y
        incr x_total $x
        incr y_total $y
      }
      lappend centres [list $leaf [expr {$x_total / [llength $members]}] [expr {$y_total / [llength $members]}]]
    }
    set ordered {}
    set leaf_index 0
    set leaf_order [serpentine $centres $leaf_band_height [$core yMin]]
    foreach leaf $leaf_order {
      set entries {}
      foreach inst [dict get $leaves $leaf] {
        lassign [$inst getLocation] x y
        lappend entries [list $inst $x $y]
      }
      lassign [lsearch -exact -inline -index 0 $centres $leaf] -> x y
      set direction [expr {(int(floor(($y - [$core yMin]) / $leaf_band_height)) % 2) ? -1 : 1}]
      lappend ordered {*}[serpentine $entries $band_height [$core yMin] $direction]
    }
    puts "scan_stitch: $domain flops on [dict size $leaves] clock leaves"
  } else {
    set entries {}
    foreach inst [dict get $domains $domain] {
      lassign [$inst getLocation] x y
      lappend entries [list $inst $x $y]
    }
    set ordered [serpentine $entries $band_height [$core yMin]]
  }
  if {$scan_chain_end eq "south"} {
    set ordered [lreverse $ordered]
  }
  set total [llength $ordered]
  set count [llength $chains]

  # Stitch each chain from scan_in to scan_out
  set start 0
  set index 0
  set released {}
  foreach chain $chains {
    set end [expr {($index + 1) * $total / $count}]
    set members [lrange $ordered $start [expr {$end - 1}]]
    set start $end
    incr index

    # Begin and end the chain on the flops nearest its ports
    # A chain that ends far from its scan_out pin puts a long wire behind the block's clock-to-output
    # arc, which the next level then has to carry in func as well.
    if {$scan_chain_end eq "port"} {
      set first [nearest_to_port $block $members "scan_in\[$chain\]" {}]
      set members [linsert [lreplace $members $first $first] 0 [lindex $members $first]]
      set last [nearest_to_port $block [lrange $members 1 end] "scan_out\[$chain\]" $scan_sync_first]
      if {$last >= 0} {
        incr last
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
      }
    }

    # End the chain on its last flop that is no synchronizer's first stage
    set keep [expr {[llength $members] - 1}]
    while {$keep >= 0 && [matches_any [[lindex $members $keep] getName] $scan_sync_first]} {
      incr keep -1
    }
    if {$keep < 0} {
      error "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $keep $keep] [list [lindex $members $keep]]]

    # Join the flops, each one's QN to the next one's SI, so the chain inverts at every stage
    # A restitch starts behind the scan_in port's buffer and notes the buffers that may lose their loads.
    set previous [port_net $block "scan_in\[$chain\]"]
    if {$scan_by_clock_leaf} {
      set previous [through_port_buffers $previous]
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne "NULL"} {
        $si disconnect
        foreach iterm [$old getITerms] {
          if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend released [[$iterm getInst] getName]
          }
        }
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $previous
      }
    }

    # Drive scan_out from the last flop, through the buffers in front of the port, and remove the
    # tie cell and buffers that drove the port before, so that no net named like the port keeps a
    # second driver in a written netlist
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set buffer_input [port_buffer_input $out_port]
    if {$buffer_input ne ""} {
      set old_net [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $previous
    } else {
      set old_net [$out_port getNet]
      $out_port disconnect
      $out_port connect $previous
    }
    # A restitch after the tree leaves load-less buffers to the global routing stage (see below).
    if {!$scan_by_clock_leaf} {
      remove_dead_drivers $old_net
    }
    puts "scan_stitch: chain $chain on $domain, [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
    puts $report "$chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  }

  # Count the buffers that drove only old scan links
  # They stay until the global routing stage removes them in a session of its own. Removed in the
  # tree stage's session, they left the resizer holding their pins (ORD-2018 in repair_design).
  set unloaded 0
  foreach name [lsort -unique $released] {
    set output [[[$block findInst $name] getFirstOutput] getNet]
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      incr unloaded
    }
  }
  if {$unloaded} {
    puts "scan_stitch: $unloaded buffers of the old scan links left without loads"
  }
}
close $report
