# Bosham-PPU port margin balance

source [file join [file dirname [info script]] backend.tcl]

set started [clock seconds]
set openroad_command [list openroad -no_init -no_splash -threads $thread_count -exit]
set input 5_3_eco
set output 5_4_ports

# Run a step in a child session
proc run_child {script args} {
  foreach {name value} $args {
    set ::env($name) $value
  }
  if {[catch {exec {*}$::openroad_command [file join $::flow_dir $script] >@ stdout 2>@ stderr} message]} {
    fail "$script stopped: $message"
  }
}

# Extract the routed repair's database
set spef [file join $run_dir $output.spef]
run_child extract.tcl EXTRACT_STAGE $input EXTRACT_SPEF $spef
read_stage $input
set_placement_models
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
read_built_constraints
set block [ord::get_db_block]

# Measure the mean shift once
# The data path changes below do not move the clock, so each group's shift is taken once.
foreach {key direction ports budget} $port_groups {
  foreach side {max min} {
    set shift($key,$side) [port_shift 6_final $direction $side]
  }
}

# Read a group's headroom above its floor
# The worst slack as timed, setup at SS or hold at FF, moved to the 1.1 mean, less the floor.
proc headroom {key side} {
  set corner [expr {$side eq "max" ? "ss" : "ff"}]
  foreach {name direction ports budget} $::port_groups {
    if {$name ne $key} {
      continue
    }
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $from_to [get_ports $ports] -path_delay $side -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
      fail "no $side path at [string toupper $corner] for the $key ports"
    }
    set timed [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    return [expr {$timed + $::shift($key,$side) - [port_floor 6_final $key $side]}]
  }
  fail "no port group $key"
}

# Judge every group
set summary {}
set short {}
foreach {key direction ports budget} $port_groups {
  foreach side {max min} {
    set room [headroom $key $side]
    lappend summary [format "%-10s %-5s %+7.1f ps above the floor" $key [expr {$side eq "max" ? "setup" : "hold"}] $room]
    if {$room < 0} {
      lappend short $key
    }
  }
}
set short [lsort -unique $short]

# Finish the stage
proc finish {lines} {
  lappend lines [format "Stage time: %d s" [expr {[clock seconds] - $::started}]]
  write_stage_report $::output.rpt $lines
}
if {![llength $short]} {
  lappend summary "Every port group is at or above its floor, so the database is kept as it is"
  finish $summary
  file copy -force [file join $run_dir $input.odb] [file join $run_dir $output.odb]
  exit 0
}

# Find the buffers and inverters on a group's worst path
# Only a group of one output port is balanced: the chain from the port back to its register, through cells of
# one input, is what its setup and hold share.
proc port_chain {key} {
  foreach {name direction ports budget} $::port_groups {
    if {$name eq $key} {
      break
    }
  }
  if {$direction ne "output" || [llength [get_ports $ports]] != 1} {
    return {}
  }
  set net [[$::block findBTerm $ports] getNet]
  set chain {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# List the masters a chain cell may take
# The same function at sizes 1 to 4 in either threshold flavour, none that the flow bars.
proc candidate_masters {inst} {
  regexp {^(BUF|INV)x} [[$inst getMaster] getName] -> function
  set masters {}
  foreach size {1 2 3 4} {
    foreach flavour {L SL} {
      set name ${function}x${size}_ASAP7_75t_$flavour
      set barred 0
      foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred && [llength [get_lib_cells -quiet */$name]]} {
        lappend masters $name
      }
    }
  }
  return $masters
}

# Balance each short group
# Every choice of one or two chain cells is timed, and the one whose worse side stands highest above its floor
# is kept, if that is higher than now. The clock report judges the result on the final layout.
global_route -start_incremental
set touched {}
foreach key $short {
  set chain [port_chain $key]
  if {![llength $chain]} {
    lappend summary "$key: no single output chain to balance"
    continue
  }
  set original [lmap inst $chain {[$inst getMaster] getName}]
  set best_score [expr {min([headroom $key max], [headroom $key min])}]
  set best $original
  set tried 0
  for {set first 0} {$first < [llength $chain]} {incr first} {
    for {set second $first} {$second < [llength $chain]} {incr second} {
      set others [expr {$first == $second ? [list ""] : [candidate_masters [lindex $chain $second]]}]
      foreach master_a [candidate_masters [lindex $chain $first]] {
        foreach master_b $others {
          set trial $original
          lset trial $first $master_a
          if {$master_b ne ""} {
            lset trial $second $master_b
          }
          foreach inst $chain master $trial {
            replace_cell [get_cells [$inst getName]] $master
          }
          incr tried
          set score [expr {min([headroom $key max], [headroom $key min])}]
          if {$score > $best_score} {
            set best_score $score
            set best $trial
          }
        }
      }
    }
  }
  foreach inst $chain master $best {
    replace_cell [get_cells [$inst getName]] $master
  }
  foreach inst $chain before $original after $best {
    if {$before ne $after} {
      lappend touched $inst
      lappend summary "$key: [$inst getName] $before to $after"
    }
  }
  lappend summary [format "%s: %d choices timed, setup %+.1f ps and hold %+.1f ps above the floors" $key $tried \
    [headroom $key max] [headroom $key min]]
}
if {![llength $touched]} {
  lappend summary "No choice improves on the routed database, so it is kept as it is"
  finish $summary
  file copy -force [file join $run_dir $input.odb] [file join $run_dir $output.odb]
  exit 0
}

# Place the resized cells
# Unchanged cells are locked while the resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $touched && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose -report_file_name [file join $report_dir ports_check.rpt]} message]} {
  fail "check_placement: $message"
}
global_connect

