# Bosham-PPU routed parasitics

source [file join [file dirname [info script]] common.tcl]

# Extract in a session of its own
# Extraction rewrites the routed wires into short segments and drops the router's patches, so it never runs
# in a session that routes or saves the database.
read_stage $::env(EXTRACT_STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "Wrote $::env(EXTRACT_SPEF)"
