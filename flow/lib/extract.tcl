# Parasitics of a routed database

source flow/lib/load.tcl

# Extract in a session of its own
# extract_parasitics drops the router's patches from the database in memory, so the session that
# writes a routed database never extracts.
lappend vt_list SLVT
lappend vt_tags SL
set ::clock_tree_built 1
load_stage $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
