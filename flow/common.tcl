# Shared stage steps

set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
set platform_dir $::env(PLATFORM_DIR)
set run_dir $::env(FLOW_RUN_DIR)
set report_dir [file join $run_dir reports]
file mkdir $report_dir

source [file join $flow_dir settings.tcl]

set_thread_count 8

# Stop the stage
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read the kit views
proc read_views {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $::platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $::platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $::platform_dir/lef/$::macro_master.lef
}

# Read both corners' Liberty
# The standard cells come first, so the session runs in their units (ps, fF).
proc read_libraries {} {
  source $::platform_dir/liberty_suppressions.tcl
  set lib_dir $::platform_dir/lib/NLDM
  define_corners ss ff
  foreach {corner tag} {ss SS ff FF} {
    foreach vt {LVT SLVT} {
      foreach family {AO INVBUF OA SEQ SIMPLE} {
        foreach file [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*] {
          read_liberty -corner $corner $file
        }
      }
    }
    read_liberty -corner $corner $lib_dir/$::macro_master.lib
  }
}

# Read a stage database with its libraries
proc read_stage {name} {
  read_libraries
  read_db [file join $::run_dir $name.odb]
  puts "Read $name: [llength [[ord::get_db_block] getInsts]] instances"
}

# Set wire parasitics and usable cells
proc set_placement_models {} {
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use_cells
}

# Read a mode's SDC and refuse names that match nothing
proc read_mode_constraints {mode} {
  set sdc [file join $::project_root constraints $mode.sdc]
  tee -variable messages [list read_sdc $sdc]
  set unmatched [regexp -all -inline -line {^.*(?:not found|no valid|ignored|unknown).*$} $messages]
  if {[llength $unmatched]} {
    fail "$mode.sdc names objects that do not exist: [join $unmatched { | }]"
  }
  puts "Read $mode.sdc"
}

# Free scan_en for flow timing
# OpenSTA passes no clock through an ICG whose SE is held at 1. Where the flow times or repairs shift paths it
# leaves scan_en free instead, which covers both of its values.
proc free_scan_enable {} {
  unset_case_analysis [get_ports $::scan_enable_port]
}

# Require a clean check_setup
# An asynchronous input is bounded by set_max_delay alone and has no hold check. The timer lists such a port and
# its endpoint as unconstrained although a finite setup slack shows them timed, so those are accepted.
proc bounded {heading name} {
  if {[string match "input port*" $heading]} {
    set slack [get_property [get_ports $name] slack_max]
  } elseif {[string match "unconstrained endpoint*" $heading]} {
    set slack [get_property [get_pins $name] slack_max]
  } else {
    return 0
  }
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

proc check_constraints {mode} {
  tee -variable report {check_setup -verbose}
  set problems {}
  set accepted 0
  set heading ""
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> heading]} {
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $heading eq ""} {
      continue
    }
    if {[bounded $heading $name]} {
      incr accepted
      continue
    }
    lappend problems "$heading: $name"
  }
  if {[llength $problems]} {
    fail "check_setup in $mode: [llength $problems] problems, first [join [lrange $problems 0 9] { | }]"
  }
  puts "check_setup in $mode is clean ($accepted items bounded by set_max_delay alone)"
}

# Find the macros by master
proc find_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master} {
      lappend found $inst
    }
  }
  return $found
}

# Require legal macros
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [find_macros]
  if {[llength $macros] != 10} {
    fail "found [llength $macros] $::macro_master macros, expected 10"
  }
  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fail "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  puts "Macros are legal: [llength $macros] fixed inside the core, on grid, apart"
}

# Require every supply pin on its net
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    fail "[llength $open] supply pins are not on their net, first [join [lrange $open 0 9] { }]"
  }
  puts "Every supply pin is on VDD or VSS"
}

# Save a stage database
proc save_stage {name} {
  write_db [file join $::run_dir $name.odb]
  puts "Wrote $name.odb"
}
