# Bosham-PPU routed repair round

source [file join [file dirname [info script]] backend.tcl]

set round $::env(ECO_ROUND)
set last $::env(ECO_LAST)
set started [clock seconds]
read_stage $::env(ECO_INPUT)
set_placement_models
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# The SDC is read on the extracted parasitics, as sign-off reads it, so that the port budgets count from the
# register that is nearest the mean on this route.
read_built_constraints
set block [ord::get_db_block]

# Read the worst slack of both corners
proc worst_slack {side} {
  set worst 1e9
  foreach corner {ss ff} {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]])}]
  }
  return $worst
}

# Finish the round
proc finish {status lines} {
  lappend lines [format "Round time: %d s" [expr {[clock seconds] - $::started}]] "Result: $status"
  write_stage_report 5_3_eco_r$::round.rpt $lines
  set file [open $::env(ECO_STATUS) w]
  puts $file $status
  close $file
  exit 0
}

# Balance the register mean
# The neighbours are built to the final register mean of 1.1. The trunk delay buffers are chosen at the clock
# tree stage, and the gated tree then lost 13.4 to 13.9 ps to the routed layout against 18.1 ps in 1.1, which
# left the mean 4.6 and 5.1 ps late. Each trunk delay buffer is therefore sized again on the routed
# extraction, one after the other, among the SLVT buffers. A trunk change moves every register alike, so it
# also moves each port margin against the 1.1 mean by the change of the mean; and this tree runs later at SS
# against FF than 1.1's, so the nearest mean leaves FF early: on the fourth 1.2 layout it left the means +1.5
# and -1.2 ps from 1.1's and the row output's hold 0.7 ps under its floor, and no trunk within 2 ps of both
# means did better. The choice therefore maximizes the lesser of two headrooms: the worst port group's above its
# floor, and the mean's inside the clock report's window of 5 ps. The search runs when either headroom is under
# the route allowance, the change that a route of the round made to the row output's margin on the fourth 1.2
# layout (+0.8 ps); the best balance lies away from the nearest mean (3.2 ps late at SS in a probe of the
# fourth's final database), so a mean inside the window by more than the allowance is kept as it stands. It
# changes the trunk only for a gain of 0.05 ps, so a later round at the same choice keeps it.
set mean_window 5.0
set port_route_allowance 1.0
proc worst_port_headroom {stage} {
  set worst 1e9
  foreach {key direction ports budget} $::port_groups {
    foreach side {max min} {
      set worst [expr {min($worst, [port_headroom $stage $key $side [port_shift $stage $direction $side]])}]
    }
  }
  return $worst
}
proc mean_choice_score {stage} {
  set target_ss [dict get $::clock_release_1_1 $stage mean ss]
  set target_ff [dict get $::clock_release_1_1 $stage mean ff]
  set deviation [expr {max(abs([mean_clock_arrival clk ss] - $target_ss), abs([mean_clock_arrival clk ff] - $target_ff))}]
  set headroom [worst_port_headroom $stage]
  return [list [expr {min($headroom, $::mean_window - $deviation)}] $deviation $headroom]
}
proc balance_register_mean {stage} {
  set target_ss [dict get $::clock_release_1_1 $stage mean ss]
  set target_ff [dict get $::clock_release_1_1 $stage mean ff]
  set before_ss [mean_clock_arrival clk ss]
  set before_ff [mean_clock_arrival clk ff]
  lassign [mean_choice_score $stage] best_score deviation headroom
  if {$best_score >= $::port_route_allowance} {
    return [list [format "Register mean %.1f and %.1f ps at SS and FF, %.1f ps at most from 1.1; worst port group\
      %+.1f ps above its floor" $before_ss $before_ff $deviation $headroom]]
  }
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_mean_delay_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  if {![llength $buffers]} {
    return [list [format "Register mean %.1f and %.1f ps at SS and FF, with no trunk delay buffer to size" \
      $before_ss $before_ff]]
  }
  set masters {}
  foreach cell [get_lib_cells */BUFx*_ASAP7_75t_SL] {
    set name [get_property $cell name]
    set barred 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend masters $name
    }
  }
  set lines {}
  foreach inst [lsort $buffers] {
    set original [[$inst getMaster] getName]
    set best $original
    foreach master $masters {
      if {$master eq $original} {
        continue
      }
      replace_cell [get_cells [$inst getName]] $master
      set trial [lindex [mean_choice_score $stage] 0]
      if {$trial > $best_score + 0.05} {
        set best $master
        set best_score $trial
      }
    }
    replace_cell [get_cells [$inst getName]] $best
    if {$best ne $original} {
      lappend lines "Register mean: [$inst getName] from $original to $best"
    }
  }
  lassign [mean_choice_score $stage] score deviation headroom
  lappend lines [format "Register mean from %.1f and %.1f ps to %.1f and %.1f ps at SS and FF, against %.1f and %.1f;\
    worst port group %s ps above its floor" $before_ss $before_ff [mean_clock_arrival clk ss] \
    [mean_clock_arrival clk ff] $target_ss $target_ff [format %+.1f $headroom]]
  return $lines
}

