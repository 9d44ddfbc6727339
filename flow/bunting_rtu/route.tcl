# Top detailed routing stage

source flow/lib/load.tcl

# Open the globally routed design
lappend vt_list SLVT
lappend vt_tags SL
set ::clock_tree_built 1
load_stage $build_dir/8_grt.odb

# Propagate the tree's clocks
# Once the tree stage has stored the reference pin, the constraints count port delays from it, and
# that branch leaves the clocks ideal.
set_propagated_clock [all_clocks]

# Align the keep-out's obstructions with the routing tracks
# The keep-out's edges fall between tracks, so that the wire on the first track outside an edge
# touched it or came too close, and T12's last 10 violations all lay at its north-east corner. Each
# edge across a layer's tracks moves out to where the first clean track's wire keeps the layer's
# spacing, so that the track in between lies inside. The keep-out grows by less than one pitch.
set block [ord::get_db_block]
foreach obstruction [lrange [$block getObstructions] 0 end] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  set grid [$block findTrackGrid $layer]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
    set low [$box xMin]
    set high [$box xMax]
  } else {
    set tracks [$grid getGridY]
    set low [$box yMin]
    set high [$box yMax]
  }
  set new_low $low
  set new_high $high
  foreach track $tracks {
    if {$track + $clearance <= $low} {
      set new_low [expr {$track + $clearance}]
    }
    if {$track - $clearance >= $high} {
      set new_high [expr {$track - $clearance}]
      break
    }
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    set corners [list $new_low [$box yMin] $new_high [$box yMax]]
  } else {
    set corners [list [$box xMin] $new_low [$box xMax] $new_high]
  }
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $layer {*}$corners
  puts [format "route: keep-out on %s from %.3f-%.3f to %.3f-%.3f um across its tracks" [$layer getName] \
    [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] [ord::dbu_to_microns $new_low] [ord::dbu_to_microns $new_high]]
}

# Detailed route
# The router's passes stop at the thirtieth. T12 came down to 10 violations in its twenty-first pass,
# all at the keep-out's north-east corner, and held there for twenty more passes of up to 26 minutes
# each. The repair step that follows routes the nets that its markers name once more.
detailed_route -output_drc $build_dir/reports/8_route_drc.rpt -drc_report_iter_step 10 -droute_end_iter 30 -verbose 1

# Check antennas on the routed wires
check_antennas -report_file $build_dir/reports/8_antennas.txt
global_connect

write_db $build_dir/8_route.odb

# Reports
set report_stage 8_route
source flow/lib/report.tcl
