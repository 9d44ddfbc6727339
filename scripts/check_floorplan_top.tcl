# Top floorplan and scan check

source flow/lib/setup.tcl
set design bunting_rtu
source flow/$design/setup.tcl
source scripts/bumps.tcl
set failures 0

# Count and print a finding
proc verdict {ok message} {
  global failures
  set message [string trimright $message]
  if {$ok} {
    puts "check_floorplan_top: pass  $message"
  } else {
    puts "check_floorplan_top: FAIL  $message"
    incr failures
  }
}

proc note {message} {
  puts "check_floorplan_top: note  $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# Boxes as {left bottom right top} in dbu
proc overlaps {box area} {
  lassign $box left bottom right top
  lassign $area area_left area_bottom area_right area_top
  return [expr {$left < $area_right && $right > $area_left && $bottom < $area_top && $top > $area_bottom}]
}

proc touches {box area} {
  lassign $box left bottom right top
  lassign $area area_left area_bottom area_right area_top
  return [expr {$left <= $area_right && $right >= $area_left && $bottom <= $area_top && $top >= $area_bottom}]
}

proc covers {box area} {
  lassign $box left bottom right top
  lassign $area area_left area_bottom area_right area_top
  return [expr {$left <= $area_left && $bottom <= $area_bottom && $right >= $area_right && $top >= $area_top}]
}

# Distance in dbu between two boxes that do not overlap
proc distance {box area} {
  lassign $box left bottom right top
  lassign $area area_left area_bottom area_right area_top
  set dx [expr {max(0, $area_left - $right, $left - $area_right)}]
  set dy [expr {max(0, $area_bottom - $top, $bottom - $area_top)}]
  return [expr {sqrt($dx * $dx + $dy * $dy)}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc microns {box} {
  return [format "(%.3f, %.3f) to (%.3f, %.3f)" {*}[lmap value $box {um $value}]]
}

# Open the database
set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "check_floorplan_top: FAIL  no database $database"
  exit 1
}
puts "check_floorplan_top: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getName] ne $top} {
  puts "check_floorplan_top: FAIL  $database holds [$block getName], not $top"
  exit 1
}

# Stage of the database
# Chains are stitched at global placement and signal wires drawn at detailed routing.
set stages {2_floorplan 3_pdn 4_scan 5_gpl 6_place 7_cts 8_grt 8_route_router 8_route 8_wire 8_eco 9_final}
set stage [file rootname [file tail $database]]
set stage_index [lsearch -exact $stages $stage]
verdict [expr {$stage_index >= 0}] "stage $stage of $database is one of the flow's"
set grid_built [expr {$stage_index >= [lsearch $stages 3_pdn]}]
set flops_swapped [expr {$stage_index >= [lsearch $stages 4_scan]}]
set chains_stitched [expr {$stage_index >= [lsearch $stages 5_gpl]}]
set wires_routed [expr {$stage_index >= [lsearch $stages 8_route_router]}]

# Settings
# The channels, the keep-out and the routing layers are the specification's figures.
verdict [expr {$channel_height <= 10.0}] "channel_height $channel_height um in the settings (at most 10)"
verdict [expr {$keepout_size == 30.0}] "keep-out $keepout_size x $keepout_size um in the settings (30 x 30)"
verdict [expr {$max_routing_layer eq "M7"}] "flow routes M1 to $max_routing_layer (M7)"

# Outline from the settings and the partition's abstract
# Partition rows stand on a multiple of 0.192 um, where the M4 and M6 tracks of both levels coincide.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "traversal_partition"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $partitions]
set partition_names [lmap inst $partitions {$inst getName}]
set expected_names [lmap number {0 1 2 3 4 5} {string cat u_partition_ $number}]
verdict [expr {$partition_names eq $expected_names}] "six partitions u_partition_0 to u_partition_5 ([llength $partitions]: [lrange $partition_names 0 5])"
if {$partition_names ne $expected_names} {
  puts "check_floorplan_top: $failures findings FAILED"
  exit 1
}
set master [[lindex $partitions 0] getMaster]
set partition_width [$master getWidth]
set partition_height [$master getHeight]
set site_width 0
set row_height 0
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $place_site]
  if {$site ne "NULL"} {
    set site_width [$site getWidth]
    set row_height [$site getHeight]
  }
}
verdict [expr {$site_width > 0}] "site $place_site of [um $site_width] x [um $row_height] um"
set track_period [dbu 0.192]
set row_pitch [expr {($partition_height + [dbu $channel_height]) / $track_period * $track_period}]
set channel [expr {$row_pitch - $partition_height}]
set die_width [expr {(2 * $partition_width + [dbu $spine_width] + $site_width - 1) / $site_width * $site_width}]
set die_height [expr {(2 * $row_pitch + $partition_height + $row_height - 1) / $row_height * $row_height}]
set spine [expr {$die_width - 2 * $partition_width}]
set die [corners [$block getDieArea]]
verdict [expr {$die eq [list 0 0 $die_width $die_height]}] [format "die %s, %.3f x %.3f um from the settings and the %.3f x %.3f um partition" \
  [microns $die] [um $die_width] [um $die_height] [um $partition_width] [um $partition_height]]