# Widen the port chain choice
# The chain search of the placement stage takes each buffer and inverter at sizes 1 to 4. On the fourth 1.2
# layout its slowest choice, INVx1 and BUFx4 LVT, stood there and left row_ready 0.7 ps under its hold floor
# with 6.5 ps of setup above its own. A probe of that final database timed every size the flow allows: a BUFx24
# SLVT after the INVx1 LVT stood +8.3 and +0.8 ps above the setup and hold floors, since its input loads the
# inverter and slows both corners alike while it drives the port faster at SS. The routed repair therefore takes
# every size of the function in either threshold flavour, none that the flow bars.
proc chain_masters {inst} {
  regexp {^(BUF|INV)x} [[$inst getMaster] getName] -> function
  set masters {}
  foreach cell [get_lib_cells */${function}x*_ASAP7_75t_*] {
    set name [get_property $cell name]
    if {![regexp {_ASAP7_75t_(L|SL)$} $name]} {
      continue
    }
    set barred 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend masters $name
    }
  }
  return [lsort -unique $masters]
}

# Balance the port groups above the route allowance
# A route of the round moved the row output's margin by 0.8 ps on the fourth 1.2 layout, so a group is balanced
# here when it stands less than the route allowance above either floor, against floors raised by it for the
# search alone. The lines report the headroom above the raised floors.
proc balance_port_groups_routed {stage} {
  set saved $::port_allowance
  set ::port_allowance [expr {$saved - $::port_route_allowance}]
  set lines [balance_port_groups $stage]
  set ::port_allowance $saved
  return [lmap line $lines {string map [list "floors," [format "floors raised by %.1f ps," $::port_route_allowance]] $line}]
}

# Judge the extracted route in function
set summary [report_stage_timing routed_function]
set function_setup [worst_slack max]
set function_hold [worst_slack min]
set drv_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
lappend summary "Slew and capacitance violations: $drv_count"

# Find the row and result ports near their floors
# A group within 1 ps of its floor against the 1.1 mean is listed, and one under it is balanced below. The clock
# report judges the margins on the final layout.
set port_setup_short [short_port_groups 6_final max 1.0]
set port_hold_short [short_port_groups 6_final min 1.0]
foreach line [concat $port_setup_short $port_hold_short] {
  lappend summary "Port margin short: $line"
}
# A group under its floor keeps the round from ending clean: the clock report fails it on the final layout.
set port_under [concat [short_port_groups 6_final max 0.0] [short_port_groups 6_final min 0.0]]

# Find scan outputs without a port buffer
# Each scan_out gate is constant under the functional case analysis, so buffer_ports passed its port by and
# the gate drives the pin directly. Every port must meet a buffer before any logic.
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {![string match "$scan_out_port\\\[*" [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered $bterm
    }
  }
}

