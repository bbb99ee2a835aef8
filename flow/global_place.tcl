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

# Move the revision group beside the register file
# The floorplan stands the group under the APB pins, where the placer put the register file of 1.1. The
# gated netlist of 1.2 draws the register file about 26 um south, toward the challenge registers, so the
# group moves to the centroid of the register file's cells, keeping its order and spacing, and stays beside
# the ID register's read mux.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSpacing]
set revision_cells {}
set sum_x 0.0
set sum_y 0.0
set regs_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_regs.* $name]} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr regs_cells
  } elseif {[string match $revision_pattern $name]} {
    lappend revision_cells $inst
  }
}
if {[llength $revision_cells] != 2 * $revision_pairs || !$regs_cells} {
  fail "found [llength $revision_cells] revision cells and $regs_cells register file cells"
}
set line {}
set cursor ""
foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $revision_cells] {
  set x [lindex [$inst getLocation] 0]
  if {$cursor ne "" && $x > $cursor} {
    lappend line [expr {($x - $cursor) / $site}]
  }
  lappend line $inst
  set cursor [expr {$x + [[$inst getMaster] getWidth]}]
  $inst setPlacementStatus PLACED
}
set spans [blocked_spans]
set origin [find_group_place [list $line] [expr {round($sum_x / $regs_cells)}] [expr {round($sum_y / $regs_cells)}] \
  [expr {round($revision_reach * [$block getDefUnits])}] $spans]
if {![llength $origin]} {
  fail "no free row within $revision_reach um of the register file's centroid"
}
place_group [list $line] {*}$origin spans
puts [format "Moved the revision group of %d pairs to %.3f %.3f um, beside the register file" $revision_pairs \
  [expr {double([lindex $origin 0]) / [$block getDefUnits]}] [expr {double([lindex $origin 1]) / [$block getDefUnits]}]]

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
