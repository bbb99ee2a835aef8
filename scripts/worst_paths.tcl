# Worst endpoints by mode

source [file join [file dirname [file dirname [file normalize [info script]]]] flow backend.tcl]

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "6_final"}]
set spef [file join $run_dir $stage.spef]
if {![file exists $spef]} {
  fail "no extracted parasitics for $stage: $spef"
}
set report [file join $report_dir worst_paths_$stage.rpt]
set count 10

# Time each mode and corner in a session of its own
# Each session then reads its SDC alone, after the parasitics, as sign-off reads it. Port budgets count from
# the register nearest the mean clock arrival at every corner of the session, so a session with one corner
# takes the same register as sign-off. The child sessions write their parts of the report, and this session
# joins them.
if {![info exists ::env(WORST_PATHS_MODE)]} {
  set lines [list "Written by scripts/worst_paths.tcl (make worst-paths)" \
    "Worst endpoints, $stage, extracted parasitics (ps)" \
    "Setup at SS and hold at FF, one path to each endpoint, with the number of cells between its start point and" \
    "endpoint"]
  foreach mode {func shift} {
    lappend lines "" "Mode $mode, [file join constraints $mode.sdc][expr {$mode eq "shift" ? " with scan_en left free and its own paths left out" : ""}]"
    foreach corner {ss ff} {
      set part $report.$mode.$corner
      file delete $part
      set ::env(WORST_PATHS_MODE) $mode
      set ::env(WORST_PATHS_CORNER) $corner
      set ::env(WORST_PATHS_PART) $part
      puts "Timing mode $mode at [string toupper $corner] in a session of its own"
      set command [list openroad -no_init -no_splash -threads $thread_count -exit [file normalize [info script]]]
      if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
        fail "the $mode session at [string toupper $corner] stopped: $message"
      }
      if {![file exists $part]} {
        fail "the $mode session at [string toupper $corner] wrote no report"
      }
      set file [open $part]
      lappend lines "" [string trimright [read $file]]
      close $file
      file delete $part
    }
  }
  set file [open $report w]
  puts $file [join $lines "\n"]
  close $file

  # Print line by line
  # OpenROAD garbles a single puts of several kilobytes on its way into a pipe.
  foreach line [split [join $lines "\n"] "\n"] {
    puts $line
  }
  puts "Wrote [file tail $report]"
  exit 0
}

# Read one corner's Liberty
proc read_corner_libraries {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  set lib_dir $::platform_dir/lib/NLDM
  define_corners $corner
  set tag [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*] {
        read_liberty -corner $corner $file
      }
    }
  }
  read_liberty -corner $corner $lib_dir/$::macro_master.lib
}

# Read the stage with its parasitics
set mode $::env(WORST_PATHS_MODE)
set corner $::env(WORST_PATHS_CORNER)
read_corner_libraries $corner
read_db [file join $run_dir $stage.odb]
puts "Read $stage at [string toupper $corner]: [llength [[ord::get_db_block] getInsts]] instances"
set_placement_models
read_spef $spef

# Read the mode on the built tree
set ::clock_tree_built 1
read_mode_constraints $mode

# Leave scan_en free in shift
# Held high, OpenSTA passes no clock through a clock gate and the gated registers would go untimed. Left free,
# the functional paths are timed at the shift period as well. The paths that start at scan_en itself are left
# out, because the port is held high throughout shift.
if {$mode eq "shift"} {
  free_scan_enable
  set_false_path -from [get_ports $scan_enable_port]
}

# Name the unit of an endpoint
# Lanes are named by number, and a register that synthesis left without a hierarchical name is put at the top
# level.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[regexp {^u_scheduler\.lane(\d+)\.} $name -> lane]} {
    return "lane $lane"
  }
  if {[regexp {^([^./]+)\.} $name -> unit]} {
    return $unit
  }
  return "top level"
}

# Name the start point
# A register is named by its instance and a port by itself.
proc start_of {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

# Count the cells on the data path
# The path lists its pins from the endpoint back to the clock source, so the count stops at the start point.
proc data_cells {path start} {
  set cells 0
  foreach pin [$path pins] {
    if {$pin eq $start} {
      break
    }
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      incr cells
    }
  }
  return $cells
}

# Name the check
proc check_of {end side} {
  if {[$end is_path_delay]} {
    return "$side delay"
  }
  return [$end check_role]
}

# List the worst endpoints
proc worst_endpoints {side corner count} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
  set rows {}
  foreach end $ends {
    set path [$end path]
    set start [[$path start_path] pin]
    lappend rows [list [sta::time_sta_ui [$end slack]] [check_of $end $side] [unit_of [$end pin]] \
      [get_full_name [$end pin]] [start_of $start] [data_cells $path $start]]
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
  if {[llength $rows] < $count} {
    fail "only [llength $rows] [expr {$side eq "max" ? "setup" : "hold"}] endpoints found at [string toupper $corner] in mode $::mode"
  }
  return [lmap row $rows {lreplace $row 0 0 [format %.1f [lindex $row 0]]}]
}

# Tabulate the check
set side [expr {$corner eq "ss" ? "max" : "min"}]
set header {slack check unit endpoint "start point" cells}
set widths [lmap field $header {string length $field}]
set rows [worst_endpoints $side $corner $count]
foreach row $rows {
  set widths [lmap width $widths field $row {expr {max($width, [string length $field])}}]
}
puts "Listed the $count worst [expr {$side eq "max" ? "setup" : "hold"}] endpoints at [string toupper $corner] in mode $mode"
lassign $widths slack_width check_width unit_width end_width start_width cells_width
set layout "%${slack_width}s  %-${check_width}s  %-${unit_width}s  %-${end_width}s  %-${start_width}s  %${cells_width}s"
set lines [list [expr {$side eq "max" ? "Setup at SS" : "Hold at FF"}] [format $layout {*}$header]]
foreach row $rows {
  lappend lines [format $layout {*}$row]
}

set file [open $::env(WORST_PATHS_PART) w]
puts $file [join $lines "\n"]
close $file
