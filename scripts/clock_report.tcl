# Core clock insertion delay

source [file join [file dirname [file dirname [file normalize [info script]]]] flow backend.tcl]
source [file join $flow_dir scan_chains.tcl]

set stage $::env(FLOW_STAGE)
set limit [expr {[info exists ::env(CLOCK_LATENCY_LIMIT)] ? $::env(CLOCK_LATENCY_LIMIT) : 350.0}]
read_stage $stage
set_placement_models
set_clock_wire_model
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

# Read the constraints on the stage's parasitics
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks as it is read.
# Sign-off reads the SDC after the SPEF, and so does this report: read before them, the pick follows the
# unannotated tree (on run main's first gated layout, a register 14 ps off the mean at SS).
read_built_constraints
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
# Sinks are grouped by the clock gate above them, with a gate's clones under the gate itself, and the challenge
# gates are taken together.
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
      set name [regsub {\.u_icg$} [regsub {_clone\d+$} [$inst getName] {}] {}]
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
set failures {}
if {$latest > $limit} {
  lappend failures [format "core clock insertion delay %.1f ps at SS is over the limit of %.1f ps" $latest $limit]
}

# Report the macro clock gates
# Each macro clock pin is driven by its own gate. The stage delay is the late rising arrival at the driver's
# output less that at its clock input, and the transition is the late rising one at the output, both at SS.
# A macro on a clock buffer, as in release 1.1, is listed with that buffer.
proc ss_slew {pin} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  return [string trim [$vertex slew_scenes_string rise [list [sta::find_scene ss]] max 0 1]]
}

set dbu [$block getDefUnits]
lappend lines "" "Macro clock drivers (ps, um)" \
  [format "%-64s %-20s %7s %7s %10s %6s %7s %7s" driver cell "in SS" "stage" transition wire "pin SS" "pin FF"]
