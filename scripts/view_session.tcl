# Hand-off view sessions

source [file join [file dirname [file dirname [file normalize [info script]]]] flow backend.tcl]

# Take a setting from the environment
proc view_setting {name choices} {
  if {![info exists ::env($name)] || $::env($name) ni $choices} {
    fail "$name must be one of: $choices"
  }
  return $::env($name)
}

# Read one corner's Liberty
# With both corners loaded, the fast model took the slow clock-to-output, so every session reads one corner.
proc read_corner_libraries {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners $corner
  set tag [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*] {
        read_liberty $file
      }
    }
  }
  read_liberty $::platform_dir/lib/NLDM/$::macro_master.lib
}

# Read the final layout at one corner
proc read_final_layout {corner} {
  read_corner_libraries $corner
  read_db [file join $::run_dir 6_final.odb]
  read_spef [file join $::run_dir 6_final.spef]
  puts "Read 6_final at $corner: [llength [[ord::get_db_block] getInsts]] instances"
}

# Read an SDC and refuse names that match nothing
proc read_checked_sdc {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set unmatched [regexp -all -inline -line {^.*(?:not found|no valid|ignored|unknown|Error).*$} $messages]
  if {[llength $unmatched]} {
    fail "[file tail $sdc] does not read cleanly: [join $unmatched { | }]"
  }
  puts "Read [file tail $sdc]"
}

# Read hand-off constraints as the timing models take them
# Derates, uncertainty and port drivers are left out. The chip applies its own, and write_timing_model would
# count the clock port's driving cell into every arc.
proc read_model_constraints {mode sdc work_dir} {
  set file [open $sdc]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*(set_timing_derate|set_clock_uncertainty|set_driving_cell)\M} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {!$dropped} {
    fail "[file tail $sdc] has no derate, uncertainty or driver to leave out"
  }
  file mkdir $work_dir
  set model_sdc [file join $work_dir model_[file tail $sdc]]
  set file [open $model_sdc w]
  puts $file [join $kept "\n"]
  close $file
  read_checked_sdc $model_sdc
  puts "Left out $dropped lines of derates, uncertainty and port drivers"

  # Free scan_en in shift
  # OpenSTA passes no clock through a clock gate whose SE is held at 1, so half the chains would leave the
  # model without an arc. Left free, scan_en covers its shift value too.
  if {$mode eq "shift"} {
    free_scan_enable
    puts "Left scan_en free"
  }
}
