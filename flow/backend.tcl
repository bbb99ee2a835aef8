# Shared steps after placement

source [file join [file dirname [info script]] common.tcl]

# Pin the thread count
# common.tcl asks for eight threads, and the stages after placement run on the machine's budget instead.
set thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 6}]
set_thread_count $thread_count

# Clock tree cells
# The tree is built from SLVT buffers. The trunk driver sits on the clk pin and carries the clock to the
# tree's root near the core centre.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_repeater BUFx8_ASAP7_75t_SL
set clock_sink_reach 60
set clock_gate_master ICGx4_ASAP7_75t_SL
set clock_sink_cluster {-sink_clustering_size 30 -sink_clustering_max_diameter 40}
set clock_gate_cluster {-macro_clustering_size 16 -macro_clustering_max_diameter 60}

# Release 1.1 clock figures
# The register mean and the row and result port margins of the 1.1 release build, read by the clock report at
# the end of clock tree synthesis and on the final layout. Setup is at SS and hold at FF, after the clock
# uncertainty, with the SDC read on the stage's parasitics as sign-off reads it. The chip's neighbours are built
# to the final mean.
set clock_release_1_1 {
  4_1_cts {mean {ss 271.9 ff 187.0}
           margins {row_in {ss 74.8 ff 11.5} row_out {ss 258.6 ff 94.0} result_in {ss 120.1 ff 19.0} result_out {ss 285.8 ff 49.8}}}
  6_final {mean {ss 253.8 ff 175.5}
           margins {row_in {ss 123.8 ff 11.3} row_out {ss 245.5 ff 103.1} result_in {ss 102.4 ff 20.0} result_out {ss 285.0 ff 49.7}}}
}

# Repair margins
# Sign-off must read at least 6 ps of hold in both modes at every corner, because a chip's flat timing reads
# hold inside a block 4 to 6 ps worse than the block alone. Repair aims 4 ps above that for the change from
# global to routed wires, and the routed repair accepts 8 ps on its own extraction.
set hold_margin 10
set hold_accept 8
set setup_margin 0

# Global-route slew margin
# Run main's first routed layout read up to 31 ps more slew than its global routes on a few high-fanout
# nets (351 ps against the 320 ps limit). Hold is left to the routed repair: a 15 ps margin here, enough
# for the 12 ps that short scan links lost on the routed wires, found 7,142 endpoints to buffer.
set route_slew_margin 20

# Routing
set min_routing_layer M2
set routing_adjustment 0.25
# The filler placer matches each gap to the threshold implant beside it, so both flavours are listed.
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Set clock wire parasitics
# The platform estimates clock wires at 51 ohm/um, against 19 on M5, where the trunk and tree are routed.
proc set_clock_wire_model {} {
  set_wire_rc -clock -layer M5
}

# Set the upper metal resistance
# The platform gives M8 and M9 no resistance, which stops power grid analysis. These are the extraction rules'
# sheet values.
proc set_supply_layer_models {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Read the functional constraints on a built tree
# Port budgets are then taken against the registers' mean clock arrival, as sign-off takes them.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_mode_constraints func
}

# Row and result port groups of design review G4
# Each group names its direction, its ports and its budget in the specification (ps).
set port_groups {
  row_in input {row_valid row_data[*]} 425
  row_out output {row_ready} 425
  result_in input {res_ready} 470
  result_out output {res_valid res_data[*] res_last} 470
}

# Port margin floors
# A port margin against the 1.1 register mean may fall short of its 1.1 figure by the 5 ps that the mean may
# move, except the row inputs' hold, on which the integration guide's tolerance rests. Repair aims 3 ps above
# each floor.
set port_allowance 5.0
set port_cushion 3.0
set port_shift_measured 1

# Find the floor and the mean shift of a port margin
# A margin against the 1.1 mean is the slack as timed, moved by the shift of this layout's register mean: a later
# mean takes hold from the inputs and setup from the outputs, and gives the other back.
proc port_floor {stage key side} {
  set corner [expr {$side eq "max" ? "ss" : "ff"}]
  set figure [dict get $::clock_release_1_1 $stage margins $key $corner]
  if {$key eq "row_in" && $side eq "min"} {
    return [expr {$figure - 0.05}]
  }
  return [expr {$figure - $::port_allowance}]
}
proc port_shift {stage direction side} {
  if {!$::port_shift_measured} {
    return 0.0
  }
  set corner [expr {$side eq "max" ? "ss" : "ff"}]
  set shift [expr {[mean_clock_arrival clk $corner] - [dict get $::clock_release_1_1 $stage mean $corner]}]
  set sign [expr {($direction eq "input") == ($side eq "max") ? 1 : -1}]
  return [expr {$sign * $shift}]
}