# Partitions
# Columns stand at the die's west and east edges, each from south to north, with the spine between.
foreach inst $partitions {
  set name [$inst getName]
  set number [string index $name end]
  set row [expr {$number % 3}]
  if {$number < 3} {
    set side west
    set expected_x 0
    set expected_orient R0
  } else {
    set side east
    set expected_x [expr {$partition_width + $spine}]
    set expected_orient MY
  }
  set box [corners [$inst getBBox]]
  set expected [list $expected_x [expr {$row * $row_pitch}] [expr {$expected_x + $partition_width}] [expr {$row * $row_pitch + $partition_height}]]
  verdict [expr {$box eq $expected && [$inst getOrient] eq $expected_orient && [$inst isFixed]}] \
    [format "%s %s %s from (%.3f, %.3f), row %d of 3 %s of the spine (%s, fixed, from (%.3f, %.3f))" $name [$inst getOrient] \
      [$inst getPlacementStatus] [um [lindex $box 0]] [um [lindex $box 1]] [expr {$row + 1}] $side $expected_orient \
      [um [lindex $expected 0]] [um [lindex $expected 1]]]
}

# Channels between the rows of each column
foreach column {{0 1 2} {3 4 5}} {
  foreach lower [lrange $column 0 1] upper [lrange $column 1 2] {
    set south [$block findInst u_partition_$lower]
    set north [$block findInst u_partition_$upper]
    if {$south eq "NULL" || $north eq "NULL"} {
      verdict 0 "channel between u_partition_$lower and u_partition_$upper: partition missing"
      continue
    }
    set gap [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]
    verdict [expr {$gap >= 0 && $gap <= [dbu 10.0]}] [format "channel between u_partition_%d and u_partition_%d %.3f um wide (0 to 10)" $lower $upper [um $gap]]
  }
}
set west_edge [lindex [corners [[$block findInst u_partition_1] getBBox]] 2]
set east_edge [lindex [corners [[$block findInst u_partition_4] getBBox]] 0]
note [format "spine %.3f um from x %.3f to %.3f um" [um [expr {$east_edge - $west_edge}]] [um $west_edge] [um $east_edge]]

# Keep-out from the settings
set keepout_x [expr {$die_width / 2}]
set keepout_y [expr {2 * $row_pitch - $channel / 2}]
set half [expr {[dbu $keepout_size] / 2}]
set keepout [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]]
set spine_centre [expr {($west_edge + $east_edge) / 2}]
set channel_centre [expr {([[[$block findInst u_partition_1] getBBox] yMax] + [[[$block findInst u_partition_2] getBBox] yMin]) / 2}]
verdict [expr {$keepout_x == $spine_centre && $keepout_y == $channel_centre}] [format "keep-out %s centred on the spine at x %.3f um and the north channel at y %.3f um, %.3f um north of the die centre" \
  [microns $keepout] [um $spine_centre] [um $channel_centre] [um [expr {$keepout_y - $die_height / 2}]]]

# Placement blockage
set blockage ""
foreach candidate [$block getBlockages] {
  set box [corners [$candidate getBBox]]
  if {![$candidate isSoft] && [$candidate getMaxDensity] == 0 && [covers $box $keepout]} {
    set blockage $box
  }
}
verdict [expr {$blockage ne ""}] "placement blockage over the keep-out [expr {$blockage eq "" ? "missing" : "from [microns $blockage]"}]"

