# Placed timing at both corners

source [file join [file dirname [info script]] common.tcl]

set mode $::env(FLOW_MODE)
set stage $::env(FLOW_STAGE)
read_stage $stage
set_placement_models
read_mode_constraints $mode
if {$mode eq "shift"} {
  free_scan_enable
}
estimate_parasitics -placement
set report [file join $report_dir timing_${stage}_$mode.rpt]

# Summarize each corner
set summary {}
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  foreach {side label} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    lappend summary [format "%-6s %-2s %-5s WNS %9.1f ps  TNS %12.1f ps" $mode $corner $label $worst $total]
  }
}

# Count the threshold mix
# Taps are left out, since they carry no logic.
set counts [dict create L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && [regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts SL]}]
lappend summary [format "cells %d, SLVT %d (%.1f%%)" $cells [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
puts [join $summary "\n"]

# Tabulate lane stage slack
# Lane registers are named by stage (s1_ to s10_), so each cell holds the worst slack into that stage's registers.
proc stage_slack {lane step side} {
  set worst inf
  foreach pin [get_pins -quiet *lane${lane}.s${step}_*/D] {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set table {}
foreach {side corner} {max ss min ff} {
  lappend table [format "%-6s %-5s %s" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
    [join [lmap step {1 2 3 4 5 6 7 8 9 10} {format "%7s" s$step}] ""]]
  foreach lane {0 1 2 3} {
    set cells {}
    foreach step {1 2 3 4 5 6 7 8 9 10} {
      set slack [stage_slack $lane $step $side]
      if {$slack eq "inf"} {
        lappend cells [format "%7s" -]
      } else {
        lappend cells [format "%7.1f" $slack]
      }
    }
    lappend table [format "%-12s %s" lane$lane [join $cells ""]]
  }
}
puts [join $table "\n"]

# Write the reports
set file [open $report w]
puts $file "Placed timing, $stage, mode $mode, estimated parasitics"
puts $file [join $summary "\n"]
puts $file "\nLane stage slack (ps)"
puts $file [join $table "\n"]
close $file
tee -append -quiet -file $report {report_checks -path_delay max -scenes ss -group_path_count 40 -format end}
tee -append -quiet -file $report {report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock -fields {fanout capacitance slew}}
tee -append -quiet -file $report {report_checks -path_delay min -scenes ff -group_path_count 20 -format end}
tee -append -quiet -file $report {report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock -fields {fanout slew}}
tee -append -quiet -file $report {report_check_types -violators -max_slew -max_capacitance -max_fanout}
puts "Wrote $report"
