# Top power grid stage

source flow/lib/load.tcl
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and spine straps
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer settings} [list M5 $pdn_m5 M6 $pdn_m6] {
  dict with settings {
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}

# M7 straps over the spine and channels
dict with pdn_m7 {
  add_pdn_stripe -grid top -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# M8 straps in the order of the rail pattern, repeated up the die
dict with pdn_m8 {
  set period [expr {[llength $rails] * ($width + $spacing)}]
  add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing -pitch $period -offset $offset -nets $rails
}

# Bump columns 50 um apart, alternating VDD and VSS, with VDD at the die centre
set bump_pitch 50.0
set pad_size 16.0
set edge_margin 8.0
set centre_x [expr {$die_width / 2}]
set reach [expr {int(($centre_x - $edge_margin - $pad_size / 2) / $bump_pitch)}]
for {set column [expr {-$reach}]} {$column <= $reach} {incr column} {
  set x [expr {$centre_x + $column * $bump_pitch}]
  set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]

  # Fill each pad with four straps, since an M9 wire may be at most 2 um wide, and widen the
  # column by two more on each side
  foreach shift {-16.8 -12.0 -7.2 -2.4 2.4 7.2 12.0 16.8} {
    add_pdn_stripe -grid top -layer M9 -width 1.6 -offset [expr {$x + $shift}] -pitch $bump_pitch -number_of_straps 1 -nets $net
  }
}

# Vias, with cut pitches that keep V6 and V8 cuts apart
# V7 arrays at the rule's least pitch put about 175 cuts in every crossing of an M7 and an M8
# strap, 4.9 million in all, mostly over the partitions, and the detailed router holds every one in
# memory. Three times that pitch leaves about 26 cuts a crossing and 0.7 million in all.
# The rails' V1 arrays at the least pitch gave 4.4 million cuts, about half of what the detailed
# router keeps for each spine tile that it has routed. A cut every 0.54 um leaves 0.3 million, and
# no point of a rail lies more than 0.27 um from one.
add_pdn_connect -grid top -layers {M1 M2} -cut_pitch 0.54
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.234
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins on M6 joined to M8 by M7 straps of their own
# A lane on M7 over a partition could leave it only through a channel, so the lanes keep to the spine
# and the straps over the partitions are much denser than over the spine.
define_pdn_grid -macro -cells traversal_partition -name partition -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
dict with pdn_m7_partition {
  add_pdn_stripe -grid partition -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch 0.234

# Build the grid, with its straps held a micron clear of the keep-out
# pdngen ends the M5 and M6 straps at the keep-out's obstructions, 0.17 um off its edge, and the M7
# strap that runs beside the east edge took V6 arrays on their ends there. The detailed router's
# last markers lay at those corners, in the gap between the keep-out and the strap ends. Larger
# obstructions of the same layers stand in for the keep-out's while pdngen runs.
set strap_clearance [ord::microns_to_dbu 1.0]
set clearance_obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend clearance_obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
    [expr {[$box xMin] - $strap_clearance}] [expr {[$box yMin] - $strap_clearance}] \
    [expr {[$box xMax] + $strap_clearance}] [expr {[$box yMax] + $strap_clearance}]]
}
pdngen
foreach obstruction $clearance_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Clip the M9 straps and their pins, which pdngen carries 9 nm past the die's edge, back to the die
set die_box [$block getDieArea]

# Corners of a box cut back to the die's height
proc clipped {box die_box} {
  return [list [$box xMin] [expr {max([$box yMin], [$die_box yMin])}] [$box xMax] [expr {min([$box yMax], [$die_box yMax])}]]
}

# Replace each shape that reaches past the die
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [clipped $box $die_box] ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        set corners [clipped $box $die_box]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $layer {*}$corners $shape
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      set boxes [lmap box [$pin getBoxes] {list [$box getTechLayer] {*}[clipped $box $die_box]}]
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      foreach box $boxes {
        odb::dbBox_create $pin {*}$box
      }
      $pin setPlacementStatus FIRM
    }
  }
}

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/3_pdn.odb