# Set the row and result port budgets
# Raised, each group's setup budget and hold requirement take up the margin that keeps it the cushion above its
# floor against the 1.1 mean, the hold requirement less the stock hold margin that repair adds to it. The
# reference register is picked again on the parasitics of the moment. The raised budgets live only around a
# repair; the SDC and every report keep the specification's.
proc set_port_budgets {stage raised} {
  set outside [at_mean_arrival clk]
  foreach {key direction ports budget} $::port_groups {
    set setup_raise 0.0
    set hold_raise 0.0
    if {$raised} {
      set setup_raise [expr {[port_floor $stage $key max] + $::port_cushion - [port_shift $stage $direction max]}]
      set hold_raise [expr {max(0.0, [port_floor $stage $key min] + $::port_cushion - \
        [port_shift $stage $direction min] - $::hold_margin)}]
    }
    set_${direction}_delay {*}$outside -max [expr {$budget + $setup_raise}] [get_ports $ports]
    set_${direction}_delay {*}$outside -min [expr {-$hold_raise}] [get_ports $ports]
  }
}

# Repair setup with the port margins of release 1.1
# The streamer and the hash engine are built to 1.1 (design review G4), so setup repair works the row and result
# ports against their raised budgets.
proc repair_setup_with_port_margins {stage margin} {
  set_port_budgets $stage 1
  repair_timing -setup -setup_margin $margin
  set_port_budgets $stage 0
}

# Find the port groups short of their floors
# Each group's worst slack as timed, setup at SS and hold at FF, from paths that start at an input or end at an
# output, is moved to the 1.1 mean and compared with the floor plus the given headroom.
proc short_port_groups {stage side headroom} {
  set corner [expr {$side eq "max" ? "ss" : "ff"}]
  set short {}
  foreach {key direction ports budget} $::port_groups {
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $from_to [get_ports $ports] -path_delay $side -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
      fail "no $side path at [string toupper $corner] for the $key ports"
    }
    set timed [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    set margin [expr {$timed + [port_shift $stage $direction $side]}]
    set floor [port_floor $stage $key $side]
    if {$margin < $floor + $headroom} {
      lappend short [format "%s %s %.1f ps against the 1.1 mean, floor %.1f" $key \
        [expr {$side eq "max" ? "setup" : "hold"}] $margin $floor]
    }
  }
  return $short
}

# Read a port group's headroom above its floor
# The worst slack as timed, setup at SS or hold at FF, moved to the 1.1 mean by the given shift, less the floor.
proc port_headroom {stage key side shift} {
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
    return [expr {$timed + $shift - [port_floor $stage $key $side]}]
  }
  fail "no port group $key"
}

