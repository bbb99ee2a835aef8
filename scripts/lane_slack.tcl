# Lane 0 stage slack

source [file join [file dirname [file dirname [file normalize [info script]]]] flow backend.tcl]

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "6_final"}]
set lane [expr {[info exists ::env(LANE)] ? $::env(LANE) : "u_scheduler.lane0"}]
set spef [file join $run_dir $stage.spef]
if {![file exists $spef]} {
  fail "no extracted parasitics for $stage: $spef"
}
read_stage $stage
set_placement_models
read_built_constraints

# Read the extracted parasitics at each corner
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

# Find the worst path into a stage
# Each stage's registers are named sK_*, so s1_* does not take in s10_*.
proc worst_slack {pins corner side} {
  set ends [find_timing_paths -to $pins -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no $side path ends at the pins at $corner"
  }
  set end [lindex $ends 0]
  return [list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
}

# Tabulate the stages
set lines [list "Written by scripts/lane_slack.tcl (make lane-slack)" \
  "Lane stage slack, $lane, $stage, extracted parasitics (ps)" \
  [format "%-6s %10s %10s %10s %10s %6s  %s" stage "SS setup" "FF setup" "SS hold" "FF hold" pins "worst SS setup endpoint"]]
for {set k 1} {$k <= 10} {incr k} {
  set pins [get_pins -quiet "$lane.s${k}_*/D"]
  if {![llength $pins]} {
    fail "no register inputs match $lane.s${k}_*/D"
  }
  set row {}
  set endpoint ""
  foreach {corner side} {ss max ff max ss min ff min} {
    lassign [worst_slack $pins $corner $side] slack pin
    lappend row $slack
    if {$corner eq "ss" && $side eq "max"} {
      set endpoint $pin
    }
  }
  lappend lines [format "s%-5d %10.1f %10.1f %10.1f %10.1f %6d  %s" $k {*}$row [llength $pins] $endpoint]
}
puts [join $lines "\n"]
set file [open [file join $report_dir lane_slack_$stage.rpt] w]
puts $file [join $lines "\n"]
close $file