# Cells
# Global placement is not legal, so its movable cells are held to the keep-out from detailed placement on.
set intruders {}
set unlegalized {}
set placed 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  incr placed
  if {[overlaps [corners [$inst getBBox]] $keepout]} {
    if {$stage eq "5_gpl" && ![$inst isFixed]} {
      lappend unlegalized [$inst getName]
    } else {
      lappend intruders [$inst getName]
    }
  }
}
set crossing_rows 0
foreach row [$block getRows] {
  if {[overlaps [corners [$row getBBox]] $keepout]} {
    incr crossing_rows
  }
}
verdict [expr {![llength $intruders] && !$crossing_rows}] \
  "no cell in the keep-out: [llength $intruders] of $placed placed instances and $crossing_rows rows overlap it [lrange $intruders 0 4]"
if {$stage eq "5_gpl"} {
  note "[llength $unlegalized] movable cells of global placement overlap the keep-out before legalization [lrange $unlegalized 0 4]"
}

# Routing blockages on M1 to M6
# The route stage moves each edge out to the tracks, so a routed database holds larger ones.
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  set found ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [covers [corners $box] $keepout]} {
      set found [corners $box]
    }
  }
  verdict [expr {$found ne ""}] "routing blockage on $layer_name over the keep-out [expr {$found eq "" ? "missing" : "from [microns $found]"}]"
}

# Layers of a shape, as the routing levels of its lowest and highest metal
proc shape_levels {layer via} {
  if {$via ne "NULL"} {
    return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
  }
  set level [$layer getRoutingLevel]
  return [list $level $level]
}

# Supply and other special wires
# The grid's M5 and M6 straps run across the whole die and must stop outside the keep-out.
set metal_in_keepout {}
set high_signal {}
set above_keepout 0
set nearest ""
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [shape_levels NULL $via] low high
      } else {
        lassign [shape_levels [$box getTechLayer] NULL] low high
      }
      set shape [corners $box]
      if {!$supply && $high > 7} {
        lappend high_signal "[$net getName] special"
      }
      if {[overlaps $shape $keepout]} {
        if {$low < 7} {
          lappend metal_in_keepout "[$net getName] [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}] [microns $shape]"
        } else {
          incr above_keepout
        }
      } elseif {$low < 7} {
        set gap [distance $shape $keepout]
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
        }
      }
    }
  }
}
verdict [expr {![llength $metal_in_keepout]}] \
  "no special wire or via below M7 in the keep-out: [llength $metal_in_keepout] shapes, $above_keepout on M7 to M9 over it, [expr {$nearest eq "" ? "none below M7 on the die" : [format "the nearest below M7 %.3f um from it" [um [expr {round($nearest)}]]]}] [lrange $metal_in_keepout 0 2]"

# Signal wires
# Every segment and via of every routed net: none below M7 in the keep-out, none above M7 anywhere.
set routed 0
set signal_in_keepout {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [shape_levels NULL $via] low high
      } else {
        lassign [shape_levels [$shape getTechLayer] NULL] low high
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$high > 7} {
        lappend high_signal [$net getName]
      }
      if {$low < 7 && [overlaps $box $keepout]} {
        lappend signal_in_keepout "[$net getName] [microns $box]"
      }
    }
  }
}
if {$wires_routed} {
  verdict [expr {$routed > 0}] "$routed routed signal nets at $stage"
} else {
  note "$routed routed signal nets at $stage, which comes before detailed routing"
}
verdict [expr {![llength $signal_in_keepout]}] \
  "no signal wire or via below M7 in the keep-out: [llength $signal_in_keepout] shapes [lrange $signal_in_keepout 0 2]"

