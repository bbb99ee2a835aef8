# Power by unit on the workload

source [file join [file dirname [file dirname [file normalize [info script]]]] flow backend.tcl]

set stage 6_final
set spef [file join $run_dir $stage.spef]
set activity [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : [file join $run_dir activity workload.saif]}]
set activity_scope bosham_ppu_tb/dut
set limits_file [file join $project_root signoff bosham_ppu.limits.toml]
set units {u_row_ingress u_row_buffer u_scheduler u_scheduler.lane0 u_scheduler.lane1 u_scheduler.lane2
  u_scheduler.lane3 u_tree u_coef_store u_challenges u_regs u_apb_bridge u_res_egress u_core_reset u_apb_reset
  u_revision}

# Require the inputs
foreach file [list $spef $activity $limits_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input: $file"
  }
}

# Take the macro allowance from the locked limits
set limits [open $limits_file]
set limits_text [read $limits]
close $limits
if {![regexp -line "^macro_mw\\.$macro_master\\s*=\\s*(\[0-9.\]+)" $limits_text -> macro_allowance_mw]} {
  fail "[file tail $limits_file] gives no macro_mw for $macro_master"
}

# Read the final layout at SS
read_stage $stage
read_built_constraints
read_spef -corner ss $spef
set scene [sta::find_scene ss]
set block [ord::get_db_block]

# Annotate the workload activity
# report_activity_annotation counts pins by the source of their activity, and every pin should come from
# the SAIF. Constant nets (ties, scan_en, test_mode) are in it too.
puts "Reading $activity"
read_saif -scope $activity_scope $activity
tee -variable annotation {report_activity_annotation}
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    if {$source eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  } elseif {[string trim $line] ne ""} {
    fail "unread activity annotation line: $line"
  }
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} {
  fail "report_activity_annotation counted no pins"
}
set coverage [expr {100.0 * $annotated / $pins}]
puts [format "Activity from %s for %d of %d pins (%.1f%%)" [file tail $activity] $annotated $pins $coverage]
if {$coverage < 95.0} {
  fail [format "the workload activity covers %.1f%% of the pins, below 95%%" $coverage]
}

# Trace the clock network from the clock ports
# Buffers, inverters and clock gates reached through their clock pin belong to the network, and it ends at
# the register and macro clock pins.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