# Only judge in the last round
if {$last} {
  read_shift_timing
  lappend summary {*}[report_stage_timing routed_shift]
  set shift_hold [worst_slack min]
  set met [expr {$function_setup >= $setup_margin && $drv_count == 0 && [llength $unbuffered] == 0 && \
    [llength $port_under] == 0}]
  if {$met && min($function_hold, $shift_hold) >= $hold_accept} {
    finish clean $summary
  } elseif {$met && min($function_hold, $shift_hold) >= 0} {
    finish accepted $summary
  }
  finish misses $summary
}

# Note the routed cells and their masters
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::before $name] && [dict get $::before $name] eq [[$inst getMaster] getName]}]
}
proc count_added {} {
  return [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $::before]}]
}

# Buffer the scan outputs
global_route -start_incremental
foreach bterm $unbuffered {
  set net [$bterm getNet]
  set name port_buffer_[regsub -all {\W} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_master] $name]
  set port_net [odb::dbNet_create $block ${name}_out]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "Buffered [$bterm getName]"
}
set added_ports [count_added]

# Repair slew and setup
if {$drv_count > 0} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_design
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $dont_use_cells
}
if {$function_setup < $setup_margin} {
  repair_setup_with_port_margins 6_final $setup_margin
}
set added_design [expr {[count_added] - $added_ports}]

# Repair functional hold
if {$function_hold < $hold_accept} {
  repair_function_hold $hold_margin 6_final
}
set added_function [expr {[count_added] - $added_ports - $added_design}]

# Balance the row and result ports and the register mean
# A group under its floor has the cells of its path resized here. Setup and hold repair traded row_ready's
# setup and hold across three rounds of the second gated layout, each with a route of its own. The ports are
# balanced before the trunk is sized, since the trunk's choice weighs the worst port group, and again after it.
lappend summary {*}[balance_port_groups_routed 6_final]
lappend summary {*}[balance_register_mean 6_final]
lappend summary {*}[balance_port_groups_routed 6_final]

# Repair shift hold with the gated registers timed
read_shift_timing
lappend summary {*}[report_stage_timing routed_shift]
set shift_hold [worst_slack min]
if {$shift_hold < $hold_accept} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -hold -hold_margin $hold_margin
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $dont_use_cells
}
set added [count_added]
lappend summary "Cells added: $added_ports port buffers, $added_design for slew and setup, $added_function for function hold, [expr {$added - $added_ports - $added_design - $added_function}] for shift hold"

# Find the new and resized cells
set touched {}
foreach inst [$block getInsts] {
  if {![unchanged $inst]} {
    lappend touched $inst
  }
}
if {[llength $touched] == 0} {
  global_route -end_incremental
  set met [expr {$function_setup >= $setup_margin && $drv_count == 0 && [llength $port_under] == 0}]
  if {$met && min($function_hold, $shift_hold) >= $hold_accept} {
    finish clean $summary
  } elseif {$met && min($function_hold, $shift_hold) >= 0} {
    finish accepted $summary
  }
  finish misses $summary
}

# Place the new and resized cells
# Unchanged cells are locked while the others are legalized, so that no routed net moves under them.
set locked {}
foreach inst [$block getInsts] {
  if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose -report_file_name [file join $report_dir eco_check.rpt]} message]} {
  fail "check_placement: $message"
}
global_connect

# Clear the wires of the changed nets
set changed [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}

