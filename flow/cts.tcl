# Bosham-PPU clock tree

source [file join [file dirname [info script]] backend.tcl]

read_stage 3_3_clone
set_placement_models
set_clock_wire_model
read_mode_constraints func
set block [ord::get_db_block]
set db [ord::get_db]

# Unhook the SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well before the registers. Each pin
# is hung on the register tree of its own clock, the port or a bank gate, once that tree is built.
set macro_roots {}
foreach inst [find_macros] {
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  dict set macro_roots [$inst getName] [expr {[llength [$net getBTerms]] ? "" : [$net getName]}]
  $pin disconnect
}
puts "Unhooked [dict size $macro_roots] SRAM clock pins"

# Place the trunk driver
# One SLVT buffer on the clk pin drives the trunk up the centre line to the tree's root. The port's own driver
# then sees a single pin, and a second buffer at the centre would only repeat the root buffer.
set clk_net [$block findNet clk]
set pin_box [[$block findBTerm clk] getBBox]
set trunk_master [$db findMaster $clock_trunk_buffer]
set trunk [odb::dbInst_create $block $trunk_master clk_trunk_driver]
set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $trunk_net
  }
}
[$trunk findITerm A] connect $clk_net
[$trunk findITerm Y] connect $trunk_net
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax] - [$trunk_master getWidth]) / 2}]
$trunk setLocation $trunk_x [[$block getCoreArea] yMin]
$trunk setPlacementStatus PLACED
puts [format "Trunk driver %s at x = %.3f um on the clk pin" $clock_trunk_buffer [expr {double($trunk_x) / [$block getDefUnits]}]]

# Size up the clock gates
# Synthesis leaves ICGx1, whose weak output made every gated branch 40 ps slower than the register tree and
# forced delay buffers onto the rest of the tree.
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_SL"} {
    $inst swapMaster [$db findMaster $clock_gate_master]
    incr resized
  }
}
puts "Resized $resized clock gates to $clock_gate_master"

# Build the tree
set_dont_use $dont_use_cells
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable {*}$clock_sink_cluster {*}$clock_gate_cluster -repair_clock_nets

# List the leaf buffers below a root net
# Tree buffers are followed down from the root. A leaf buffer is one that drives a register clock pin. The
# tree builder's dummy loads are buffers with an open output, and are passed by.
proc leaf_buffers {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match SDF* $master] && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend leaves [$driver getInst]
      }
    }
  }
  return [lsort -unique $leaves]
}

# Hang the SRAMs on the register tree
# Each macro gets a copy of the leaf buffer nearest its clock pin, driven from the tree one level above that
# leaf. The macro is then clocked about a buffer ahead of the registers at its pin edge, which takes part of
# the macro's 50 ps hold time off its input paths, where setup has hundreds of picoseconds to spare.
set index 0
foreach {name root} $macro_roots {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set root_net [expr {$root eq "" ? $trunk_net : [$block findNet $root]}]
  set best ""
  set best_distance inf
  foreach leaf [leaf_buffers $root_net] {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no leaf buffer below [$root_net getName] for $name"
  }
  set source [[$best findITerm A] getNet]
  set driver [[$source getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set source [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "Hung %s on %s, beside %s, %.1f um from its clock pin" $name [$source getName] [$best getName] \
    [expr {$best_distance / [$block getDefUnits]}]]
  incr index
}
puts "Hung $index SRAM clock pins on the register tree"

# Repeat the clock to outlying sinks
# The tree builder can leave a register that lies far from every cluster on a net of the tree's upper levels.
# The first stage of the core reset synchronizer, beside the reset pins on the south edge, sat 105 um from its
# driver, and its clock pin's slew broke the 60 ps limit at TT. A sink farther than the reach from its driver
# gets a buffer halfway along the wire.
set reach [expr {$clock_sink_reach * [$block getDefUnits]}]
set repeated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found sink_x sink_y
    set distance [expr {abs($sink_x - $driver_x) + abs($sink_y - $driver_y)}]
    if {$distance <= $reach} {
      continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster $clock_repeater] clock_repeater_$repeated]
    set repeat_net [odb::dbNet_create $block clock_repeat_$repeated]
    $repeat_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $repeat_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $repeat_net
    $buffer setLocation [expr {($driver_x + $sink_x) / 2}] [expr {($driver_y + $sink_y) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "Repeated %s to %s, %.1f um from its driver" [$net getName] [[$iterm getInst] getName] \
      [expr {double($distance) / [$block getDefUnits]}]]
    incr repeated
  }
}
puts "Repeated the clock to $repeated outlying sinks"

# Time the built tree
read_built_constraints
estimate_parasitics -placement
set summary [report_stage_timing cts_built]

# Repair setup
# scan_en stays at 0 here, so the functional paths are the ones repaired.
repair_timing -setup -setup_margin $setup_margin
lappend summary {*}[report_stage_timing cts_setup]

# Repair hold with LVT buffers
# scan_en is freed so that the scan links get hold repair as well. Hold buffers stay LVT and leave the SLVT share
# to setup repair.
free_scan_enable
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $hold_margin
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_cells
set_case_analysis 0 [get_ports $scan_enable_port]

# Require the spare flops unchanged
# They stay without dont_touch: hold repair stops with RSZ-3009 on a scan link whose only load is a
# dont_touch flop. Being fixed, they cannot move, and nothing here may resize them.
set changed {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]] && \
      ([[$inst getMaster] getName] ne $spare_flop_master || [$inst getPlacementStatus] ne "FIRM")} {
    lappend changed [$inst getName]
  }
}
if {[llength $changed]} {
  fail "repair changed [llength $changed] spare flops, first [lindex $changed 0]"
}

# Legalize
detailed_placement
if {[catch {check_placement -verbose -report_file_name [file join $report_dir cts_check.rpt]} message]} {
  fail "check_placement: $message"
}
puts "check_placement is clean"
global_connect

# Check the repaired design
estimate_parasitics -placement
lappend summary {*}[report_stage_timing cts]
lappend summary [report_vt_mix]
write_stage_report 4_1_cts.rpt $summary
tee -append -quiet -file [file join $report_dir 4_1_cts.rpt] {report_checks -path_delay max -scenes ss -group_path_count 20 -format end}
tee -append -quiet -file [file join $report_dir 4_1_cts.rpt] {report_checks -path_delay min -scenes ff -group_path_count 20 -format end}
check_macros
check_supplies
save_stage 4_1_cts