# Bumps
# Pads of 16 um stand on the grid's M9 straps where scripts/bumps.tcl finds them, and sign-off reads the
# committed feed points.
set pad_half 8.0
if {$grid_built} {
  set pads 0
  set touching {}
  set points_in 0
  if {[catch {bump_sources $block} sources]} {
    verdict 0 "bumps from the grid: $sources"
    set sources {}
  }
  dict for {net bumps} $sources {
    foreach bump $bumps {
      lassign $bump x y points
      incr pads
      set pad [list [dbu [expr {$x - $pad_half}]] [dbu [expr {$y - $pad_half}]] [dbu [expr {$x + $pad_half}]] [dbu [expr {$y + $pad_half}]]]
      if {[touches $pad $keepout]} {
        lappend touching "$net ($x, $y)"
      }
      foreach point $points {
        lassign $point layer point_x point_y
        set spot [list [dbu $point_x] [dbu $point_y] [dbu $point_x] [dbu $point_y]]
        if {[touches $spot $keepout]} {
          incr points_in
        }
      }
    }
  }
  verdict [expr {$pads > 0 && ![llength $touching] && !$points_in}] \
    "$pads bumps on the grid, [llength $touching] pads and $points_in feed points touching the keep-out [lrange $touching 0 2]"
} else {
  note "no grid at $stage, so bumps are checked in the committed feed points only"
}
set bump_file signoff/$top.bumps.toml
set points 0
set points_in {}
if {![file exists $bump_file]} {
  verdict 0 "no feed point file $bump_file"
} else {
  set handle [open $bump_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*\[\s*"(M[0-9]+)",\s*([-0-9.]+),\s*([-0-9.]+)\s*\],?\s*$} $line -> layer x y]} {
      incr points
      set spot [list [dbu $x] [dbu $y] [dbu $x] [dbu $y]]
      if {[touches $spot $keepout]} {
        lappend points_in "$layer $x $y"
      }
    } elseif {![regexp {^\s*(#.*|\[power\.sources\]|[A-Z]+ = \[|\]|)\s*$} $line]} {
      verdict 0 "$bump_file: line not understood: $line"
    }
  }
  close $handle
}
verdict [expr {$points > 0 && ![llength $points_in]}] "$points feed points in $bump_file, [llength $points_in] in the keep-out [lrange $points_in 0 2]"

# Pins
# Pipe ports take the north edge and every other signal port the south edge.
set north 0
set south 0
set groups {}
set misplaced {}
set high_pins {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^pipe[0-2]_} $name]} {
    set edge north
  } else {
    set edge south
    regexp {^([a-z]+)} $name -> group
    dict incr groups $group
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend unplaced $name
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set found [expr {[$box yMax] == [lindex $die 3] ? "north" : ([$box yMin] == [lindex $die 1] ? "south" : "inside")}]
      if {$found ne $edge} {
        lappend misplaced "$name $found"
      } elseif {$edge eq "north"} {
        incr north
      } else {
        incr south
      }
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_pins "$name [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {![llength $unplaced]}] "every signal port placed [lrange $unplaced 0 4]"
verdict [expr {![llength $misplaced]}] \
  "pipe ports on the north edge ($north pins), every other port on the south edge ($south pins: [join [lmap {group count} $groups {string cat $group " " $count}] {, }]) [lrange $misplaced 0 4]"

# Routing layers
verdict [expr {![llength $high_pins]}] "signal pins on M7 or below [lrange $high_pins 0 4]"
set high_signal [lsort -unique $high_signal]
verdict [expr {![llength $high_signal]}] "no signal wire above M7 in $routed routed nets, M8 and M9 supply only [lrange $high_signal 0 4]"

# Flops scanned
# Every flop is a scan flop from the swap stage on, except the reset synchronizers' flops, which take a
# reset port, through its input buffers, on their asynchronous reset.
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver getFirstInput] getNet]
  }
  return ""
}

if {$flops_swapped} {
  set plain {}
  set synchronizer {}
  set unlisted {}
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      lappend scan_flops $inst
    } elseif {[string match DFF* $master_name]} {
      set reset [$inst findITerm RESETN]
      if {$reset eq "NULL" || [driving_port [$reset getNet]] eq ""} {
        lappend plain "[$inst getName] $master_name"
        continue
      }
      lappend synchronizer [$inst getName]
      set excluded 0
      foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} {
          set excluded 1
        }
      }
      if {!$excluded} {
        lappend unlisted [$inst getName]
      }
    }
  }
  verdict [expr {[llength $scan_flops] > 0 && ![llength $plain]}] \
    "[llength $scan_flops] scan flops, no plain flop outside the [llength $synchronizer] reset synchronizer flops [lrange $plain 0 4]"
  if {[llength $unlisted]} {
    note "[llength $unlisted] reset synchronizer flops match no scan_exclude pattern ($scan_exclude) [lrange $unlisted 0 4]"
  }
}

# Next stop on a chain from a net: a scan_out port, a flop's SI pin or a partition's scan input
# Buffers and inverters that repair put on the way are followed.
proc next_in_chain {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] getName] eq "traversal_partition" && [string match scan_in* $pin]} {
        return [list partition "[$inst getName]/$pin"]
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return {}
}

