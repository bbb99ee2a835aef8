# Core clock insertion delay

source [file join [file dirname [file dirname [file normalize [info script]]]] flow backend.tcl]
source [file join $flow_dir scan_chains.tcl]

set stage $::env(FLOW_STAGE)
set limit [expr {[info exists ::env(CLOCK_LATENCY_LIMIT)] ? $::env(CLOCK_LATENCY_LIMIT) : 350.0}]
read_stage $stage
set_placement_models
set_clock_wire_model
read_built_constraints
set block [ord::get_db_block]

# Pick the parasitics the stage has
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Read the stage's SPEF at each corner
  # Extraction annotates only part of a session with two corners, and the clock then reads 100 ps early.
  set spef [file join $run_dir $stage.spef]
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  set parasitics extracted
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics placement
}
puts "Timing $stage with $parasitics parasitics"
report_worst_slack -max

# Read the rising clock arrival at a corner
# Each path at the clock pin carries its scene and clock in its tag. The side picks the late (max) or early
# (min) arrival.
proc clock_arrival {pin clock corner side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> scene name]} {
      continue
    }
    if {$scene eq $corner && $name eq $clock} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

# Name the branch of a sink
# Sinks are grouped by the clock gate above them, and the challenge gates are taken together.
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set inst ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
      }
    }
    if {$inst eq ""} {
      break
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set name [regsub {\.u_icg$} [$inst getName] {}]
      return [regsub {entry\\\[\d+\\\]\.(beta|delta)_gate} $name {entry gates}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return "ungated registers"
}

# Gather the core clock sinks
# Each sink's late arrival goes into the insertion delay table. Port budgets count from the registers' mean
# arrival, each register taken midway between its early and late arrival and the SRAM macros left out, so
# that mean is gathered apart. A clock pin that traces back to no port stops the report, because it would
# otherwise drop out of the table unseen.
set corners {ss ff}
set detached {}
set missing {}
foreach corner $corners {
  set arrivals($corner) {}
  set budget_arrivals($corner) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    set iterm [$inst findITerm clk]
  } elseif {[$master getType] eq "CORE" && [$master findMTerm CLK] ne "NULL"} {
    if {[string match ICG* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  set source [clock_source $iterm]
  if {$source eq ""} {
    lappend detached [$inst getName]
    continue
  }
  if {$source ne "clk"} {
    continue
  }
  set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
  set group [expr {[$master isBlock] ? "SRAM macros" : [branch_of $iterm]}]
  foreach corner $corners {
    set late [clock_arrival $pin clk $corner max]
    set early [clock_arrival $pin clk $corner min]
    if {$late eq "" || $early eq ""} {
      dict lappend missing $corner [$inst getName]
      continue
    }
    dict lappend arrivals($corner) $group $late
    if {![$master isBlock]} {
      lappend budget_arrivals($corner) [expr {($early + $late) / 2.0}]
    }
  }
}
if {[llength $detached]} {
  fail "[llength $detached] clock pins reach no clock port, first [join [lrange $detached 0 4] { }]"
}
dict for {corner names} $missing {
  fail "[llength $names] core clock pins have no propagated arrival at [string toupper $corner], first [join [lrange $names 0 4] { }]"
}
foreach corner $corners {
  if {![llength $budget_arrivals($corner)]} {
    fail "no core clock register has an arrival at [string toupper $corner]"
  }
}

# Tabulate the branches
set lines [list "Written by scripts/clock_report.tcl" \
  "Core clock insertion delay, $stage, $parasitics parasitics (ps)" "Late rising arrival at each clock pin" "" \
  [format "%-48s %6s %23s %23s" "" "" SS FF] \
  [format "%-48s %6s %7s %7s %7s %7s %7s %7s" branch sinks min mean max min mean max]]
set all [dict create]
foreach group [lsort [dict keys $arrivals(ss)]] {
  set line ""
  foreach corner $corners {
    set values [lsort -real [dict get $arrivals($corner) $group]]
    dict lappend all $corner {*}$values
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    append line [format " %7.1f %7.1f %7.1f" [lindex $values 0] $mean [lindex $values end]]
  }
  lappend lines [format "%-48s %6d%s" $group [llength $values] $line]
}
set line ""
set summary {}
foreach corner $corners {
  set values [lsort -real [dict get $all $corner]]
  set earliest [lindex $values 0]
  set latest [lindex $values end]
  set budget $budget_arrivals($corner)
  dict set summary $corner [list $earliest $latest [expr {$latest - $earliest}] \
    [expr {[tcl::mathop::+ {*}$budget] / [llength $budget]}] [llength $budget]]
  append line [format " %7.1f %7s %7.1f" $earliest "" $latest]
}
lappend lines [format "%-48s %6d%s" "all core clock pins" [llength $values] $line]

# Summarize each corner
lappend lines "" [format "%-6s %10s %10s %7s %14s" corner "min delay" "max delay" skew "register mean"]
foreach corner $corners {
  lassign [dict get $summary $corner] earliest latest skew mean registers
  lappend lines [format "%-6s %10.1f %10.1f %7.1f %14.1f" [string toupper $corner] $earliest $latest $skew $mean]
}
lappend lines "The port budgets count from the register mean, taken over the $registers core clock registers, each midway" \
  "between its early and late arrival."
lassign [dict get $summary ss] earliest latest skew
lappend lines [format "Insertion delay %.1f ps at SS against a limit of %.1f ps, skew %.1f ps" $latest $limit $skew]
puts [join $lines "\n"]
set file [open [file join $report_dir clock_$stage.rpt] w]
puts $file [join $lines "\n"]
close $file

if {$latest > $limit} {
  fail [format "core clock insertion delay %.1f ps at SS is over the limit of %.1f ps" $latest $limit]
}
puts "Core clock insertion delay is within the limit"