# Find the buffers and inverters of a single output port
# The chain from the port back to its register, through cells of one input, is what the port's setup and hold
# share. Groups of several ports or of inputs have none.
proc port_chain {key} {
  set block [ord::get_db_block]
  foreach {name direction ports budget} $::port_groups {
    if {$name eq $key} {
      break
    }
  }
  if {$direction ne "output" || [llength [get_ports $ports]] != 1} {
    return {}
  }
  set net [[$block findBTerm $ports] getNet]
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

# List the masters that a chain cell may take
# The same function at sizes 1 to 4 in either threshold flavour, none that the flow bars.
proc chain_masters {inst} {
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

# Balance the row and result ports
# A group under its floor on either side has every choice of one or two cells on its chain timed, and the
# choice whose worse side stands highest above its floor is kept if it beats the present one. Setup and hold
# repair trade one side of such a port for the other across rounds; resizing its chain weighs both at once.
# Returns the lines for the round's report.
proc balance_port_groups {stage} {
  set lines {}
  foreach {key direction ports budget} $::port_groups {
    set shift(max) [port_shift $stage $direction max]
    set shift(min) [port_shift $stage $direction min]
    set setup [port_headroom $stage $key max $shift(max)]
    set hold [port_headroom $stage $key min $shift(min)]
    if {min($setup, $hold) >= 0} {
      continue
    }
    set chain [port_chain $key]
    if {![llength $chain]} {
      lappend lines [format "Port balance: %s is %+.1f ps in setup and %+.1f ps in hold from its floors, with no chain to resize" \
        $key $setup $hold]
      continue
    }
    set original [lmap inst $chain {[$inst getMaster] getName}]
    set best_score [expr {min($setup, $hold)}]
    set best $original
    set tried 0
    for {set first 0} {$first < [llength $chain]} {incr first} {
      for {set second $first} {$second < [llength $chain]} {incr second} {
        set others [expr {$first == $second ? [list ""] : [chain_masters [lindex $chain $second]]}]
        foreach master_a [chain_masters [lindex $chain $first]] {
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
            set score [expr {min([port_headroom $stage $key max $shift(max)], [port_headroom $stage $key min $shift(min)])}]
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
        lappend lines "Port balance: $key, [$inst getName] from $before to $after"
      }
    }
    lappend lines [format "Port balance: %s from %+.1f and %+.1f ps to %+.1f and %+.1f ps above its setup and hold floors, %d choices timed" \
      $key $setup $hold [port_headroom $stage $key max $shift(max)] [port_headroom $stage $key min $shift(min)] $tried]
  }
  return $lines
}

# Read the overflow of a routing pass
# The router's final congestion table ends with a total line, whose last figure is the total overflow.
proc route_overflow {messages} {
  set overflow ""
  foreach line [split $messages "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    fail "the global router printed no congestion report"
  }
  return $overflow
}

# Stop on overflow
# The database is kept under its own name so that the congestion can be looked at.
proc require_no_overflow {messages step stage} {
  set overflow [route_overflow $messages]
  puts "Global route overflow after $step: $overflow"
  if {$overflow > 0} {
    save_stage ${stage}_overflow
    fail "global route overflows by $overflow after $step, see [file join $::report_dir ${stage}_congestion.rpt]"
  }
}

# Repair functional hold with LVT buffers
# scan_en is left free, which covers the scan links too.
# The row and result ports are held to their 1.1 margins at the given stage, setup as well, so that hold repair
# neither leaves their hold short nor spends their setup margin.
proc repair_function_hold {margin stage} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  free_scan_enable
  set_port_budgets $stage 1
  repair_timing -hold -hold_margin $margin
  set_port_budgets $stage 0
  set_case_analysis 0 [get_ports $::scan_enable_port]
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $::dont_use_cells
}

# Read shift timing over the functional constraints
# A session holds one set of constraints, so the shift SDC is read over the functional one and stays loaded.
# Its clocks, case analysis and port budgets replace the functional ones. The functional exceptions between
# the clocks and from the resets are removed, since shift times those paths at its own period. The reset
# ports' shift budgets can't be removed again, so functional timing is never read back in the same session.
# scan_en is left free: held high, OpenSTA passes no clock through a clock gate and the gated registers
# would go untimed.
proc read_shift_timing {} {
  read_mode_constraints shift
  unset_path_exceptions -from [get_clocks pclk] -to [get_clocks clk]
  unset_path_exceptions -from [get_clocks clk] -to [get_clocks pclk]
  unset_path_exceptions -from [get_ports {rst_n prst_n}]
  free_scan_enable
}

# Repair shift hold with LVT buffers
proc repair_shift_hold {margin} {
  read_shift_timing
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -hold -hold_margin $margin
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $::dont_use_cells
}

# Summarize slack at both corners
proc report_stage_timing {stage} {
  set lines {}
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {side label} {max setup min hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      lappend lines [format "%-10s %-2s %-5s WNS %8.1f ps  TNS %11.1f ps" $stage $corner $label $worst $total]
    }
  }
  foreach side {max min} label {setup hold} {
    lappend lines [format "%-10s %-5s violating endpoints %d" $stage $label [sta::endpoint_violation_count $side]]
  }
  puts [join $lines "\n"]
  return $lines
}

# Count the threshold mix
proc report_vt_mix {} {
  set counts [dict create L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set cells [expr {[dict get $counts L] + [dict get $counts SL]}]
  set line [format "cells %d, SLVT %d (%.1f%%)" $cells [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
  puts $line
  return $line
}

# Write a stage report
proc write_stage_report {name lines} {
  set file [open [file join $::report_dir $name] w]
  puts $file [join $lines "\n"]
  close $file
  puts "Wrote $name"
}
