# Register cloning from placed timing

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan_chains.tcl]

read_stage 3_2_detail_place
set_placement_models
read_mode_constraints func
estimate_parasitics -placement
set block [ord::get_db_block]

# Read the worst setup slack on a register output
proc output_slack {inst} {
  return [get_property [get_pins [$inst getName]/QN] slack_max]
}

# List the sinks behind a register's buffer tree
# Buffers are looked through, so the copies can take the sinks themselves. Inverters count as sinks, since
# their polarity must stay. Scan inputs stay on the register and go with the chains.
proc loads_of {inst} {
  set loads {}
  set queue [list [[$inst findITerm QN] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lassign [$load getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
  }
  return $loads
}

# Group loads by place
# A few rounds of k-means from spread-out seeds, which is enough to split loads that sit in separate lanes.
proc group_loads {loads count} {
  set centres [list [lrange [lindex $loads 0] 1 2]]
  while {[llength $centres] < $count} {
    set far {}
    set far_distance -1
    foreach load $loads {
      lassign $load iterm x y
      set nearest inf
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
      }
      if {$nearest > $far_distance} {
        set far_distance $nearest
        set far [list $x $y]
      }
    }
    lappend centres $far
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups [lrepeat $count {}]
    foreach load $loads {
      lassign $load iterm x y
      set best 0
      set best_distance inf
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] [list $load]]
    }
    set centres {}
    foreach group $groups {
      if {![llength $group]} {
        lappend centres {0 0}
        continue
      }
      set sx 0
      set sy 0
      foreach load $group {
        incr sx [lindex $load 1]
        incr sy [lindex $load 2]
      }
      lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  set result {}
  foreach group $groups centre $centres {
    if {[llength $group]} {
      lappend result [list $centre $group]
    }
  }
  return $result
}

# Pick the registers that feed every lane
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp $clone_pattern [$inst getName]]} {
    lappend candidates $inst
  }
}
puts "[llength $candidates] registers match the clone pattern"

# Clone the ones that miss timing
set scan_enable [$block findNet $scan_enable_port]
set clones {}
set considered {}
foreach inst $candidates {
  set loads [loads_of $inst]
  set fanout [llength $loads]
  set before [output_slack $inst]
  lappend considered [list [$inst getName] $fanout $before]
  if {$fanout < $clone_min_fanout || $before >= 0} {
    continue
  }
  set copies [expr {min($clone_max_copies, max(2, $fanout / $clone_min_fanout))}]
  lassign [$inst getLocation] x y
  set groups {}
  foreach group [group_loads $loads $copies] {
    lassign [lindex $group 0] cx cy
    lappend groups [list [expr {abs($cx - $x) + abs($cy - $y)}] {*}$group]
  }
  set groups [lmap group [lsort -integer -index 0 $groups] {lrange $group 1 end}]
  set name [$inst getName]
  set made {}
  # Keep the nearest group on the register and give each other group a copy
  foreach group [lrange $groups 1 end] {
    lassign $group centre members
    set copy [odb::dbInst_create $block [$inst getMaster] ${name}_clone[expr {[llength $made] + 1}]]
    foreach pin {D CLK} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm SE] connect $scan_enable
    set net [odb::dbNet_create $block [$copy getName]_q]
    [$copy findITerm QN] connect $net
    foreach load $members {
      set iterm [lindex $load 0]
      set old [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $net
      prune_dead_drivers [$block findNet $old]
    }
    $copy setLocation {*}$centre
    $copy setPlacementStatus PLACED
    lappend made $copy
  }
  if {[llength $made]} {
    lappend clones [list $inst $fanout $before $made]
  }
}
puts "Cloned [llength $clones] registers"

# Find the sinks of a clock gate
proc gate_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

# Measure the half-perimeter of the sinks' box
proc sink_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($span) / [[ord::get_db_block] getDefUnits]}]
}

# Split sinks by place
# Each group is halved by k-means until it spans at most the given width or is too small to halve.
proc split_sinks {sinks span smallest} {
  set pending [list $sinks]
  set groups {}
  while {[llength $pending]} {
    set pending [lassign $pending group]
    set halves {}
    if {[sink_span $group] > $span && [llength $group] >= 2 * $smallest} {
      set halves [lmap part [group_loads $group 2] {lindex $part 1}]
    }
    if {[llength $halves] < 2} {
      lappend groups $group
    } else {
      lappend pending {*}$halves
    }
  }
  return $groups
}

