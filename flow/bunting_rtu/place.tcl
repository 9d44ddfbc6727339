# Top global placement

source flow/lib/load.tcl
load_stage $build_dir/4_scan.odb
source flow/$design/clock.tcl

# Fence the result return
source flow/$design/fence.tcl

# Take out the keep-out row's placement blockage while the placer runs
# The placer counts every blockage as fixed area inside the fence, which leaves the fence no room.
# The row has no rows of sites, so no cell is placed there either way.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# Place the cells around the fixed partitions
global_placement -density $place_density -timing_driven -routability_driven

# Restore the blockages
foreach box $blockages {
  odb::dbBlockage_create $block {*}$box
}

# Lift the fence
# The fence only guides global placement. Repair and tree buffers join no group, and the legalizer
# would push those that land in it out of it, so the later stages legalize without it.
odb::dbRegion_destroy $region
puts "fence: lifted after global placement, [llength $blockages] blockages restored"

# Stitch the scan chains by location
source flow/lib/scan_stitch.tcl

# Join the placer's buffers to the supplies
global_connect

# Report timing at the slow corner before repair
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/5_gpl.odb
