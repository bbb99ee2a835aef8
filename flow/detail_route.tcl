# Bosham-PPU detailed route

source [file join [file dirname [info script]] backend.tcl]

read_stage 5_1_grt
set_placement_models
if {![grt::have_routes]} {
  fail "5_1_grt.odb holds no global routes"
}

# Route
# The layers come from set_routing_layers, M2 to M7 for signals and M4 to M7 for the clock tree.
tee -variable messages [list detailed_route -verbose 1 \
  -output_drc [file join $report_dir 5_2_route_drc.rpt] \
  -output_maze [file join $report_dir 5_2_route_maze.log] \
  -drc_report_iter_step 10]

# Count the remaining violations
set violations ""
foreach line [split $messages "\n"] {
  regexp {Number of violations = (\d+)} $line -> violations
}
if {$violations eq ""} {
  fail "the detailed router printed no violation count"
}
puts "Detailed route violations: $violations"

# Check antennas
# ASAP7's technology LEF has no antenna rules, so the check is expected to find nothing.
tee -variable antenna_messages [list check_antennas -report_file [file join $report_dir 5_2_antennas.rpt]]
set antenna_nets 0
regexp {Found (\d+) net violations} $antenna_messages -> antenna_nets
puts "Antenna violations: $antenna_nets nets"

# Check the routed design
set lines [list "Detailed route violations: $violations" "Antenna violations: $antenna_nets nets"]
tee -variable wire_messages {report_wire_length -net * -detailed_route -summary}
lappend lines $wire_messages
write_stage_report 5_2_route.rpt $lines
check_macros
check_supplies
if {$violations > 0 || $antenna_nets > 0} {
  save_stage 5_2_route_violations
  fail "detailed route leaves $violations violations and $antenna_nets antenna nets"
}
save_stage 5_2_route
