#!/usr/bin/env tclsh
# Timing models against the flat layout

set script_dir [file dirname [file normalize [info script]]]
set run_dir $::env(FLOW_RUN_DIR)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : [file join $run_dir handoff]}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set work_dir [file join $run_dir compare_model]
set log_dir [file join $run_dir logs]
file mkdir $work_dir $log_dir [file join $run_dir reports]

# A model may read at most this much more slack than the flat layout (ps)
set limit 5.0

# Time one side in its own session
# Returns a dict of group {setup hold}, empty when the session stopped.
proc time_side {side mode corner} {
  set log [file join $::log_dir compare_${side}_${mode}_$corner.log]
  set table [file join $::work_dir slack_${side}_${mode}_$corner.txt]
  file delete $table
  puts "Timing the $side block, $mode at $corner"
  set ::env(SLACK_SIDE) $side
  set ::env(VIEW_MODE) $mode
  set ::env(VIEW_CORNER) $corner
  set ::env(VIEW_DIR) $::view_dir
  set ::env(SLACK_DIR) $::work_dir
  set command [list openroad -no_init -no_splash -threads $::threads -exit [file join $::script_dir port_slack.tcl]]
  if {[catch {exec {*}$command >& $log}] || ![file exists $table]} {
    puts "FAIL: the $side session of $mode at $corner stopped, see $log"
    return {}
  }
  set file [open $table]
  set slacks {}
  foreach line [split [read -nonewline $file] "\n"] {
    lassign $line group setup hold
    dict set slacks $group [list $setup $hold]
  }
  close $file
  return $slacks
}

# Judge one check
# Positive differences are model optimism.
proc judge {flat model} {
  if {![string is double -strict $flat] || ![string is double -strict $model]} {
    return [list "" untimed]
  }
  set difference [expr {$model - $flat}]
  return [list [format %.1f $difference] [expr {$difference > $::limit ? "optimistic" : "ok"}]]
}

# Compare each mode and corner
set groups {
  func {"row in" "row out" "result in" "result out" "APB in" "APB out"}
  shift {"scan in" "scan out"}
}
set rows {}
set failed 0
set checked 0
dict for {mode names} $groups {
  foreach corner {ss ff} {
    set flat [time_side flat $mode $corner]
    set model [time_side model $mode $corner]
    foreach group $names {
      set row [list $mode $corner $group]
      set verdicts {}
      foreach index {0 1} {
        set flat_slack [expr {[dict exists $flat $group] ? [lindex [dict get $flat $group] $index] : "missing"}]
        set model_slack [expr {[dict exists $model $group] ? [lindex [dict get $model $group] $index] : "missing"}]
        lassign [judge $flat_slack $model_slack] difference verdict
        lappend row $flat_slack $model_slack $difference
        lappend verdicts $verdict
      }
      set verdicts [lsort -unique [lsearch -all -inline -not $verdicts ok]]
      set result [expr {[llength $verdicts] ? [join $verdicts ,] : "ok"}]
      incr checked
      if {$result ne "ok"} {
        incr failed
      }
      lappend rows [list {*}$row $result]
    }
  }
}

# Print the table
set line_format "%-5s %-6s %-10s %8s %8s %8s   %8s %8s %8s   %s"
set lines [list "Timing models against the flat final layout, views in $view_dir" \
  "Worst slack of each port group (ps), without derates, uncertainty or port drivers. The optimism is the" \
  "model's slack less the flat one, allowed up to $limit ps." \
  [format $line_format "" "" "" setup "" "" hold "" "" ""] \
  [format $line_format mode corner group flat model optimism flat model optimism result]]
foreach row $rows {
  lappend lines [format $line_format {*}$row]
}
set report [file join $run_dir reports compare_model.rpt]
set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {$failed} {
  puts "compare_model: $failed of $checked port groups failed"
  exit 1
}
puts "compare_model: every one of $checked port groups within $limit ps"
