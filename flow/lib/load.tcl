# Session setup

source flow/lib/setup.tcl
set design $::env(DESIGN)
set build_dir $::env(OUT_DIR)
source flow/$design/setup.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports

# Read the corners' Liberty
# Cell libraries come first, so that the constraints take their units of ps and fF.
proc read_corners {} {
  global corner_files

  # Silence the kit's known Liberty quirks: arcs that only the FF view of some RVT cells has, and
  # timing groups on output pins
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners {*}[dict keys $corner_files]
  dict for {corner tag} $corner_files {
    foreach lib [concat [corner_libs $tag] [macro_libs $tag]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Open a stage database with its wire models and constraints
proc load_stage {database} {
  global platform_dir build_dir min_routing_layer min_clock_layer max_routing_layer
  read_corners
  read_db $database
  set_dont_use [get_lib_cells $::dont_use_cells]
  source $platform_dir/setRC.tcl

  # Take clock wire parasitics from M5, where the tree is routed, instead of the platform's generic estimate
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

  # Keep free sites beside each cell wherever cells are legalized, where the level asks for it
  if {[info exists ::detail_padding]} {
    set_placement_padding -global -left $::detail_padding -right $::detail_padding
  }
  read_flow_constraints
}

# Take the port delays' reference pin from the database
# The tree stage keeps the register that it chose nearest the mean arrival, with parasitics loaded.
# Every later session and the views count port delays from that one pin, where the design's
# constraints read ::port_reference_pin.
proc port_reference_from_db {} {
  unset -nocomplain ::port_reference_pin
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return
  }
  set property [odb::dbStringProperty_find [ord::get_db_block] port_reference_pin]
  if {$property ne "NULL"} {
    set ::port_reference_pin [$property getValue]
  }
}

# Read the functional constraints as the flow uses them
proc read_flow_constraints {} {
  set ::flow_scan_free 1
  port_reference_from_db
  foreach file $::env(SDC_FILES) {
    read_sdc $file
  }

  # Leave scan_en out of setup repair
  # scan_en is static while the functional clock runs, and sign-off times it in shift only, with
  # 5 ns outside. The flow leaves it free for hold repair of the shift paths, not for setup at 1 ns.
  set_false_path -setup -from [get_ports scan_en]
}
