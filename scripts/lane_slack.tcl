# Lane stage slack

source [file join [file dirname [file dirname [file normalize [info script]]]] flow backend.tcl]

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "6_final"}]
set lanes 4
set stages 10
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
proc worst_slack {pins corner side label} {
  set ends [find_timing_paths -to $pins -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no [expr {$side eq "max" ? "setup" : "hold"}] path at [string toupper $corner] ends at $label"
  }
  set end [lindex $ends 0]
  return [list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
}

# Read the late rising clock arrival at a corner
# Each path at the clock pin carries its scene and clock in its tag.
proc late_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> scene name]} {
      continue
    }
    if {$scene eq $corner && $name eq "clk"} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# Time every stage of every lane
# Each stage's registers are named sK_*, so s1_* does not take in s10_*.
set setup {}
set hold {}
set inputs {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set prefix u_scheduler.lane$lane
  for {set k 1} {$k <= $stages} {incr k} {
    set pins [get_pins -quiet "$prefix.s${k}_*/D"]
    if {![llength $pins]} {
      fail "no register inputs match $prefix.s${k}_*/D"
    }
    dict set inputs $lane $k [llength $pins]
    dict set setup $lane $k [worst_slack $pins ss max "$prefix.s${k}_*/D"]
    dict set hold $lane $k [worst_slack $pins ff min "$prefix.s${k}_*/D"]
  }
  puts "Timed the $stages stages of lane $lane"
}

# Average each lane's clock arrival
set arrivals {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set clock_pins [get_pins -quiet "u_scheduler.lane$lane.s*_*/CLK"]
  if {![llength $clock_pins]} {
    fail "no register clock pins match u_scheduler.lane$lane.s*_*/CLK"
  }
  foreach corner {ss ff} {
    set times {}
    foreach pin $clock_pins {
      set time [late_arrival $pin $corner]
      if {$time eq ""} {
        fail "[get_full_name $pin] has no propagated clock arrival at [string toupper $corner]"
      }
      lappend times $time
    }
    dict set arrivals $lane $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}

# Tabulate the lanes
set lines [list "Written by scripts/lane_slack.tcl (make lane-slack)" \
  "Lane stage slack, $stage, functional mode, extracted parasitics (ps)" \
  "Worst setup slack at SS and hold slack at FF of the paths into each stage's registers" ""]
set heading [format "%-6s" ""]
set columns [format "%-6s" stage]
for {set lane 0} {$lane < $lanes} {incr lane} {
  append heading [format "  %-17s" "lane $lane"]
  append columns [format "  %8s %8s" "SS setup" "FF hold"]
}
lappend lines [string trimright $heading] [append columns "  inputs"]
for {set k 1} {$k <= $stages} {incr k} {
  set line [format "%-6s" s$k]
  set counts {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    append line [format "  %8.1f %8.1f" [lindex [dict get $setup $lane $k] 0] [lindex [dict get $hold $lane $k] 0]]
    lappend counts [dict get $inputs $lane $k]
  }
  if {[llength [lsort -unique $counts]] == 1} {
    set counts [lindex $counts 0]
  }
  lappend lines "$line  [join $counts /]"
}
set line [format "%-6s" clock]
for {set lane 0} {$lane < $lanes} {incr lane} {
  append line [format "  %8.1f %8.1f" [dict get $arrivals $lane ss] [dict get $arrivals $lane ff]]
}
lappend lines "" "$line  mean late clock arrival"

# List each lane's worst endpoints
lappend lines "" [format "%-5s %-9s %6s  %s" lane check slack endpoint]
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach {check table} [list "SS setup" $setup "FF hold" $hold] {
    set worst ""
    for {set k 1} {$k <= $stages} {incr k} {
      set cell [dict get $table $lane $k]
      if {$worst eq "" || [lindex $cell 0] < [lindex $worst 0]} {
        set worst $cell
      }
    }
    lappend lines [format "%-5d %-9s %6.1f  %s" $lane $check {*}$worst]
  }
}

puts [join $lines "\n"]
set file [open [file join $report_dir lane_slack_$stage.rpt] w]
puts $file [join $lines "\n"]
close $file
puts "Wrote lane_slack_$stage.rpt"