# Clear the wires of the resized cells and their row neighbours
# A new neighbour can take the access point that an old wire ends on (DRT-1231), so the signal nets of the
# cells beside a resized one are routed again too.
set changed [dict create]
foreach inst $touched {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin] || [$other_box xMax] < [$box xMin] - 1000 || [$other_box xMin] > [$box xMax] + 1000} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set changed [$net getName] $net
      }
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lappend summary "Cells resized: [llength $touched], nets rerouted: [dict size $changed]"
tee -variable messages [list global_route -end_incremental -verbose \
  -congestion_report_file [file join $report_dir 5_4_congestion.rpt]]
require_no_overflow $messages "the port balance" 5_4

# Route the changed nets in a child session
# Should the router stop with DRT-1231, the wires on and beside the named pin are cleared and the route is
# started again, up to three times, as in the routed repair.
set unrouted ${output}_unrouted
set route_log [file join $run_dir logs 5_4_ports_route.log]
set route_status [file join $run_dir 5_4_ports_route.status]
set ::env(ECO_ROUTE_INPUT) $unrouted
set ::env(ECO_ROUTE_OUTPUT) $output
set ::env(ECO_ROUTE_LOG) $route_log
set ::env(ECO_ROUTE_DRC) [file join $report_dir 5_4_ports_drc.rpt]
set ::env(ECO_ROUTE_STATUS) $route_status
proc route_apart {} {
  save_stage $::unrouted
  file delete $::route_status
  set code [catch {exec {*}$::openroad_command [file join $::flow_dir eco_route.tcl] >@ stdout 2>@ stderr}]
  set file [open $::route_log]
  set text [read $file]
  close $file
  return [list $code $text]
}
lassign [route_apart] code text
set attempts 0
while {$code && $attempts < 3} {
  incr attempts
  set cleared 0
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box yMin] != [$box yMin] || [$other_box xMax] < [$box xMin] - 1000 || \
          [$other_box xMin] > [$box xMax] + 1000} {
        continue
      }
      foreach other_iterm [$other getITerms] {
        set net [$other_iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
  }
  lappend summary "Router stopped on pins without an access point, cleared $cleared more nets"
  if {$cleared == 0} {
    fail "the route of the port balance stopped, see $route_log"
  }
  lassign [route_apart] code text
}
if {$code || ![file exists $route_status]} {
  fail "the route of the port balance stopped, see $route_log"
}
set file [open $route_status]
lassign [read $file] violations antenna_nets
close $file
lappend summary "Detailed route: $violations violations, $antenna_nets antenna nets"
file delete [file join $run_dir $unrouted.odb] $route_status $spef
if {$violations > 0 || $antenna_nets > 0} {
  fail "the port balance route ends with $violations violations and $antenna_nets antenna nets"
}
finish $summary
