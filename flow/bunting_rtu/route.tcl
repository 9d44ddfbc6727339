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
# spacing, so that the track in between lies inside.
# A shape as wide as the keep-out takes the wide-metal spacing of the layer's table (72 nm on M4 to
# M6 against 24 to 32 nm), and T13's last violation was an M4 wire 24 nm from the edge, on a track
# that the router could neither use nor leave. So the obstruction first grows on every side by the
# difference between the two spacings and is then given the layer's minimum width as its width for
# the spacing rules: every wire keeps the wide-metal spacing from the keep-out's own edge, and the
# tracks in between lie inside. The keep-out grows by less than three pitches.
set block [ord::get_db_block]
foreach obstruction [lrange [$block getObstructions] 0 end] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  set grid [$block findTrackGrid $layer]
  set narrow [expr {min([$box getDX], [$box getDY])}]
  set long [expr {max([$box getDX], [$box getDY])}]
  set grow [expr {max(0, [$layer getSpacing $narrow $long] - [$layer getSpacing])}]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set x_low [expr {[$box xMin] - $grow}]
  set x_high [expr {[$box xMax] + $grow}]
  set y_low [expr {[$box yMin] - $grow}]
  set y_high [expr {[$box yMax] + $grow}]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
    set low $x_low
    set high $x_high
  } else {
    set tracks [$grid getGridY]
    set low $y_low
    set high $y_high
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
    set corners [list $new_low $y_low $new_high $y_high]
    set old_low [$box xMin]
    set old_high [$box xMax]
  } else {
    set corners [list $x_low $new_low $x_high $new_high]
    set old_low [$box yMin]
    set old_high [$box yMax]
  }
  odb::dbObstruction_destroy $obstruction
  set grown [odb::dbObstruction_create $block $layer {*}$corners]
  if {$grow > 0} {
    $grown setEffectiveWidth [$layer getWidth]
  }
  puts [format "route: keep-out on %s from %.3f-%.3f to %.3f-%.3f um across its tracks, %.3f um wider along them" \
    [$layer getName] [ord::dbu_to_microns $old_low] [ord::dbu_to_microns $old_high] [ord::dbu_to_microns $new_low] \
    [ord::dbu_to_microns $new_high] [ord::dbu_to_microns $grow]]
}

# Detailed route
# The router's passes stop at the thirtieth. T12 came down to 10 violations in its twenty-first pass,
# all at the keep-out's north-east corner, and held there for twenty more passes of up to 26 minutes
# each. The repair step that follows routes the nets that its markers name once more. This stage
# writes a database and report of its own, so that a failed repair step does not remove them.
detailed_route -output_drc $build_dir/reports/8_route_router_drc.rpt -drc_report_iter_step 10 -droute_end_iter 30 -verbose 1

# Check antennas on the routed wires
check_antennas -report_file $build_dir/reports/8_antennas.txt
global_connect

write_db $build_dir/8_route_router.odb

# Reports
set report_stage 8_route_router
source flow/lib/report.tcl
