# Top clock settings

# Clock gate lead
# Until the tree is built, clock each gate ahead of its registers by an estimate of the subtree
# below it, 35 ps for each level of fanout 16, so that repair sees the enable paths as they will be.
# A latency on a pin also holds for the pins behind it, so the gate's own loads are set back to zero.
# The tree stage sets clock_tree_built and measures the real lead instead.
if {![info exists ::clock_tree_built]} {
  set gate_level_delay 35.0
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set output_net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set loads [get_pins -quiet -of_objects $output_net -filter "direction == input"]
    set levels [expr {max(1, int(ceil(log(max([llength $loads], 2)) / log(16))))}]
    set_clock_latency [expr {-$levels * $gate_level_delay}] [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    foreach load $loads {
      if {![string match ICG* [get_property [get_cells -of_objects $load] ref_name]]} {
        set_clock_latency 0 $load
      }
    }
  }
}

# Insertion delay inside the partition
# The partition's timing model carries its own tree in every arc, and its clock pin gives the
# earliest and latest register in min_clock_tree_path and max_clock_tree_path. With ideal clocks the
# timer takes the tree back out of the arcs, so placement sees the partition's registers at its pin.
# The tree stage hangs the pin earlier by the tree's mean. A model written before the partition's
# tree has ideal arcs, and its latest figure then reads the unbuffered clock net, longer than a
# period, so it counts as zero.
set partition_insertion 0.0
set figures {}
set kind ""
set in_clock_pin 0
set handle [open [lindex [macro_libs SS] 0]]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*pin\("?clk"?\)} $line]} {
    set in_clock_pin 1
  } elseif {$in_clock_pin && [regexp {^\s*pin\(} $line]} {
    break
  } elseif {$in_clock_pin && [regexp {timing_type : (min|max)_clock_tree_path} $line -> kind]} {
  } elseif {$in_clock_pin && $kind ne "" && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
    dict set figures $kind $value
    set kind ""
  }
}
close $handle
if {[dict size $figures] == 2 && [dict get $figures max] < 1066.67} {
  set partition_insertion [expr {([dict get $figures min] + [dict get $figures max]) / 2}]
}

# Tree cells
# Clock buffers come in the first flavour, so that they match the flops' flavour at every corner.
set clock_buffers [list BUFx12_ASAP7_75t_$primary_tag]
set clock_root_buffer BUFx16f_ASAP7_75t_$primary_tag

# Leaf clusters
# The spine's registers are as dense as the partition's edge registers, so leaves are sized alike.
set clock_cluster_size 24
set clock_cluster_diameter 20

# Clock gates
set clock_gate_threshold 24
set clock_gate_large ICGx3

# Delay buffers
# The tree stage trims the builder's balancing chains, which it finds by their instance names.
set clock_delay_pattern delaybuf_*

# Repair margins after the tree
set clock_hold_margin 6
set clock_setup_margin 5

# Partition clocks
# Each partition's clock pin gets a branch from the root: a tap buffer, a repeater every 60 um along
# the spine and a buffer of its own 8 um into the spine beside the pin. Pad buffers line the branches
# up in up to three rounds. The register tree hangs behind a chain of buffers at its root, six to
# start with, which the tree stage then fits to the partitions' registers.
set partition_buffer BUFx12_ASAP7_75t_$primary_tag
set partition_pin_offset 8.0
set partition_repeater_spacing 60.0
set partition_lineup_rounds 3
set root_delay_buffer BUFx12_ASAP7_75t_$primary_tag
set root_delay_count 6
