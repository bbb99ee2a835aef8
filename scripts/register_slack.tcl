# Register slack by clock source

source [file join [file dirname [file dirname [file normalize [info script]]]] flow backend.tcl]

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "6_final"}]
set database [file join $run_dir $stage.odb]
set spef [file join $run_dir $stage.spef]
if {![file exists $database]} {
  fail "no database for $stage: $database"
}
if {![file exists $spef]} {
  fail "no extracted parasitics for $stage: $spef"
}

# Read one corner's Liberty
proc read_corner_libraries {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  set lib_dir $::platform_dir/lib/NLDM
  define_corners $corner
  set tag [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*] {
        read_liberty -corner $corner $file
      }
    }
  }
  read_liberty -corner $corner $lib_dir/$::macro_master.lib
}

# Read the stage with its parasitics at SS
read_corner_libraries ss
read_db $database
puts "Read $stage at SS: [llength [[ord::get_db_block] getInsts]] instances"
set_placement_models
read_spef $spef

# Read the functional mode on the built tree
set ::clock_tree_built 1
read_mode_constraints func
report_worst_slack -max

# Find the timer's instance of a database instance
proc sta_instance {inst} {
  return [sta::find_instance [$inst getName]]
}

# Trace a clock pin to its gate or port
# The walk goes back through clock buffers and inverters only. Any other driver, or a net with none, returns
# an empty source.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[info exists ::source_of($net)]} {
      return $::source_of($net)
    }
    set start $net
    set net "NULL"
    foreach bterm [$start getBTerms] {
      return [set ::source_of($start) [list port [$bterm getName]]]
    }
    foreach driver [$start getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
        return [set ::source_of($start) [list gate [get_full_name [sta_instance $inst]]]]
      }
      if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master] ||
          [string match HB* $master]} {
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  return ""
}

# Find the worst setup path at a pin
# A pin that no constrained path reaches returns an empty list.
proc worst_setup {pin} {
  set slack [get_property $pin slack_max]
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL" || ![string is double -strict $slack] || abs($slack) > 1e20} {
    return {}
  }
  set start [[$path start_path] pin]
  if {![$start is_top_level_port]} {
    set start [$start instance]
  }
  return [list [format %.1f $slack] [get_full_name $start]]
}

# Read the late rising clock arrival at a pin
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    fail "[get_full_name $pin] has no clock arrival at SS"
  }
  return [format %.1f $arrival]
}

# Find the tie cell on a pin
proc tie_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return [get_full_name [sta_instance [$driver getInst]]]
    }
  }
  return ""
}

# Sort the clock sinks
# Flip-flops are the registers. The scan lockup latch is left out, and the clock gates come in a list of
# their own.
set registers {}
set gates {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $macro_master} {
    lappend macros $inst
  } elseif {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
    lappend registers $inst
  }
}
puts "Found [llength $registers] registers, [llength $gates] clock gates and [llength $macros] macros"

# Time every register
# A register whose data pin is tied to a constant, as the spare flops' are, is listed as untimed. Any
# other register without a timed data pin stops the script.
set untraced {}
set untimed {}
set tied 0
set rows {}
set sink_arrivals [dict create]
foreach inst $registers {
  set clock_pin [sta::find_pin [$inst getName]/CLK]
  set data_pin [sta::find_pin [$inst getName]/D]
  set name [get_full_name [sta_instance $inst]]
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    lappend untraced $name
    continue
  }
  set worst [worst_setup $data_pin]
  if {![llength $worst]} {
    set tie [tie_driver [$inst findITerm D]]
    if {$tie eq ""} {
      lappend untimed $name
      continue
    }
    set worst [list untimed $tie]
    incr tied
  }
  set arrival [clock_arrival $clock_pin]
  dict lappend sink_arrivals [lindex $source 1] $arrival
  lappend rows [list register $name [lindex $source 1] [lindex $source 0] D {*}$worst $arrival "" "" ""]
}
if {[llength $untraced]} {
  fail "[llength $untraced] register clock pins reach neither a clock gate nor a port,\
    first [join [lrange $untraced 0 9] { }]"
}
if {[llength $untimed]} {
  fail "[llength $untimed] registers have no timed D pin, first [join [lrange $untimed 0 9] { }]"
}
puts "Timed [llength $rows] registers, $tied of them with a tied D pin"