if {!$chains_stitched} {
  note "chains are stitched at global placement, so $stage has none to trace"
} else {
  # Top chains
  # Follow each chain from scan_in through every SI and QN to scan_out.
  set chained 0
  dict for {domain chains} $scan_chains {
    foreach chain $chains {
      set port "scan_out\[$chain\]"
      set input [$block findBTerm "scan_in\[$chain\]"]
      set next [expr {$input eq "NULL" ? {} : [next_in_chain [$input getNet]]}]
      set length 0
      set last ""
      while {[lindex $next 0] eq "flop" && $length <= [llength $scan_flops]} {
        incr length
        set last [lindex $next 1]
        set next [next_in_chain [[$last findITerm QN] getNet]]
      }
      set first_stage 0
      foreach pattern $scan_sync_first {
        if {$last ne "" && [string match $pattern [$last getName]]} {
          set first_stage 1
        }
      }
      verdict [expr {$next eq [list port $port] && $length > 0 && !$first_stage}] \
        "chain $chain on $domain: $length flops from scan_in\[$chain\] to [expr {$next eq {} ? "nothing" : [lindex $next 1]}]"
      incr chained $length
    }
  }
  verdict [expr {$chained == [llength $scan_flops]}] "top chains hold $chained of [llength $scan_flops] scan flops"

  # Partition chains
  # Each partition's chains go from its own scan_in ports to its pins and back out, with no top flop between.
  set partition_chains 0
  foreach pin [$master getMTerms] {
    if {[regexp {^scan_in\[[0-9]+\]$} [$pin getName]]} {
      incr partition_chains
    }
  }
  foreach inst $partitions {
    set name [$inst getName]
    set number [string index $name end]
    set broken {}
    for {set index 0} {$index < $partition_chains} {incr index} {
      set chain [expr {$number * $partition_chains + $index}]
      set input [$block findBTerm "scan_in\[$chain\]"]
      set into [expr {$input eq "NULL" ? {} : [next_in_chain [$input getNet]]}]
      set output [$inst findITerm "scan_out\[$index\]"]
      set out_of [expr {$output eq "NULL" ? {} : [next_in_chain [$output getNet]]}]
      if {$into ne [list partition "$name/scan_in\[$index\]"]} {
        lappend broken "scan_in\[$chain\] reaches [expr {$into eq {} ? "nothing" : [lindex $into 1]}]"
      }
      if {$out_of ne [list port "scan_out\[$chain\]"]} {
        lappend broken "$name/scan_out\[$index\] reaches [expr {$out_of eq {} ? "nothing" : [lindex $out_of 1]}]"
      }
    }
    set first [expr {$number * $partition_chains}]
    set last [expr {$first + $partition_chains - 1}]
    verdict [expr {$partition_chains > 0 && ![llength $broken]}] \
      "$name chains $first to $last straight from scan_in to its pins and back to scan_out [lrange $broken 0 3]"
  }

  # Chain numbers against the scan ports
  # The partitions take the first chains in order and the top's own follow, each scan_in port once.
  set numbers {}
  for {set chain 0} {$chain < [llength $partitions] * $partition_chains} {incr chain} {
    lappend numbers $chain
  }
  set numbers [concat $numbers {*}[dict values $scan_chains]]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
      lappend ports $chain
    }
  }
  set expected_ports {}
  for {set chain 0} {$chain < [llength $ports]} {incr chain} {
    lappend expected_ports $chain
  }
  verdict [expr {[lsort -integer $numbers] eq $expected_ports && [lsort -integer $ports] eq $expected_ports}] \
    "[llength $numbers] chains, [llength $partitions] partitions of $partition_chains and [expr {[llength $numbers] - [llength $partitions] * $partition_chains}] of the top's own, on [llength $ports] scan_in ports"
}

# Utilization
# The specification sets no target for the top, so the figures are reported only.
set used 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$cell getWidth]] * [um [$cell getHeight]]}]
  set used [expr {$used + $area}]
  if {[$cell isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
note [format "utilization %.1f%% of the %.0f um2 core with the partitions, cells and taps %.0f um2 on the %.0f um2 outside them (%.1f%%)" \
  [expr {100.0 * $used / $core_area}] $core_area [expr {$used - $macro_area}] $free_area [expr {100.0 * ($used - $macro_area) / $free_area}]]

# Verdict
if {$failures} {
  puts "check_floorplan_top: $failures findings FAILED"
  exit 1
}
puts "check_floorplan_top: all passed"