set clock_ports {clk pclk}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no clock port $port"
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set gate [expr {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
      if {!($gate || [is_repeater $master]) || [info exists in_clock($inst)]} {
        continue
      }
      set in_clock($inst) 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# Name each cell's unit from its instance name
# The scan port buffers, scan-out gates and lockup latch that the flow adds are top-level cells, and the spare
# clusters have a row of their own.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK CORE_TIELOW CORE_TIEHIGH}} {
    continue
  }
  lappend cells $inst
  set name [$inst getName]
  if {[regexp {^(u_scheduler\.lane\d)\.} $name -> unit] || [regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    set owner($inst) $unit
  } elseif {[regexp {^spare_c\d+_} $name]} {
    set owner($inst) "spare cells"
  } elseif {[regexp {^(scan_|port_buffer_)} $name]} {
    set owner($inst) "top level"
  }
}
set rows [concat $units {"SRAM macros" "clock network" "spare cells" "top level"}]
foreach inst [array names owner] {
  if {$owner($inst) ni $rows} {
    fail "[$inst getName] is named for unit $owner($inst), which has no row"
  }
}

# Give a numbered register the unit of the register it duplicates
# Synthesis copied a few registers and numbered the copies, which share the original's D net.
foreach inst $cells {
  set data [$inst findITerm D]
  if {[info exists owner($inst)] || $data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  foreach other [[$data getNet] getITerms] {
    set twin [$other getInst]
    if {[info exists owner($twin)] && [[$other getMTerm] getName] eq "D"} {
      set owner($inst) $owner($twin)
      set twin_of($inst) $twin
      break
    }
  }
}
set named [array size owner]

# Name the rest after their loads, then their drivers
# Flat synthesis numbers most gates, and the flow's buffers carry the step's name. A cell goes to the unit
# that most of its assigned loads (or drivers) belong to, nearest registers first. Ties go to the first unit
# in alphabetical order.
proc neighbours {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$direction eq "loads" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {$direction eq "loads" ? [$other isInputSignal] : [$other isOutputSignal]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

proc vote {insts} {
  set tally [dict create]
  foreach inst $insts {
    if {[info exists ::owner($inst)]} {
      dict incr tally $::owner($inst)
    }
  }
  set best ""
  set most 0
  foreach unit [lsort [dict keys $tally]] {
    if {[dict get $tally $unit] > $most} {
      set best $unit
      set most [dict get $tally $unit]
    }
  }
  return $best
}

foreach {direction back} {loads drivers drivers loads} {
  set frontier [array names owner]
  while {[llength $frontier]} {
    set candidates [dict create]
    foreach inst $frontier {
      foreach other [neighbours $inst $back] {
        if {![info exists owner($other)]} {
          dict set candidates $other 1
        }
      }
    }
    set chosen {}
    foreach inst [dict keys $candidates] {
      set unit [vote [neighbours $inst $direction]]
      if {$unit ne ""} {
        lappend chosen $inst $unit
      }
    }
    set frontier {}
    foreach {inst unit} $chosen {
      set owner($inst) $unit
      lappend frontier $inst
    }
  }
}
puts "Units: [llength $cells] cells, $named by name, [expr {[array size owner] - $named}] by connection, [array size in_clock] in the clock network"

# Sum the power of each row
# Clock network cells and macros have rows of their own. Cells that reach no unit are top-level logic.
proc row_of {inst} {
  if {[info exists ::in_clock($inst)]} {
    return "clock network"
  }
  if {[[$inst getMaster] isBlock]} {
    return "SRAM macros"
  }
  if {[info exists ::owner($inst)]} {
    return $::owner($inst)
  }
  return "top level"
}

foreach row $rows {
  set cell_count($row) 0
  set power($row) {0.0 0.0 0.0 0.0}
}
set missing {}
foreach inst $cells {
  set row [row_of $inst]
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL"} {
    lappend missing [$inst getName]
    continue
  }
  set values [sta::instance_power $sta_inst $scene]
  set power_of($inst) [lindex $values 3]
  set power($row) [lmap sum $power($row) value $values {expr {$sum + $value}}]
  incr cell_count($row)
}
if {[llength $missing]} {
  fail "[llength $missing] cells are not in the timing network, first [join [lrange $missing 0 4] { }]"
}
foreach unit [concat $units {"SRAM macros" "clock network" "spare cells"}] {
  if {$cell_count($unit) == 0} {
    fail "$unit has no cells"
  }
}

# Compare the rows with the timer's own total
set design [sta::design_power $scene]
set design_total [lindex $design 3]
set rows_total 0.0
foreach row $rows {
  set rows_total [expr {$rows_total + [lindex $power($row) 3]}]
}
if {abs($rows_total - $design_total) > 1e-3 * $design_total} {
  fail [format "the rows add up to %.3f mW, the design to %.3f mW" [expr {1e3 * $rows_total}] [expr {1e3 * $design_total}]]
}

# Find driver pins that the timer leaves without activity
# The timer takes no activity on the macros' read-data outputs, neither from the SAIF nor from
# set_power_activity, and gives their nets no switching power. Any other such pin stops the report.
set silent [dict create]
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    if {[lindex [get_property $pin activity] 2] in {saif clock}} {
      continue
    }
    if {![[$inst getMaster] isBlock]} {
      fail "[get_full_name $pin] has no activity from the SAIF"
    }
    dict set silent [string map {\\ {}} [$inst getName]] $pin_name [list $pin [row_of $inst]]
  }
}

# Read their toggle counts from the SAIF
set saif [open $activity]
set scale ""
set duration ""
set scope ""
set toggles [dict create]
while {[gets $saif line] >= 0} {
  if {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $line -> number unit]} {
    set scale [expr {$number * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
  } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} {
  } elseif {[regexp {^\s*\(INSTANCE\s+(\S+)\s*$} $line -> scope]} {
  } elseif {[dict exists $silent $scope] && [regexp {^\s*\((\S+) \(T0 .*\(TC (\d+)\)\)\s*$} $line -> net count]} {
    dict set toggles $scope [string map {\\ {}} $net] $count
  }
}
close $saif
if {$scale eq "" || $duration eq "" || $duration == 0} {
  fail "no TIMESCALE or DURATION in [file tail $activity]"
}
set seconds [expr {$duration * $scale}]

# Add their switching power
# Each toggle of the net costs C V^2 / 2, with the extracted load at SS and the SS supply.
set supply_volts 0.63
set added 0.0
set counted 0
dict for {scope pins} $silent {
  dict for {pin_name entry} $pins {
    lassign $entry pin row
    if {![dict exists $toggles $scope $pin_name]} {
      fail "the SAIF has no toggle count for $scope/$pin_name"
    }
    set load [[sta::Pin_net $pin] capacitance $scene max]
    set watts [expr {0.5 * $load * $supply_volts ** 2 * [dict get $toggles $scope $pin_name] / $seconds}]
    lset power($row) 1 [expr {[lindex $power($row) 1] + $watts}]
    lset power($row) 3 [expr {[lindex $power($row) 3] + $watts}]
    set added [expr {$added + $watts}]
    incr counted
  }
}
puts [format "Added %.3f mW of switching on %d macro output pins from their SAIF toggles" [expr {1e3 * $added}] $counted]

# Tabulate power by unit
proc mw {watts} {
  return [format "%9.3f" [expr {1e3 * $watts}]]
}

set sums {0.0 0.0 0.0 0.0}
foreach row $rows {
  set sums [lmap sum $sums value $power($row) {expr {$sum + $value}}]
}
set grand [lindex $sums 3]
set macros $cell_count(SRAM\ macros)
set allowance_w [expr {1e-3 * $macro_allowance_mw * $macros}]
set lines [list "Power at SS ($supply_volts V, 100 C), $stage, extracted parasitics, activity of [file tail $activity]" \
  [format "%-20s %7s %9s %9s %9s %9s %6s" unit cells internal switching leakage "total mW" share]]
foreach row $rows {
  lassign $power($row) internal switching leakage total
  if {$row eq "top level" && $cell_count($row) == 0} {
    continue
  }
  lappend lines [format "%-20s %7d %s %s %s %s %5.1f%%" $row $cell_count($row) [mw $internal] [mw $switching] [mw $leakage] \
    [mw $total] [expr {100.0 * $total / $grand}]]
}
lassign $sums internal switching leakage total
lappend lines [format "%-20s %7d %s %s %s %s" total [llength $cells] [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
lappend lines [format "%-20s %7s %39s %s" "macro allowance" "" "$macros x $macro_allowance_mw mW" [mw $allowance_w]]
lappend lines [format "%-20s %7s %39s %s" "total with allowance" "" "" [mw [expr {$total + $allowance_w}]]]
lappend lines [format "The SRAM row includes %.3f mW of read-data switching, which the timer's groups below leave out." \
  [expr {1e3 * $added}]]

# Add the timer's groups
lappend lines "" [format "%-20s %9s %9s %9s %9s" group internal switching leakage "total mW"]
foreach group {sequential combinational clock macro pad total} position {1 2 3 4 5 0} {
  lassign [lrange $design [expr {4 * $position}] [expr {4 * $position + 3}]] internal switching leakage total
  lappend lines [format "%-20s %s %s %s %s" $group [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
}

# Split the clock network by what each cell reaches
# A cell below a clock gate is gated, and a core clock cell that reaches no gate feeds only ungated sinks.
proc split_clock {net below_gate} {
  set reaches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![info exists ::in_clock($inst)]} {
      lappend reaches [expr {$below_gate ? "gated" : "free"}]
      continue
    }
    set gate [string match ICG* [[$inst getMaster] getName]]
    set below {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend below {*}[split_clock [$output getNet] [expr {$below_gate || $gate}]]
      }
    }
    if {$gate} {
      set ::clock_part($inst) "clock gates"
    } elseif {$below_gate} {
      set ::clock_part($inst) "below the gates"
    } elseif {"gated" in $below} {
      set ::clock_part($inst) "trunk to the gates"
    } else {
      set ::clock_part($inst) "reaching no gate"
    }
    lappend reaches {*}[lsort -unique $below]
  }
  return [lsort -unique $reaches]
}

split_clock [[$block findBTerm clk] getNet] 0
foreach inst [array names in_clock] {
  if {![info exists clock_part($inst)]} {
    set clock_part($inst) "pclk tree"
  }
}
set parts {"trunk to the gates" "clock gates" "below the gates" "reaching no gate" "pclk tree"}
foreach part $parts {
  set part_count($part) 0
  set part_power($part) {0.0 0.0 0.0 0.0}
}
foreach inst [array names in_clock] {
  set part $clock_part($inst)
  incr part_count($part)
  set part_power($part) [lmap sum $part_power($part) value [sta::instance_power [sta::find_instance [$inst getName]] $scene] \
    {expr {$sum + $value}}]
}
lappend lines "" [format "%-20s %7s %9s %9s %9s %9s" "clock network" cells internal switching leakage "total mW"]
foreach part $parts {
  lassign $part_power($part) internal switching leakage total
  lappend lines [format "%-20s %7d %s %s %s %s" $part $part_count($part) [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
}

# Find the clock gate above each register
# The walk climbs buffers and inverters from the clock pin. It stops at a clock gate or at a port.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return [list open ""]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [list gate [$driver getName]]
    }
    if {![is_repeater [$driver getMaster]]} {
      return [list logic [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list open ""]
}

# Count the registers behind no clock gate
# Synthesis names each register after its cell type, and $_DFFE_, $_SDFFE_ and $_SDFFCE_ mark one with a load
# enable. The flow runs no clock-gating pass and ICG cells are don't-use, so each such enable became a hold
# mux in front of a plain flop.
foreach unit [concat $units {"spare cells" "top level"}] {
  foreach domain $clock_ports {
    set registers($unit,$domain) 0
    set ungated($unit,$domain) 0
    set enabled($unit,$domain) 0
    set ungated_power($unit,$domain) 0.0
  }
}
set odd {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  lassign [clock_gate_of $clock_pin] kind source
  set unit [expr {[info exists owner($inst)] ? $owner($inst) : "top level"}]
  if {$kind eq "port"} {
    set domain $source
  } elseif {$kind eq "gate"} {
    set domain [lindex [clock_gate_of [[$block findInst $source] findITerm CLK]] 1]
  } else {
    lappend odd "[$inst getName] ($kind $source)"
    continue
  }
  if {$domain ni $clock_ports} {
    lappend odd "[$inst getName] (clock from $domain)"
    continue
  }
  incr registers($unit,$domain)
  if {$kind eq "port"} {
    incr ungated($unit,$domain)
    set ungated_power($unit,$domain) [expr {$ungated_power($unit,$domain) + $power_of($inst)}]
    set named_as [expr {[info exists twin_of($inst)] ? $twin_of($inst) : $inst}]
    if {[regexp {\$_S?DFFC?E_} [$named_as getName]]} {
      incr enabled($unit,$domain)
    }
  }
}
if {[llength $odd]} {
  fail "[llength $odd] registers are clocked from neither a port nor a clock gate, first [join [lrange $odd 0 4] { }]"
}

# Tabulate the ungated registers
lappend lines "" "Registers behind no clock gate" \
  [format "%-20s %-5s %9s %9s %12s %10s" unit clock registers ungated "with enable" "ungated mW"]
foreach domain $clock_ports {
  set all 0
  set none 0
  set with_enable 0
  set none_power 0.0
  foreach unit [concat $units {"spare cells" "top level"}] {
    if {$registers($unit,$domain) == 0} {
      continue
    }
    incr all $registers($unit,$domain)
    incr none $ungated($unit,$domain)
    incr with_enable $enabled($unit,$domain)
    set none_power [expr {$none_power + $ungated_power($unit,$domain)}]
    lappend lines [format "%-20s %-5s %9d %9d %12d %s" $unit $domain $registers($unit,$domain) $ungated($unit,$domain) \
      $enabled($unit,$domain) [mw $ungated_power($unit,$domain)]]
  }
  lappend lines [format "%-20s %-5s %9d %9d %12d %s" "all units" $domain $all $none $with_enable [mw $none_power]]
}

puts [join $lines "\n"]
write_stage_report power_$stage.rpt $lines
puts "Power report written for $stage"
