# Bosham-PPU global placement

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan_chains.tcl]
source [file join $flow_dir spares.tcl]

read_stage 2_3_pdn
set_placement_models
read_mode_constraints func

# Place the cells
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding

# Add the spare clusters
# They are fixed before the chains are stitched, so the spare flops join the chains by place.
insert_spare_cells

# Stitch the scan chains
# The scan pins stay where the floorplan fixed them.
stitch_scan_chains

# Check the placed design
check_macros
check_supplies
check_constraints func
save_stage 3_1_global_place