# Clone the register clock gates by place
# A gate whose sinks span more than 80 um, as the half-perimeter of their box, is split until each copy's
# sinks span 80 um or fewer than 60 sinks are left to halve. That is twice the tree builder's leaf cluster
# diameter and twice its cluster size. Below a single gate the tree builder carries the gated clock across the
# unit through extra buffer levels, and that branch then comes late against the registers around it. Each copy
# has the gate's master and its CLK, ENA and SE nets, so no scan chain changes, and stands at the centre of its
# sinks. The group nearest the gate stays on it, and the gate moves to that group's centre. The macro clock
# gates have one sink and are never split.
set gate_clone_span 80.0
set gate_clone_sinks 30
set gate_clones {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set sinks [gate_sinks $inst]
  if {![llength $sinks]} {
    continue
  }
  set span [sink_span $sinks]
  if {$span <= $gate_clone_span} {
    continue
  }
  lassign [$inst getLocation] x y
  set groups {}
  foreach members [split_sinks $sinks $gate_clone_span $gate_clone_sinks] {
    set cx [expr {round([tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / double([llength $members]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap sink $members {lindex $sink 2}]] / double([llength $members]))}]
    lappend groups [list [expr {abs($cx - $x) + abs($cy - $y)}] [list $cx $cy] $members]
  }
  if {[llength $groups] < 2} {
    continue
  }
  set groups [lmap group [lsort -integer -index 0 $groups] {lrange $group 1 end}]
  $inst setLocation {*}[lindex $groups 0 0]
  set name [$inst getName]
  set made {}
  foreach group [lrange $groups 1 end] {
    lassign $group centre members
    set copy [odb::dbInst_create $block $master ${name}_clone[expr {[llength $made] + 1}]]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$copy getName]_clock]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $members {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}$centre
    $copy setPlacementStatus PLACED
    lappend made $copy
  }
  set parts [lmap part [concat [list $inst] $made] {list [llength [gate_sinks $part]] [sink_span [gate_sinks $part]]}]
  lappend gate_clones [list $name [llength $sinks] $span $parts]
  puts [format "Cloned clock gate %s: %d sinks over %.1f um, %d copies" $name [llength $sinks] $span [llength $parts]]
}
puts "Cloned [llength $gate_clones] clock gates"

# Restitch, repair and legalize
# The chains are stitched again from scratch so that the copies join them and the chains stay equal. Their new
# links are then repaired with scan_en free, as in detailed placement, and scan_en is held low again for the
# functional slack below.
stitch_scan_chains
free_scan_enable
estimate_parasitics -placement
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_design
global_connect
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
if {[catch {check_placement -verbose -report_file_name [file join $report_dir clone_check.rpt]} message]} {
  fail "check_placement: $message"
}
estimate_parasitics -placement

# Record each clone
set record [open [file join $report_dir clones.rpt] w]
puts $record "Cloned registers (setup slack at the register output, ps)"
puts $record [format "%-64s %6s %6s %9s %9s" register sinks copies before after]
foreach clone $clones {
  lassign $clone inst fanout before made
  set after [output_slack $inst]
  foreach copy $made {
    set after [expr {min($after, [output_slack $copy])}]
  }
  set line [format "%-64s %6d %6d %9.1f %9.1f" [$inst getName] $fanout [expr {[llength $made] + 1}] $before $after]
  puts $record $line
  puts $line
}
if {![llength $clones]} {
  puts $record "none: no candidate has $clone_min_fanout sinks or more and a negative slack"
}
puts $record "\nCandidates with the least slack"
puts $record [format "%-64s %6s %9s" register sinks slack]
foreach row [lrange [lsort -real -index 2 $considered] 0 19] {
  puts $record [format "%-64s %6d %9.1f" {*}$row]
}
puts $record "\nCloned clock gates (sinks and span of each copy, the gate first, um)"
puts $record [format "%-64s %6s %7s %s" gate sinks span copies]
foreach clone $gate_clones {
  lassign $clone name sinks span parts
  puts $record [format "%-64s %6d %7.1f %s" $name $sinks $span [join [lmap part $parts {format "%d/%.1f" {*}$part}] " "]]
}
if {![llength $gate_clones]} {
  puts $record "none: no clock gate has sinks over $gate_clone_span um"
}
close $record

check_macros
check_supplies
check_constraints func
save_stage 3_3_clone