# Trace the macro clocks
foreach inst $macros {
  set name [get_full_name [sta_instance $inst]]
  set source [clock_source [$inst findITerm clk]]
  if {$source eq ""} {
    fail "the clock pin of macro $name reaches neither a clock gate nor a port"
  }
  set arrival [clock_arrival [sta::find_pin [$inst getName]/clk]]
  lappend rows [list macro $name [lindex $source 1] [lindex $source 0] clk "" "" $arrival "" "" ""]
}

# Time every clock gate
# The gate-to-sink latency is the mean late arrival at the gate's registers less the late arrival at the
# gate's own CLK pin, both at the rising edge. Macros on a gate are left out of the mean.
foreach inst $gates {
  set name [get_full_name [sta_instance $inst]]
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    fail "the clock pin of clock gate $name reaches neither a clock gate nor a port"
  }
  set worst [worst_setup [sta::find_pin [$inst getName]/ENA]]
  if {![llength $worst]} {
    fail "clock gate $name has no timed ENA pin"
  }
  set arrival [clock_arrival [sta::find_pin [$inst getName]/CLK]]
  set sinks [expr {[dict exists $sink_arrivals $name] ? [dict get $sink_arrivals $name] : {}}]
  set mean ""
  set latency ""
  if {[llength $sinks]} {
    set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
    set latency [format %.1f [expr {$mean - $arrival}]]
    set mean [format %.1f $mean]
  }
  lappend rows [list clock_gate $name [lindex $source 1] [lindex $source 0] ENA {*}$worst $arrival $mean $latency \
    [llength $sinks]]
}
puts "Timed [llength $gates] clock gate enables"

# Write the table
set table [file join $report_dir register_slack_$stage.tsv]
if {[info exists ::env(REGISTER_SLACK_OUT)]} {
  set table $::env(REGISTER_SLACK_OUT)
}
file mkdir [file dirname $table]
set file [open $table w]
puts $file [join {kind instance clock_source source_kind pin setup_slack_ps start_point clock_arrival_ps sink_mean_ps
  gate_to_sink_ps registers} "\t"]
foreach kind {clock_gate macro register} {
  foreach row [lsort -dictionary -index 1 [lsearch -all -inline -index 0 $rows $kind]] {
    puts $file [join $row "\t"]
  }
}
close $file

# Count the registers by clock source
set gated 0
set used_gates [dict create]
set ports [dict create]
foreach row [lsearch -all -inline -index 0 $rows register] {
  lassign $row kind name source source_kind
  if {$source_kind eq "gate"} {
    incr gated
    dict set used_gates $source 1
  } else {
    dict incr ports $source
  }
}
set port_counts [join [lmap {port count} $ports {string cat ", $count on port $port"}] {}]
puts "Register slack, $stage, functional mode at SS, extracted parasitics"
puts "Registers [llength $registers]:\
  $gated behind [dict size $used_gates] of the [llength $gates] clock gates$port_counts"
puts "Registers with a tied D pin, left untimed: $tied"
foreach kind {register clock_gate} label {"registers" "clock gate enables"} {
  set timed [lsearch -all -inline -index 0 $rows $kind]
  set timed [lsearch -all -inline -not -index 5 $timed untimed]
  lassign [lindex [lsort -real -index 5 $timed] 0] - name - - - slack start
  puts "Worst setup slack of the $label: $slack ps at $name from $start"
}
puts "Macros [llength $macros], clock gates [llength $gates]"
puts "Wrote [llength $rows] rows to $table"
