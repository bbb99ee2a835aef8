# Bosham-PPU detailed placement

source [file join [file dirname [info script]] common.tcl]

read_stage 3_1_global_place
set_placement_models
read_mode_constraints func
free_scan_enable
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Put each macro clock gate beside its macro's clock pin
# The gate drives the pin with no buffer, so it stands just outside the halo on the pin edge, level with the
# pin, and legalization takes it to the nearest free site. The global placer sees only the gate's nets and can
# leave it a few rows off.
set halo [expr {round($macro_halo * $dbu)}]
set moved 0
foreach macro [find_macros] {
  set pin [$macro findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    fail "the clock pin of [$macro getName] has no macro clock gate"
  }
  set gate [$driver getInst]
  set macro_box [$macro getBBox]
  set pin_box [$pin getBBox]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - $halo - $width}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  set y [expr {([$pin_box yMin] + [$pin_box yMax] - $height) / 2}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr moved
}
puts "Placed $moved macro clock gates at their clock pins"

estimate_parasitics -placement

# Buffer the ports
# Repair buffers are kept LVT, so the SLVT share stays free for timing repair.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
buffer_ports

# Repair slew, capacitance and fanout
# scan_en is left free here, so its fanout to every scan flop and clock gate is buffered too.
repair_design
global_connect
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells

# Legalize
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name [file join $report_dir detail_place_check.rpt]} message]} {
  fail "check_placement: $message"
}
puts "check_placement is clean"

# Require the macro clock gates at their pins
# Legalization may only step a gate aside by a few sites, so more than the gate reach means that the pin edge
# was full.
set macro_gate_reach 6.0
set far {}
foreach macro [find_macros] {
  set pin [$macro findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$driver getAvgXY] found gate_x gate_y
  set distance [expr {double(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / $dbu}]
  puts [format "Macro clock gate %s %.1f um from its pin" [[$driver getInst] getName] $distance]
  if {$distance > $macro_gate_reach} {
    lappend far [[$driver getInst] getName]
  }
}
if {[llength $far]} {
  fail "[llength $far] macro clock gates lie over $macro_gate_reach um from their pins, first [lindex $far 0]"
}

# Check the placed design
check_macros
check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file [file join $report_dir grid_placed_$net.rpt]} message]} {
    fail "power grid $net: $message"
  }
}
check_constraints func
report_design_area
save_stage 3_2_detail_place
