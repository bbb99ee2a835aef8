# Hand-off timing model

source [file join [file dirname [file normalize [info script]]] view_session.tcl]

set mode [view_setting VIEW_MODE {func shift}]
set corner [view_setting VIEW_CORNER {ss ff}]
set view_dir $::env(VIEW_DIR)
set sdc [file join $view_dir bosham_ppu_${mode}_$corner.sdc]
if {![file exists $sdc]} {
  fail "no hand-off SDC for $mode at $corner: $sdc"
}

# Read the layout under the hand-off SDC
read_final_layout $corner
read_model_constraints $mode $sdc [file join $run_dir logs]

# Write the timing model
set library [file join $view_dir bosham_ppu_${mode}_$corner.lib]
write_timing_model -library_name bosham_ppu_${mode}_$corner -cell_name bosham_ppu $library
puts "Wrote $library"

# Find the clocked outputs and the table loads
set file [open $library]
set lines [split [read -nonewline $file] "\n"]
close $file
set arcs {}
set pin_loads {}
set pin ""
set related ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    continue
  }
  if {[regexp {^\s*timing_type\s*:\s*(rising_edge|falling_edge)\s*;} $line -> type]} {
    if {$type ne "rising_edge"} {
      fail "$pin has a $type arc, and the early model handles rising edges only"
    }
    if {[dict exists $arcs $pin]} {
      fail "$pin has arcs from [dict get $arcs $pin] and $related, and the early model handles one clock a pin"
    }
    dict set arcs $pin $related
  }
  if {[dict exists $arcs $pin] && ![dict exists $pin_loads $pin] && [regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
    dict set pin_loads $pin [lmap value [split $values ,] {string trim $value}]
  }
}
if {![dict size $arcs]} {
  fail "[file tail $library] has no clocked output"
}
dict for {pin clock} $arcs {
  if {![dict exists $pin_loads $pin]} {
    fail "$pin has no load index in [file tail $library]"
  }
}

# Measure the early clock-to-output at each load
# write_timing_model takes every output arc from the late path. The kit's Liberty gives each input pin a
# lower capacitance on early paths, so the early arrival at an output is about 5% less, and a hold check on
# the late arc would be optimistic. The early model holds the early arrival and slew at each table load.
# Each output's tables take the load index of the cell that drives it, so pins are measured in groups that
# share an index.
set groups {}
dict for {pin clock} $arcs {
  dict lappend groups [dict get $pin_loads $pin] $pin
}
set early {}
dict for {loads pins} $groups {
  foreach load $loads {
    set_load $load [get_ports $pins]
    foreach pin $pins {
      set clock [dict get $arcs $pin]
      foreach edge {rise fall} {
        set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $pin] -path_delay min]
        if {![llength $ends]} {
          fail "no early path from $clock to a $edge at $pin"
        }
        set arrival [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
        set slew [get_property [get_ports $pin] slew_min_$edge]
        dict lappend early $pin,cell_$edge [format %.5f $arrival]
        dict lappend early $pin,${edge}_transition [format %.5f $slew]
      }
    }
  }
}
puts "Measured the early arrival of [dict size $arcs] outputs at the loads of [dict size $groups] load indexes"

# Write the early model
# Only the output arcs change. Hold and setup constraints already come from the early and late paths.
set output {}
set pin ""
set table ""
set changed 0
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    set key $pin,$table
  }
  if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> values] && $table ne "" && [dict exists $early $key]
      && [lmap value [split $values ,] {string trim $value}] ne [dict get $pin_loads $pin]} {
    fail "the $table table of $pin has loads $values, not those of its first table"
  }
  if {[regexp {^(\s*)values\(} $line -> indent] && $table ne "" && [dict exists $early $key]} {
    set line "${indent}values(\"[join [dict get $early $key] ,]\");"
    incr changed
    set table ""
  }
  if {[regexp {^(\s*)library\s*\(\s*(\S+)\s*\)} $line -> indent name]} {
    set line "${indent}library (${name}_min) \{"
  }
  lappend output $line
}
if {$changed != 4 * [dict size $arcs]} {
  fail "replaced $changed output tables, expected [expr {4 * [dict size $arcs]}]"
}
set early_library [file join $view_dir bosham_ppu_${mode}_${corner}_min.lib]
set file [open $early_library w]
puts $file [join $output "\n"]
close $file
puts "Wrote $early_library"
