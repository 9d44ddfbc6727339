# Top settings

set top bunting_rtu
set clock_port clk

# Scan
# The top's own flops form chains 24 to 27 on clk and 28 on apb_pclk. The partitions' chains pass
# straight through to their ports. Reset synchronizer flops stay out of the chains. The chains run
# from north to south, so that they end near their scan_out ports on the south edge.
set scan_exclude {u_clk_reset.* u_apb_reset.*}
set scan_sync_first {*sync*stage1*}
set scan_chains {clk {24 25 26 27} apb_pclk {28}}
set scan_chain_end south

# Partition views
# The partition's abstract and timing views, unless the environment names others.
set partition_views build/traversal_partition
set partition_lef $partition_views/traversal_partition.lef
# The flow times the top at SS and FF; only the top's own TT view reads the partition's TT view.
set partition_libs [dict create SS $partition_views/traversal_partition_SS.lib FF $partition_views/traversal_partition_FF.lib \
  TT $partition_views/traversal_partition_TT.lib]
if {[info exists ::env(PARTITION_LEF)]} {
  set partition_lef $::env(PARTITION_LEF)
  set partition_libs [dict create SS $::env(PARTITION_LIB_SS) FF $::env(PARTITION_LIB_FF)]
  if {[info exists ::env(PARTITION_LIB_TT)]} {
    dict set partition_libs TT $::env(PARTITION_LIB_TT)
  }
}

# The top holds no SRAM of its own, only the hardened partitions
set macro_names {}
set macro_lefs [list $partition_lef]
proc macro_libs {corner} {
  global partition_libs
  return [list [dict get $partition_libs $corner]]
}

# Floorplan
# Two partition columns stand beside the spine, three rows high, with channels between the rows.
set spine_width 80.0
set channel_height 10.0
set keepout_size 30.0
set keepout_halo 1.5

# Power grid
# M5 and M6 straps serve the spine's cells. Over the spine, an M7 strap every 5.4 um joins them to
# M8 and blocks about an eighth of the M7 tracks, which the buses past the keep-out need.
# Over the partitions, where the lanes cannot use M7, a strap every 0.9 um joins M8 to the
# partitions' M6 supply pins.
# M8 carries each rail sideways from its bump columns and no signal. The die holds five bump
# columns, so VDD takes three of them and its farthest cell lies about 57 um from a VDD pad, while
# VSS takes two and reaches about 107 um. Sideways drop grows with the square of that reach, so
# three of every four M8 straps carry VSS, each as wide as the layer allows at its least spacing.
set pdn_m5 {width 0.12 spacing 0.072 pitch 4.32 offset 1.5}
set pdn_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.504}
set pdn_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 2.0}
set pdn_m7_partition {width 0.544 spacing 0.356 pitch 1.8 offset 1.0}
set pdn_m8 {width 2.0 spacing 1.0 offset 2.0 rails {VSS VSS VSS VDD}}

# Routing layers
# The top routes signals up to M7 and keeps M8 and M9 for the supplies.
set max_routing_layer M7

# Global routing resources
# Every lane that crosses the keep-out row runs on M3, M5 and M7 of the spine, so the layers above
# M2 hold back only a twentieth of their tracks. M2 keeps the platform's quarter for pin access.
set routing_layer_adjustments {M2 0.25 M3 0.05 M4 0.05 M5 0.05 M6 0.05 M7 0.05}

# Placement
set place_density 0.60
