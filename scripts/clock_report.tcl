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

# Read the late rising arrival at SS
# Each path at the clock pin carries its scene and clock in its tag.
proc ss_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> scene name]} {
      continue
    }
    if {$scene eq "ss" && $name eq $clock} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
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
set arrivals {}
set missing {}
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
  if {[clock_source $iterm] ne "clk"} {
    continue
  }
  set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
  set arrival [ss_arrival $pin clk]
  if {$arrival eq ""} {
    lappend missing [$inst getName]
    continue
  }
  set group [expr {[$master isBlock] ? "SRAM macros" : [branch_of $iterm]}]
  dict lappend arrivals $group $arrival
}
if {[llength $missing]} {
  fail "[llength $missing] core clock pins have no propagated arrival at SS, first [join [lrange $missing 0 4] { }]"
}

# Tabulate the branches
set lines [list "Core clock insertion delay at SS, $stage, $parasitics parasitics (ps)" \
  [format "%-48s %6s %7s %7s %7s" branch sinks min mean max]]
set all {}
foreach group [lsort [dict keys $arrivals]] {
  set values [lsort -real [dict get $arrivals $group]]
  lappend all {*}$values
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend lines [format "%-48s %6d %7.1f %7.1f %7.1f" $group [llength $values] [lindex $values 0] $mean [lindex $values end]]
}
set all [lsort -real $all]
set latest [lindex $all end]
set skew [expr {$latest - [lindex $all 0]}]
lappend lines [format "%-48s %6d %7.1f %7s %7.1f" "all core clock pins" [llength $all] [lindex $all 0] "" $latest]
lappend lines [format "Insertion delay %.1f ps against a limit of %.1f ps, skew %.1f ps" $latest $limit $skew]
puts [join $lines "\n"]
set file [open [file join $report_dir clock_$stage.rpt] w]
puts $file [join $lines "\n"]
close $file

if {$latest > $limit} {
  fail [format "core clock insertion delay %.1f ps is over the limit of %.1f ps" $latest $limit]
}
puts "Core clock insertion delay is within the limit"
