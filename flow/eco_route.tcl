# Bosham-PPU routed repair route

source [file join [file dirname [info script]] backend.tcl]

read_stage $::env(ECO_ROUTE_INPUT)
set_placement_models

# Route the changed nets
# The router runs in a session of its own, so a stop leaves the repaired but unrouted database as it was.
if {[catch {tee -file $::env(ECO_ROUTE_LOG) [list detailed_route -verbose 1 \
    -output_drc $::env(ECO_ROUTE_DRC) -drc_report_iter_step 10]} message]} {
  puts "Router stopped: $message"
  exit 1
}

# Count the remaining violations
set file [open $::env(ECO_ROUTE_LOG)]
set passes [regexp -all -inline {Number of violations = (\d+)} [read $file]]
close $file
if {[llength $passes] == 0} {
  fail "the detailed router printed no violation count"
}
set violations [lindex $passes end]
tee -variable antenna_messages [list check_antennas -report_file $::env(ECO_ROUTE_DRC).antennas]
set antenna_nets 0
regexp {Found (\d+) net violations} $antenna_messages -> antenna_nets

# Save the routed database
check_macros
check_supplies
if {$violations == 0 && $antenna_nets == 0} {
  save_stage $::env(ECO_ROUTE_OUTPUT)
}
set file [open $::env(ECO_ROUTE_STATUS) w]
puts $file "$violations $antenna_nets"
close $file
