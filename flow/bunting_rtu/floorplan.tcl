# Top floorplan

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# Partition outline
set partitions [macros_of traversal_partition]
if {[llength $partitions] != 6} {
  error "floorplan: found [llength $partitions] partitions, expected 6"
}
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

# Row pitch of the partitions
# Keep each partition's origin on a multiple of 0.192 um, where the M4 and M6 tracks of the top and
# the partition coincide, so that the partition's pins stay on the top's tracks.
set track_period 0.192
set row_pitch [expr {floor(($partition_height + $channel_height) / $track_period) * $track_period}]
set channel [expr {$row_pitch - $partition_height}]

# Die from two partition columns beside the spine and three rows
set die_width [expr {ceil((2 * $partition_width + $spine_width) / $site_width) * $site_width}]
set die_height [expr {ceil((2 * $row_pitch + $partition_height) / $row_height) * $row_height}]
set spine [expr {$die_width - 2 * $partition_width}]
initialize_floorplan -site $place_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um, channels %.3f um" \
  $partition_width $partition_height $die_width $die_height $spine $channel]

# Partitions 0 to 2 west of the spine, 3 to 5 mirrored east of it, each from south to north
foreach name $partitions {
  set number [lsearch -exact $partitions $name]
  if {$number < 3} {
    set x 0.0
    set orientation R0
  } else {
    set x [expr {$partition_width + $spine}]
    set orientation MY
  }
  set y [expr {($number % 3) * $row_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s from (%.3f, %.3f) to (%.3f, %.3f)" $name $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Keep-out on the spine's centre line, centred on the channel between the middle and north rows
set keepout_x [expr {$die_width / 2}]
set keepout_y [expr {2 * $row_pitch - $channel / 2}]
set keepout [list [expr {$keepout_x - $keepout_size / 2}] [expr {$keepout_y - $keepout_size / 2}] \
  [expr {$keepout_x + $keepout_size / 2}] [expr {$keepout_y + $keepout_size / 2}]]
lassign [lmap value $keepout {ord::microns_to_dbu $value}] keepout_left keepout_bottom keepout_right keepout_top
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $keepout_left $keepout_bottom $keepout_right $keepout_top
}
puts "floorplan: keep-out from ([lindex $keepout 0], [lindex $keepout 1]) to ([lindex $keepout 2], [lindex $keepout 3])"

# Keep the keep-out's row free of cells
# Every lane past the keep-out runs in the 25 um strips beside it or on M7 above it. Cells placed
# in the strips take the tracks that the lanes need, and the global route overflowed there, so no
# row crosses the keep-out's height, and a placement blockage covers it across the die, reaching
# keepout_halo beyond the keep-out at both ends.
set halo [ord::microns_to_dbu $keepout_halo]
set band_bottom [expr {$keepout_bottom - $halo}]
set band_top [expr {$keepout_top + $halo}]
set die [$block getDieArea]
odb::dbBlockage_create $block [$die xMin] $band_bottom [$die xMax] $band_top
puts [format "floorplan: no cells from y %.3f to %.3f um" [ord::dbu_to_microns $band_bottom] [ord::dbu_to_microns $band_top]]

# Cut rows under the partitions
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# Remove the rows in the keep-out's row
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $band_bottom && [$box yMin] < $band_top} {
    odb::dbRow_destroy $row
  }
}

# Drop the rows on the die edge, whose rails would stick out of the die
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}
puts "floorplan: [llength [$block getRows]] rows"

# Taps
# ASAP7 needs a tap within 30 um of every cell along both of its wells.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2.0 -halo_width_y 2.0