foreach macro [find_macros] {
  set pin [$macro findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    fail "the clock pin of [$macro getName] has no driver"
  }
  set inst [$driver getInst]
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set name [$inst getName]
  set output $name/[[$driver getMTerm] getName]
  set driver_in [clock_arrival [sta::find_pin $name/[[$input getMTerm] getName]] clk ss max]
  set driver_out [clock_arrival [sta::find_pin $output] clk ss max]
  set pin_ss [clock_arrival [sta::find_pin [$macro getName]/clk] clk ss max]
  set pin_ff [clock_arrival [sta::find_pin [$macro getName]/clk] clk ff max]
  if {$driver_in eq "" || $driver_out eq "" || $pin_ss eq "" || $pin_ff eq ""} {
    fail "the clock of [$macro getName] has no propagated arrival through $name"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$driver getAvgXY] found driver_x driver_y
  set wire [expr {double(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $dbu}]
  lappend lines [format "%-64s %-20s %7.1f %7.1f %10s %6.1f %7.1f %7.1f" $name [[$inst getMaster] getName] $driver_in \
    [expr {$driver_out - $driver_in}] [ss_slew $output] $wire $pin_ss $pin_ff]
}
lappend lines "The wire is the Manhattan distance from the driver's output to the macro's clock pin."

# Check the register mean and the port margins against release 1.1
# The streamer and the hash engine are built to the register mean of 1.1, while the SDC counts every port
# budget from this layout's own mean. A margin against the 1.1 mean is the slack as timed, moved by the shift of
# the mean: a later mean takes hold from the inputs and setup from the outputs, and gives the other back. The
# 1.1 figures in clock_release_1_1 are this report's own on the 1.1 release build, at the same stage, since
# placement parasitics read the tree about 18 ps later than extraction. A margin may fall short of its 1.1
# figure by the 5 ps that the mean itself may move, since a port's setup and hold margins trade against each
# other through one path. The row inputs' hold, on which the integration guide's tolerance rests, keeps its
# figure to 0.05 ps.
set mean_tolerance 5.0
set port_groups {
  row_in {input {row_valid row_data[*]} "row inputs"}
  row_out {output {row_ready} "row output"}
  result_in {input {res_ready} "result input"}
  result_out {output {res_valid res_data[*] res_last} "result outputs"}
}

proc port_slack {direction ports side corner} {
  set side_flag [expr {$side eq "setup" ? "max" : "min"}]
  set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $from_to [get_ports $ports] -path_delay $side_flag -scenes $corner -group_path_count 1]
  if {![llength $paths]} {
    fail "no $side path [expr {$direction eq {input} ? {from} : {to}}] $ports at [string toupper $corner]"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

if {![dict exists $clock_release_1_1 $stage]} {
  fail "no release 1.1 figures for stage $stage"
}
set reference [dict get $clock_release_1_1 $stage]
lappend lines "" "Register mean against release 1.1 (ps, within $mean_tolerance ps)" \
  [format "%-6s %12s %8s %8s %6s" corner "this layout" "1.1" shift result]
foreach corner $corners {
  set own [lindex [dict get $summary $corner] 3]
  set old [dict get $reference mean $corner]
  set shift($corner) [expr {$own - $old}]
  set pass [expr {abs($shift($corner)) <= $mean_tolerance}]
  lappend lines [format "%-6s %12.1f %8.1f %+8.1f %6s" [string toupper $corner] $own $old $shift($corner) \
    [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} {
    lappend failures [format "register mean %.1f ps at %s is %+.1f ps from the 1.1 figure of %.1f ps" $own \
      [string toupper $corner] $shift($corner) $old]
  }
}
# Judge the port margins on the final layout
# Before routing they are printed only: placement parasitics and the hold buffers that routing repair still
# moves leave them several picoseconds off their final figures (the result input read 121.4 ps after the
# 1.1 tree and 101.3 ps on the 1.1 layout).
set judged [expr {$stage eq "6_final"}]
lappend lines "" "Port margins against the 1.1 mean (ps): setup at SS, hold at FF, after the clock uncertainty; each at" \
  "least its 1.1 figure less $mean_tolerance ps, the row inputs' hold at least its 1.1 figure[expr {$judged ? {} : {; judged on the final layout only}}]" \
  [format "%-16s %-6s %10s %14s %8s %6s" ports check "as timed" "at 1.1 mean" "1.1" result]
foreach {key group} $port_groups {
  lassign $group direction ports label
  foreach side {setup hold} corner {ss ff} {
    set timed [port_slack $direction $ports $side $corner]
    set sign [expr {($direction eq "input") == ($side eq "setup") ? 1 : -1}]
    set margin [expr {$timed + $sign * $shift($corner)}]
    set old [dict get $reference margins $key $corner]
    set allowed [expr {$key eq "row_in" && $side eq "hold" ? 0.05 : $mean_tolerance}]
    set pass [expr {$margin >= $old - $allowed}]
    set verdict [expr {$pass ? "PASS" : ($judged ? "FAIL" : "SHORT")}]
    lappend lines [format "%-16s %-6s %10.1f %14.1f %8.1f %6s" $label $side $timed $margin $old $verdict]
    if {!$pass && $judged} {
      lappend failures [format "%s %s margin %.1f ps against the 1.1 mean is under the 1.1 figure of %.1f ps" $label $side \
        $margin $old]
    }
  }
}

# Report hold at the macro inputs
# Each macro is clocked through its own gate, later against its input registers than on the leaf buffers of
# 1.1, so hold at every macro input is read at FF in both modes. An input with no hold path must be tied, as the unused top data bit of each half word is. Shift
# timing is read last, because it replaces the functional constraints for the session.
proc macro_hold {macro mode} {
  set pins [get_pins [$macro getName]/*_in*]
  set worst ""
  set timed {}
  foreach path [find_timing_paths -to $pins -path_delay min -scenes ff -endpoint_path_count 1 -group_path_count 1000] {
    set slack [get_property $path slack]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    lappend timed [get_full_name [get_property $path endpoint]]
  }
  set tied 0
  foreach pin $pins {
    if {[get_full_name $pin] in $timed} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      fail "[get_full_name $pin] has no hold path at FF in mode $mode and is not tied"
    }
    incr tied
  }
  if {$worst eq ""} {
    fail "no hold path to the inputs of [$macro getName] at FF in mode $mode"
  }
  return [list $worst [llength $timed] $tied]
}

set macro_rows {}
foreach macro [find_macros] {
  dict set macro_rows [$macro getName] func [macro_hold $macro func]
}
read_shift_timing
foreach macro [find_macros] {
  dict set macro_rows [$macro getName] shift [macro_hold $macro shift]
}
lappend lines "" "Hold at the macro inputs at FF (ps, worst per macro)" \
  [format "%-56s %8s %8s %6s %5s" macro func shift timed tied]
set counts [dict create timed 0 tied 0]
dict for {name modes} $macro_rows {
  lassign [dict get $modes func] func timed tied
  lassign [dict get $modes shift] shift_hold
  dict incr counts timed $timed
  dict incr counts tied $tied
  lappend lines [format "%-56s %8.1f %8.1f %6d %5d" $name $func $shift_hold $timed $tied]
}
lappend lines [format "Macro inputs: %d timed in both modes, %d tied" [dict get $counts timed] [dict get $counts tied]]

puts [join $lines "\n"]
set file [open [file join $report_dir clock_$stage.rpt] w]
puts $file [join $lines "\n"]
close $file

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "Core clock insertion delay is within the limit, and the register mean [expr {$judged ? {and port margins keep their} : {keeps its}}] 1.1 figures"
