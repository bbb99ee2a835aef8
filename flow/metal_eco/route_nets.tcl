# Metal-only ECO route

source [file join [file dirname [info script]] .. backend.tcl]

set eco_dir $::env(FLOW_RUN_DIR)

# Read the held layout
# The session starts from DEF, in which every net outside the change is special wiring.
read_views
read_def [file join $eco_dir eco_held.def]
set block [ord::get_db_block]
set file [open $::env(ECO_NETS)]
set changed [lsort -unique [regexp -all -inline {\S+} [regsub -all -line {#.*$} [read $file] ""]]]
close $file
set regular [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : $net}}]
puts "Held layout: [llength [$block getNets]] nets, [llength $regular] regular, [llength $changed] to route"

# Block the places of earlier misses
# A round whose merged layout broke a rule beside a held wire leaves a blockage there for the next round.
set blockage_file [file join $eco_dir eco_blockages.txt]
if {[file exists $blockage_file]} {
  set file [open $blockage_file]
  set blockages 0
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    incr blockages
  }
  close $file
  puts "Blocked $blockages places where an earlier round broke a rule"
}

# Route the changed nets
# The layer range can be narrowed below the flow's, so that the change touches fewer masks.
set route_layers [expr {[info exists ::env(ECO_ROUTE_LAYERS)] ? $::env(ECO_ROUTE_LAYERS) : $signal_layers}]
puts "Routing the changed nets on $route_layers"
set_routing_layers -signal $route_layers -clock $route_layers
global_route -allow_congestion -verbose
tee -variable messages [list detailed_route -verbose 1 \
  -output_drc [file join $report_dir eco_route_drc.rpt] -drc_report_iter_step 10]

# Count the remaining violations
set violations ""
foreach line [split $messages "\n"] {
  regexp {Number of violations = (\d+)} $line -> violations
}
if {$violations eq ""} {
  fail "the detailed router printed no violation count"
}
puts "ECO route violations: $violations"

# Require a wire on every changed net
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] changed nets have no wire: [join [lrange $unrouted 0 9]]"
}

write_def [file join $eco_dir eco_routed.def]
puts "Wrote eco_routed.def"

set file [open [file join $eco_dir eco_route.status] w]
puts $file $violations
close $file
if {$violations > 0} {
  fail "the ECO route leaves $violations violations, see [file join $report_dir eco_route_drc.rpt]"
}