# Spread ports in the given order over every other track of the given layers along the north or
# south edge, each layer between its own two x positions in um, and off the bands {layer low high}
proc place_edge_pins {names edge spans bands} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]

  # Collect the free tracks
  set candidates {}
  foreach {layer x_low x_high} $spans {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    lassign [$grid getGridX] first second
    set pitch [expr {2 * ($second - $first)}]
    set track [expr {$first + int(ceil(double([ord::microns_to_dbu $x_low] - $first) / $pitch)) * $pitch}]
    while {$track <= [ord::microns_to_dbu $x_high]} {
      set x [ord::dbu_to_microns $track]
      set free 1
      foreach band $bands {
        lassign $band band_layer band_low band_high
        if {$band_layer eq $layer && $x >= $band_low && $x <= $band_high} {
          set free 0
        }
      }
      if {$free} {
        lappend candidates [list $x $layer]
      }
      incr track $pitch
    }
  }
  set candidates [lsort -real -index 0 $candidates]
  set count [llength $names]
  set available [llength $candidates]
  if {$available < $count} {
    error "place_edge_pins: $count pins need as many tracks on the $edge edge, found $available"
  }

  # Place the pins evenly over the tracks
  set pin_length 0.18
  set y [expr {$edge eq "north" ? [ord::dbu_to_microns [$die yMax]] - $pin_length / 2 : [ord::dbu_to_microns [$die yMin]] + $pin_length / 2}]
  set index 0
  foreach name $names {
    lassign [lindex $candidates [expr {int(($index + 0.5) * $available / $count)}]] x layer
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $pin_length] -force_to_die_boundary
    incr index
  }
  puts "floorplan: $count pins on the $edge edge over $available tracks"
}

# Ports over the spine
# Pipe ports take the north edge, all other ports the south edge, each bus in bit order. The spine
# has tracks enough on M3, M5 and M7 for either edge. A pin on M7 over a partition could leave it
# only northward or southward, since the partition blocks every horizontal layer below, so no pin
# goes there.
set spine_west $partition_width
set spine_east [expr {$partition_width + $spine}]
set clearance 0.5
set spans {}
foreach layer {M3 M5 M7} {
  lappend spans $layer [expr {$spine_west + $clearance}] [expr {$spine_east - $clearance}]
}
set north {}
foreach pipe {0 1 2} {
  set north [concat $north [port_bits pipe${pipe}_req_ready] [port_bits pipe${pipe}_req_valid] \
    [port_bits pipe${pipe}_req_data*] [port_bits pipe${pipe}_rsp_ready] [port_bits pipe${pipe}_rsp_valid] \
    [port_bits pipe${pipe}_rsp_data*]]
}
set south [concat [port_bits transform_req_ready] [port_bits transform_req_valid] [port_bits transform_req_data*] \
  [port_bits transform_rsp_ready] [port_bits transform_rsp_valid] [port_bits transform_rsp_data*] \
  [port_bits ray_in_ready] [port_bits ray_in_valid] [port_bits ray_in_data*] \
  [port_bits clk] [port_bits rst_n] [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*] \
  [port_bits apb_pclk] [port_bits apb_presetn] [port_bits apb_psel] [port_bits apb_penable] [port_bits apb_pwrite] \
  [port_bits apb_paddr*] [port_bits apb_pwdata*] [port_bits apb_prdata*] [port_bits apb_pready] [port_bits apb_pslverr] \
  [port_bits hit_out_ready] [port_bits hit_out_valid] [port_bits hit_out_data*]]

# Check that every port has its edge
set ports [llength [get_ports *]]
if {$ports != [llength $north] + [llength $south]} {
  error "floorplan: $ports ports, but the edges hold [expr {[llength $north] + [llength $south]}]"
}

# Supply strap bands on M5 and M7
# Keep pins off the tracks where the grid's straps reach the die edge.
set bands {}
foreach {layer settings} [list M5 $pdn_m5 M7 $pdn_m7] {
  dict with settings {
    for {set x $offset} {$x < $die_width} {set x [expr {$x + $pitch}]} {
      foreach centre [list $x [expr {$x + $width + $spacing}]] {
        lappend bands [list $layer [expr {$centre - $width / 2 - 0.1}] [expr {$centre + $width / 2 + 0.1}]]
      }
    }
  }
}

# Place the ports
place_edge_pins $north north $spans $bands
place_edge_pins $south south $spans $bands
