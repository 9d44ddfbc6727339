# Top global route

source flow/lib/load.tcl

# Route the placed design, or a later stage named by ROUTE_STAGE
# A stage that the flow has routed already, such as 8_grt, keeps its routes and only gets the table.
set route_stage 6_place
if {[info exists ::env(ROUTE_STAGE)]} {
  set route_stage $::env(ROUTE_STAGE)
  set ::clock_tree_built 1
}
load_stage $build_dir/$route_stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set routed 1
    break
  }
}

# Route, with a few rounds of rip-up
# Each round takes minutes at this size, and the overflow that stays shows where the lanes jam.
if {!$routed} {
  foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $build_dir/reports/global_route_congestion_$route_stage.rpt -congestion_iterations 30 \
    -allow_congestion -verbose
  write_db $build_dir/global_route_$route_stage.odb
} else {
  puts "global_route: $route_stage is routed already"
}

# Spine between the two partition columns
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "traversal_partition"} {
    lappend partitions $inst
  }
}
set spine_west 0
set spine_east [[$block getDieArea] xMax]
set rows {}
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
    lappend rows [list [$box yMin] [$box yMax]]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
set rows [lsort -integer -index 0 $rows]

# Cuts through each row's middle and each channel's middle
set cuts {}
foreach row $rows {
  lappend cuts [expr {([lindex $row 0] + [lindex $row 1]) / 2}]
}
foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
  lappend cuts [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
}
set cuts [lsort -integer $cuts]

# Span of every signal net
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set low {}
  set high {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set low [expr {$low eq "" ? $y : min($low, $y)}]
    set high [expr {$high eq "" ? $y : max($high, $y)}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set low [expr {$low eq "" ? $y : min($low, $y)}]
    set high [expr {$high eq "" ? $y : max($high, $y)}]
  }
  if {$low ne ""} {
    lappend spans [list $low $high]
  }
}

# Shapes that take vertical tracks: obstructions, which hold the keep-out, and supply straps
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Free tracks of a layer between two x positions at a height
# A track counts as taken when a blocking shape crossing the height lies within one pitch of it.
proc free_tracks {layer_name low high y} {
  global block tech blocked
  set layer [$tech findLayer $layer_name]
  set pitch [$layer getPitch]
  set shapes {}
  if {[dict exists $blocked $layer_name]} {
    foreach shape [dict get $blocked $layer_name] {
      lassign $shape left bottom right top
      if {$bottom <= $y && $top >= $y && $right > $low - $pitch && $left < $high + $pitch} {
        lappend shapes [list [expr {$left - $pitch}] [expr {$right + $pitch}]]
      }
    }
  }
  set count 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x < $low || $x > $high} {
      continue
    }
    set free 1
    foreach shape $shapes {
      if {$x > [lindex $shape 0] && $x < [lindex $shape 1]} {
        set free 0
        break
      }
    }
    incr count $free
  }
  return $count
}

# Nets whose global route crosses each cut, by vertical layer and by spine or column
set die_east [[$block getDieArea] xMax]
set used {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set seen {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer_name [[$guide getLayer] getName]
    if {$layer_name ni {M3 M5 M7}} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set region [expr {$x > $spine_west && $x < $spine_east ? "spine" : "columns"}]
    foreach cut $cuts {
      if {[$box yMin] < $cut && [$box yMax] > $cut} {
        dict set seen [list $cut $layer_name $region] 1
      }
    }
  }
  foreach key [dict keys $seen] {
    dict incr used $key
  }
}

# Print the cut table
# Each cell holds the nets routed across the cut and, after the slash, the free tracks.
proc used_at {key} {
  global used
  return [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
}
puts "global_route: cut table"
puts [format "%10s %8s %12s %12s %12s %12s %14s" "cut y um" "signals" "spine M3" "spine M5" "spine M7" "columns M7" "spine in all"]
foreach cut $cuts {
  set signals 0
  foreach span $spans {
    if {[lindex $span 0] < $cut && [lindex $span 1] > $cut} {
      incr signals
    }
  }
  set cells {}
  set spine_used 0
  set spine_free 0
  foreach layer_name {M3 M5 M7} {
    set free [free_tracks $layer_name $spine_west $spine_east $cut]
    set nets [used_at [list $cut $layer_name spine]]
    lappend cells "$nets/$free"
    incr spine_used $nets
    incr spine_free $free
  }
  set column_free [expr {[free_tracks M7 0 $spine_west $cut] + [free_tracks M7 $spine_east $die_east $cut]}]
  lappend cells "[used_at [list $cut M7 columns]]/$column_free"
  puts [format "%10.1f %8d %12s %12s %12s %12s %14s" [ord::dbu_to_microns $cut] $signals {*}$cells "$spine_used/$spine_free"]
}
