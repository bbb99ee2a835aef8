# Bosham-PPU clock tree

source [file join [file dirname [info script]] backend.tcl]

read_stage 3_3_clone
set_placement_models
set_clock_wire_model
read_mode_constraints func
set block [ord::get_db_block]
set db [ord::get_db]

# Find the macro clock gates
# Each macro clock pin is driven by its own macro clock gate, placed beside the pin. That net is kept as it is,
# with no buffer, and the gate's CLK pin is a sink of the register tree like any other clock gate.
set macro_gates {}
foreach inst [find_macros] {
  set net [[$inst findITerm clk] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] || [$net getITermCount] != 2} {
    fail "the clock pin of [$inst getName] is not driven by a macro clock gate alone"
  }
  $net setSigType CLOCK
  dict set macro_gates [$inst getName] [[$driver getInst] getName]
}
puts "Found [dict size $macro_gates] macro clock gates"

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

# Require each macro pin on its gate alone
# The tree builder skips a net with one sink, and a buffer here would only add a stage ahead of the pin.
foreach {name gate} $macro_gates {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getName] ne $gate || [[$pin getNet] getITermCount] != 2} {
    fail "the tree builder changed the clock net of $name"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$driver getAvgXY] found gate_x gate_y
  puts [format "Macro %s clocked by %s, %.1f um from its clock pin" $name $gate \
    [expr {double(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / [$block getDefUnits]}]]
}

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

# Match the register mean of release 1.1
# The neighbours' port registers are built to the register mean of 1.1, and a gated tree can come out earlier
# than that. Buffers then go in series ahead of the trunk driver, one at a time and each of the size that
# brings the SS mean nearest the 1.1 figure of this stage, so that every sink moves by the same stage. The
# chain stops when no buffer brings it nearer. A later tree gets nothing, and the clock report fails on it.
# Each net takes a name apart from its buffer's, since a Verilog netlist cannot give a net and an instance
# one name (Verilator refused the first netlist that did).
set mean_target [dict get $clock_release_1_1 4_1_cts mean ss]
set mean [mean_clock_arrival clk ss]
puts [format "Register mean %.1f ps at SS against %.1f ps of release 1.1" $mean $mean_target]
set delay_masters {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set delays 0
while {$mean < $mean_target} {
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $delay_masters 0]] clock_mean_delay_$delays]
  set net [odb::dbNet_create $block clock_mean_delay_net_$delays]
  $net setSigType CLOCK
  set input [$trunk findITerm A]
  set source [$input getNet]
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  lassign [$trunk getLocation] x y
  $buffer setLocation [expr {$x - ($delays + 1) * [[$buffer getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  set best ""
  set best_mean $mean
  foreach master $delay_masters {
    $buffer swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set trial [mean_clock_arrival clk ss]
    if {abs($trial - $mean_target) < abs($best_mean - $mean_target)} {
      set best $master
      set best_mean $trial
    }
  }
  if {$best eq ""} {
    $input disconnect
    $input connect $source
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    break
  }
  $buffer swapMaster [$db findMaster $best]
  estimate_parasitics -placement
  set mean $best_mean
  puts [format "Added %s ahead of the trunk driver, register mean %.1f ps at SS" $best $mean]
  incr delays
}
puts [format "Added %d trunk delay buffers, register mean %.1f ps at SS and %.1f ps at FF" $delays $mean \
  [mean_clock_arrival clk ff]]
set summary [report_stage_timing cts_built]

# Repair setup
# scan_en stays at 0 here, so the functional paths are the ones repaired.
repair_setup_with_port_margins 4_1_cts $setup_margin
lappend summary {*}[report_stage_timing cts_setup]

# Repair hold with LVT buffers
# scan_en is freed so that the scan links get hold repair as well. Hold buffers stay LVT and leave the SLVT share
# to setup repair.
# The row and result ports are held to their 1.1 margins here, as in repair_function_hold.
free_scan_enable
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_port_budgets 4_1_cts 1
repair_timing -hold -hold_margin $hold_margin
set_port_budgets 4_1_cts 0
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
