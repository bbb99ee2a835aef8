# Bosham-PPU global route

source [file join [file dirname [info script]] backend.tcl]

read_stage 4_1_cts
set_placement_models
set_clock_wire_model
read_built_constraints

# Leave the mean shift out of the port budgets
# Global-route parasitics read the tree later than extraction, and release 1.1 has no mean at this stage to
# compare with, so the budgets take the final mean as equal to 1.1's and the cushion covers the rest.
set port_shift_measured 0

# Route signals on M2 to M7
# M8 and M9 carry only the power mesh. M1 holds the cell pins and the rails.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
tee -variable messages [list global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file [file join $report_dir 5_1_congestion.rpt]]
require_no_overflow $messages "the first pass" 5_1
estimate_parasitics -global_routing
set summary [report_stage_timing grt_routed]

# Repair with routed parasitics
# Moved and added cells are rerouted incrementally. Repair buffers stay LVT, as in placement.
global_route -start_incremental
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_design -slew_margin $route_slew_margin
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
repair_setup_with_port_margins 6_final $setup_margin

# Repair hold in function, then in shift
# Functional slack is taken before shift is read, and the stage ends in shift.
repair_function_hold $hold_margin 6_final
lappend summary {*}[balance_port_groups 6_final]
lappend summary {*}[report_stage_timing grt_function]
tee -variable function_paths {report_checks -path_delay max -scenes ss -group_path_count 20 -format end}
repair_shift_hold $hold_margin

# Legalize and reroute
detailed_placement
if {[catch {check_placement -verbose -report_file_name [file join $report_dir grt_check.rpt]} message]} {
  fail "check_placement: $message"
}
global_connect
tee -variable messages [list global_route -end_incremental -verbose \
  -congestion_report_file [file join $report_dir 5_1_congestion.rpt]]
require_no_overflow $messages "repair" 5_1

# Check the routed design
# Setup paths are the functional ones from before shift was read, and hold is shift's.
estimate_parasitics -global_routing
lappend summary {*}[report_stage_timing grt_shift]
lappend summary [report_vt_mix]
lappend summary $function_paths
write_stage_report 5_1_grt.rpt $summary
tee -append -quiet -file [file join $report_dir 5_1_grt.rpt] {report_wire_length -net * -global_route -summary}
tee -append -quiet -file [file join $report_dir 5_1_grt.rpt] {report_checks -path_delay min -scenes ff -group_path_count 20 -format end}
check_macros
check_supplies
save_stage 5_1_grt
