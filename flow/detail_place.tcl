# Bosham-PPU detailed placement

source [file join [file dirname [info script]] common.tcl]

read_stage 3_1_global_place
set_placement_models
read_mode_constraints func
free_scan_enable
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
