# Standalone hand-off SDC

source [file join [file dirname [file normalize [info script]]] view_session.tcl]

set mode [view_setting VIEW_MODE {func shift}]
set corner [view_setting VIEW_CORNER {ss ff}]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Read the layout under the mode's constraints
read_final_layout $corner
set clock_tree_built 1
read_mode_constraints $mode

# Read the constraint lines
set source_sdc [file join $project_root constraints $mode.sdc]
set file [open $source_sdc]
set lines [split [string map [list "\\\n" " "] [read $file]] "\n"]
close $file
if {![string match "#*" [lindex $lines 0]]} {
  fail "$mode.sdc does not begin with a title"
}

# Measure the clock arrival behind each port budget
# The constraints take port delays from the register nearest the registers' mean clock arrival. Its late
# arrival is what -max delays count from and its early arrival what -min delays count from.
set arrivals {}
set notes {}
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    continue
  }
  set words [at_mean_arrival $clock]
  if {[lsearch $words -reference_pin] < 0} {
    fail "at_mean_arrival $clock gave no reference register: $words"
  }
  set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set mean [mean_clock_arrival $clock]
  dict set arrivals $name [list $clock $late $early]
  lappend notes [format "#   %s at %s: mean %.1f ps, late %.1f ps, early %.1f ps" $clock [get_full_name $pin] $mean $late $early]
  puts [lindex $notes end]
}
if {![dict size $arrivals]} {
  fail "$mode.sdc takes no port delay from at_mean_arrival"
}

# Write the clock tree note
set tag [string toupper $corner]
set tree_note [list "# Built clock tree" \
  "# The port delays count from each clock's arrival at the register nearest the registers' mean arrival," \
  "# as the sign-off constraints take them, on this layout at $tag. That arrival is added to an input's" \
  "# outside delay and taken from an output's, late for -max and early for -min:" \
  {*}$notes \
  "set_propagated_clock \[all_clocks\]"]

# Rewrite the lines as plain SDC
set titles {func "functional mode" shift "scan shift"}
set output [list "# Bosham-PPU [dict get $titles $mode] at $tag" \
  "# Written by scripts/write_sdc.tcl (make handoff) from constraints/$mode.sdc and the final layout."]
set values {}
set last_clock [lindex [lsearch -regexp -all $lines {^\s*create_clock\s}] end]
if {$last_clock eq ""} {
  fail "$mode.sdc creates no clock"
}
set index 0
set tree_written 0
foreach line [lrange $lines 1 end] {
  incr index
  if {[regexp {^\s*source\s} $line] || [regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} {
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+(.+?)\s*$} $line -> name value]} {
    dict set values $name $value
    continue
  }
  if {[string trim $line] eq ""} {
    if {$index > $last_clock && !$tree_written} {
      lappend output "" {*}$tree_note
      set tree_written 1
    }
    if {[lindex $output end] ne ""} {
      lappend output ""
    }
    continue
  }

  # Fold the clock arrival into a port delay
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.+)$} $line \
      -> indent command name side budget objects]} {
    if {![dict exists $arrivals $name]} {
      fail "$mode.sdc uses \$$name as a clock arrival without at_mean_arrival: $line"
    }
    lassign [dict get $arrivals $name] clock late early
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    set line [format "%s%s -clock %s %s %.1f %s" $indent $command $clock $side $delay $objects]
  }

  # Put in the other variables
  foreach name [lsort -decreasing [dict keys $values]] {
    set line [string map [list "\$$name" [dict get $values $name]] $line]
  }
  if {[regexp {\$|at_mean_arrival|mean_clock_arrival} $line]} {
    fail "$mode.sdc has a line that plain SDC can't hold: $line"
  }
  lappend output $line
}
if {!$tree_written} {
  fail "$mode.sdc has no blank line after its clocks for the clock tree note"
}

# Write the SDC
while {[lindex $output end] eq ""} {
  set output [lrange $output 0 end-1]
}
set sdc [file join $view_dir bosham_ppu_${mode}_$corner.sdc]
set file [open $sdc w]
puts $file [join $output "\n"]
close $file
puts "Wrote $sdc"