# Clear the signal nets of the cells beside them
# A new neighbour can take the access point that an old wire ends on, and the router then stops with
# DRT-1231 on a net that was not touched. The signal nets of every cell that abuts a new or resized cell in
# its row are routed again for that reason.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set site [[lindex [$block getRows] 0] getSpacing]
proc signal_nets_around {inst} {
  set box [$inst getBBox]
  set nets {}
  if {![dict exists $::rows [$box yMin]]} {
    return $nets
  }
  foreach entry [dict get $::rows [$box yMin]] {
    lassign $entry x_min x_max other
    if {$x_max < [$box xMin] - $::site || $x_min > [$box xMax] + $::site} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        lappend nets $net
      }
    }
  }
  return $nets
}
set neighbours 0
foreach inst $touched {
  foreach net [signal_nets_around $inst] {
    if {![dict exists $changed [$net getName]]} {
      dict set changed [$net getName] $net
      incr neighbours
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lappend summary "Cells new or resized: [llength $touched], nets rerouted: [dict size $changed] ($neighbours beside them)"
tee -variable messages [list global_route -end_incremental -verbose \
  -congestion_report_file [file join $report_dir 5_3_congestion_r$round.rpt]]
require_no_overflow $messages "repair round $round" 5_3

# Route the changed nets in a child session
# Should the router stop with DRT-1231, the wires on and beside the named pin are cleared in this session's
# unrouted database and the route is started again from it, up to three times before the fallback below. A
# route in the session that saw the stop kept shorts that no pass removed (1,897 in the first run of this
# stage).
set unrouted $::env(ECO_OUTPUT)_unrouted
set route_log [file join $run_dir logs 5_3_eco_route_r$round.log]
set route_status [file join $run_dir 5_3_eco_route_r$round.status]
proc route_apart {} {
  save_stage $::unrouted
  file delete $::env(ECO_ROUTE_STATUS)
  set code [catch {exec {*}[list openroad -no_init -no_splash -threads $::thread_count -exit] \
    [file join $::flow_dir eco_route.tcl] >@ stdout 2>@ stderr}]
  set file [open $::env(ECO_ROUTE_LOG)]
  set text [read $file]
  close $file
  set counts {}
  foreach {match count} [regexp -all -inline {Number of violations = (\d+)} $text] {
    lappend counts $count
  }
  return [list $code $text $counts]
}
set ::env(ECO_ROUTE_INPUT) $unrouted
set ::env(ECO_ROUTE_OUTPUT) $::env(ECO_OUTPUT)
set ::env(ECO_ROUTE_LOG) $route_log
set ::env(ECO_ROUTE_DRC) [file join $report_dir 5_3_eco_drc_r$round.rpt]
set ::env(ECO_ROUTE_STATUS) $route_status
set attempts 0
lassign [route_apart] code text counts
while {$code && $attempts < 3} {
  incr attempts
  set cleared 0
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set nets [signal_nets_around [$iterm getInst]]
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  lappend summary "Router stopped on [expr {[llength $pins] / 2}] pins without an access point, cleared $cleared more nets"
  if {$cleared == 0} {
    fail "detailed_route stopped, see $route_log"
  }
  lassign [route_apart] code text counts
}
set fallback ""
if {$code || ![file exists $route_status]} {
  set fallback "the router stopped [expr {$attempts + 1}] times on pins without an access point"
} else {
  lappend summary "Detailed route violations by pass: [join $counts {, }]"
  set file [open $route_status]
  lassign [read $file] violations antenna_nets
  close $file
  if {$violations > 0} {
    set fallback "$violations violations after the changed nets were routed"
  }
}

# Route the whole block as a fallback
if {$fallback ne ""} {
  puts "FALLBACK: $fallback, so every signal wire is routed again"
  lappend summary "Fallback: every signal wire routed again, since $fallback"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lassign [route_apart] code text counts
  if {$code || ![file exists $route_status]} {
    fail "the full reroute stopped, see $route_log"
  }
  lappend summary "Full reroute violations by pass: [join $counts {, }]"
  set file [open $route_status]
  lassign [read $file] violations antenna_nets
  close $file
}
lappend summary "Antenna violations: $antenna_nets nets" [report_vt_mix]
file delete [file join $run_dir $unrouted.odb] $route_status
if {$violations > 0 || $antenna_nets > 0} {
  fail "round $round leaves $violations route violations and $antenna_nets antenna nets"
}
finish repaired $summary
