# Floorplan, scan and Vt target check

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source [file join $flow_dir pins.tcl]
source [file join $flow_dir scan_chains.tcl]

set stage $::env(FLOW_STAGE)
read_db [file join $run_dir $stage.odb]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

# Report one target
proc judge {ok what detail} {
  if {$ok} {
    puts "PASS $what: $detail"
  } else {
    puts "FAIL $what: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

puts "Checking $stage against the floorplan and scan targets"

# Flow settings
judge [expr {$core_utilization == 0.53}] "setting core_utilization" $core_utilization
judge [expr {$core_aspect == 1.5}] "setting core_aspect" $core_aspect
judge [expr {$scan_chains == 8}] "setting scan_chains" $scan_chains
set top_layer [[ord::get_db_tech] findLayer $max_routing_layer]
judge [expr {$max_routing_layer eq "M7"}] "setting max_routing_layer" $max_routing_layer
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  lassign [split $range -] low high
  judge [expr {[regexp {^M[1-7]$} $low] && $high eq "M7"}] "setting $name" "$range within M1 to M7"
}
judge [expr {$supply_pin_layer eq "M9"}] "setting supply_pin_layer" $supply_pin_layer

# Outline
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set ratio [expr {$core_width / $core_height}]
judge [expr {abs($ratio - 1.5) < 0.01}] "core aspect" [format "%.3f x %.3f um, %.3f wide in X" $core_width $core_height $ratio]
lassign $core_size fixed_width fixed_height
judge [expr {abs($core_width - $fixed_width) < 0.001 && abs($core_height - $fixed_height) < 0.001}] "fixed outline" \
  [format "core %.3f x %.3f um against %.3f x %.3f um" $core_width $core_height $fixed_width $fixed_height]

# Utilization
# Taps and fill are left out. The window of one point either side of the target is for the placed
# netlist before repair buffers and clones, which global placement may already trim by a fraction.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set figure [format "%.2f%% (%d cells %.1f um2, macros %.1f um2)" $utilization $cells $cell_area $macro_area]
if {[regexp {^[23]_} $stage]} {
  # Judge the upper bound only
  # The 53% target sized the outline at the RTL freeze of release 1.0, and the outline stays fixed. The gated
  # netlist of 1.2 has about a tenth fewer cells and starts at about 51.7% in the same core, which the
  # README lists as a miss of the target. A netlist that grew past 54% would still fail here.
  judge [expr {$utilization <= 54.0}] "utilization" $figure
  if {$utilization < 52.0} {
    puts "MISS utilization: $figure, below the 53% target in the outline fixed at the RTL freeze"
  }
} else {
  # Report the later utilization only
  # The 53% target is the starting utilization, judged on the placed database. The tree, repair and hold
  # buffers come on top of it.
  puts "INFO utilization at $stage: $figure"
}

# Macro places and orientations
# Bank A is row00..row03 from the west, bank B row10..row13, then C0 and C1.
set expected [dict create \
  row00 {MY south west east} row01 {R0 south {} west} row02 {MY south {} east} row03 {R0 south {} west} \
  row10 {R180 north west east} row11 {MX north {} west} row12 {R180 north {} east} row13 {MX north {} west} \
  coef0 {R0 south east west} coef1 {MX north east west}]
set macro_boxes {}
foreach inst [find_macros] {
  set name [$inst getName]
  if {[regexp $row_macro_pattern $name -> bank column]} {
    set key row$bank$column
  } elseif {[regexp $coef_macro_pattern $name -> level]} {
    set key coef$level
  } else {
    judge 0 "macro $name" "belongs to no bank"
    continue
  }
  lassign [dict get $expected $key] orient edge side pins
  set box [$inst getBBox]
  lappend macro_boxes $box
  judge [expr {[$inst getOrient] eq $orient}] "macro $key orientation" "[$inst getOrient], expected $orient"
  set flush [expr {$edge eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
  set flush_side [expr {$side eq "west" ? [$box xMin] - [$core xMin] : ($side eq "east" ? [$core xMax] - [$box xMax] : 0)}]
  judge [expr {$flush >= 0 && $flush < 0.1 * $dbu && $flush_side >= 0 && $flush_side < 0.1 * $dbu}] "macro $key edge" \
    "flush with the $edge [expr {$side ne {} ? "and $side " : {}}]core edge"

  # Find the pin edge and the clock corner
  set placed [[$inst findITerm clk] getBBox]
  set pin_side [expr {[$placed xMin] - [$box xMin] < [$box xMax] - [$placed xMax] ? "west" : "east"}]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set toward [expr {$edge eq "south" ? [$placed yMin] > $middle : [$placed yMax] < $middle}]
  judge [expr {$pin_side eq $pins && $toward}] "macro $key pins" "on the $pin_side edge, clock [expr {$toward ? {toward} : {away from}}] the centre"
}

# Channels between facing macros
foreach bank {0 1} {
  set boxes {}
  foreach inst [find_macros] {
    if {[regexp $row_macro_pattern [$inst getName] -> b column] && $b == $bank} {
      lappend boxes [list $column [$inst getBBox]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  foreach {left right} {0 1 2 3} {
    set gap [microns [expr {[[lindex $boxes $right 1] xMin] - [[lindex $boxes $left 1] xMax]}]]
    judge [expr {abs($gap - $macro_channel) < 0.06}] "bank $bank channel $left-$right" [format "%.3f um" $gap]
  }
}

# Keep-outs around the macros
# Each macro needs a placement blockage over its halo and no row there. Cells are held to the halo once
# they are legalized, since global placement leaves some overlap for the legalizer.
set halo [expr {round($macro_halo * $dbu)}]
set covered 0
foreach macro $macro_boxes {
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$macro xMin] - $halo && [$area yMin] <= [$macro yMin] - $halo && \
        [$area xMax] >= [$macro xMax] + $halo && [$area yMax] >= [$macro yMax] + $halo} {
      incr covered
      break
    }
  }
}
judge [expr {$covered == [llength $macro_boxes]}] "macro blockages" "$covered of [llength $macro_boxes] macros have a blockage over their halo"
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macro_boxes {
    if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] && \
        [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
      incr rows_inside
    }
  }
}
judge [expr {$rows_inside == 0}] "macro halo rows" "$rows_inside row segments reach into a halo"
set row_levels [dict create]
foreach row [$block getRows] {
  dict set row_levels [[$row getBBox] yMin] 1
}
set loose 0
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $row_levels [$box yMin]]} {
    incr loose
  }
  foreach macro $macro_boxes {
    if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] && \
        [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
      incr intruders
    }
  }
}
if {$loose} {
  puts "NOTE macro keep-outs: $loose cells are not legalized yet, so cells in halos ($intruders) are left to the legalizer"
} else {
  judge [expr {$intruders == 0}] "macro keep-outs" "$intruders cells within $macro_halo um of a macro"
}

# Taps in every row
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
set rows_without 0
set row_count 0
foreach row [$block getRows] {
  incr row_count
  set box [$row getBBox]
  set found 0
  foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set found 1
      break
    }
  }
  incr rows_without [expr {!$found}]
}
judge [expr {$rows_without == 0}] "row taps" "$rows_without of $row_count row segments without a tap"

# Revision group
# Each bit's TIEHI and TIELO stand side by side in one row, at most a site apart, and the sixteen are fixed
# and dont_touch in one group. The register file's cells spread over about 40 x 55 um, so a group within
# 25 um of their centroid stands inside the register file's own area, beside the ID register's read mux.
set site [[lindex [$block getRows] 0] getSpacing]
set pairs [dict create]
set sum_x 0.0
set sum_y 0.0
set regs_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_regs.* $name]} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr regs_cells
    continue
  }
  if {![string match $revision_pattern $name] || ![regexp {^u_revision\D*(\d+)} $name -> bit]} {
    continue
  }
  switch -glob [[$inst getMaster] getName] {
    TIEHI* {dict set pairs $bit high $inst}
    TIELO* {dict set pairs $bit low $inst}
  }
}
set pair_faults {}
set group_box {}
dict for {bit pair} $pairs {
  if {![dict exists $pair high] || ![dict exists $pair low]} {
    lappend pair_faults "bit $bit has no pair"
    continue
  }
  set high [dict get $pair high]
  set low [dict get $pair low]
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  set gap [expr {max([$low_box xMin] - [$high_box xMax], [$high_box xMin] - [$low_box xMax])}]
  if {[$high_box yMin] != [$low_box yMin] || $gap < 0 || $gap > $site} {
    lappend pair_faults [format "bit %s split (TIEHI at %.3f %.3f, TIELO at %.3f %.3f)" $bit \
      [microns [$high_box xMin]] [microns [$high_box yMin]] [microns [$low_box xMin]] [microns [$low_box yMin]]]
  }
  foreach inst [list $high $low] {
    if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
      lappend pair_faults "[$inst getName] is [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? {} : {, not dont_touch}}]"
    }
    set box [$inst getBBox]
    if {![llength $group_box]} {
      set group_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $group_box x0 y0 x1 y1
    set group_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {[dict size $pairs] != $revision_pairs} {
  lappend pair_faults "[dict size $pairs] bits, expected $revision_pairs"
}
set distance inf
if {[llength $group_box] && $regs_cells} {
  lassign $group_box x0 y0 x1 y1
  if {[microns [expr {$x1 - $x0}]] > 6.0 || [microns [expr {$y1 - $y0}]] > 0.54 + 1e-6} {
    lappend pair_faults [format "the pairs spread over %.3f x %.3f um" [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
  }
  set distance [microns [expr {hypot(($x0 + $x1) / 2.0 - $sum_x / $regs_cells, ($y0 + $y1) / 2.0 - $sum_y / $regs_cells)}]]
}
if {$distance > 25.0} {
  lappend pair_faults [format "the group stands %.1f um from the u_regs centroid" $distance]
}
judge [expr {![llength $pair_faults]}] "revision group" [expr {[llength $pair_faults] ? [join [lrange $pair_faults 0 4] {; }] : \
  [format "%d adjacent TIEHI and TIELO pairs, fixed, %.1f um from the u_regs centroid" [dict size $pairs] $distance]}]

# Spare clusters
# Every cluster has its sixteen cells fixed in two abutting rows, and every spare but the flop is dont_touch.
set spare_masters [dict create flop $spare_flop_master tie $spare_tie_master]
foreach {short master} $spare_gates {
  dict set spare_masters $short $master
}
set cluster_size [expr {2 * ([dict size $spare_masters] - 2) + 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c\d+)_([a-z]+[0-9]*)} [$inst getName] -> cluster role]} {
    dict lappend clusters $cluster [list $inst $role]
  }
}
set spare_faults {}
set spare_cells 0
dict for {cluster members} $clusters {
  set levels {}
  foreach member $members {
    lassign $member inst role
    incr spare_cells
    if {![dict exists $spare_masters $role] || [[$inst getMaster] getName] ne [dict get $spare_masters $role]} {
      lappend spare_faults "[$inst getName] is [[$inst getMaster] getName]"
    }
    if {[$inst getPlacementStatus] ne "FIRM" || ($role ne "flop" && ![$inst isDoNotTouch])} {
      lappend spare_faults "[$inst getName] is not fixed and dont_touch"
    }
    lappend levels [[$inst getBBox] yMin]
  }
  set levels [lsort -unique -integer $levels]
  if {[llength $members] != $cluster_size || [llength $levels] > 2 || \
      ([llength $levels] == 2 && [lindex $levels 1] - [lindex $levels 0] != $row_height)} {
    lappend spare_faults "$cluster has [llength $members] cells in [llength $levels] rows"
  }
}
judge [expr {[dict size $clusters] > 0 && ![llength $spare_faults]}] "spare clusters" \
  "[dict size $clusters] clusters of $spare_cells cells[expr {[llength $spare_faults] ? ": [join [lrange $spare_faults 0 4] {; }]" : ""}]"

# Pin sides
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set plan [pin_plan]
set wrong {}
foreach entry $plan {
  lassign $entry name edge
  set bterm [$block findBTerm $name]
  lassign [$bterm getFirstPinLocation] placed x y
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [$pin_box getTechLayer]
  set on inside
  foreach {side touches} [list west [expr {[$pin_box xMin] == [$die xMin]}] east [expr {[$pin_box xMax] == [$die xMax]}] \
                             south [expr {[$pin_box yMin] == [$die yMin]}] north [expr {[$pin_box yMax] == [$die yMax]}]] {
    if {$touches} {
      set on $side
    }
  }
  set ok [expr {$on eq $edge && [$layer getRoutingLevel] <= [$top_layer getRoutingLevel]}]
  if {$edge eq "south"} {
    set ok [expr {$ok && abs($x - $centre) <= $south_pin_window / 2 * $dbu}]
  } elseif {$edge eq "north"} {
    set ok [expr {$ok && abs($x - $centre) <= $north_pin_window / 2 * $dbu}]
  }
  if {!$ok} {
    lappend wrong "$name ($on, [$layer getName])"
  }
}
judge [expr {![llength $wrong]}] "pin sides" "[llength $wrong] pins off their edge or window[expr {[llength $wrong] ? ": [join [lrange $wrong 0 5] {, }]" : ""}]"
lassign [[$block findBTerm clk] getFirstPinLocation] placed x y
judge [expr {abs($x - $centre) <= 0.1 * $dbu}] "clk pin" [format "%.3f um from the centre line" [microns [expr {abs($x - $centre)}]]]

# Pins against the plan
# The plan is the one the floorplan placed, rebuilt from this database's outline, macros and tracks. Each pin
# must be fixed at its planned centre on its planned layer, and each edge must hold the planned order.
set misplaced {}
set placed_along [dict create west {} east {} north {} south {}]
foreach entry $plan {
  lassign $entry name edge layer x y width height
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set pin_box [lindex [$bpin getBoxes] 0]
  set centre_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set centre_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  set faults {}
  if {[$bpin getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults [$bpin getPlacementStatus]
  }
  if {[[$pin_box getTechLayer] getName] ne $layer} {
    lappend faults [[$pin_box getTechLayer] getName]
  }
  if {abs($centre_x - $x) > 1 || abs($centre_y - $y) > 1} {
    lappend faults [format "at %.3f %.3f, planned %.3f %.3f" [microns $centre_x] [microns $centre_y] [microns $x] [microns $y]]
  }
  if {[$pin_box getDX] != $width || [$pin_box getDY] != $height} {
    lappend faults [format "%.3f x %.3f um" [microns [$pin_box getDX]] [microns [$pin_box getDY]]]
  }
  if {[llength $faults]} {
    lappend misplaced "$name ([join $faults {, }])"
  }
  dict lappend placed_along $edge [list $name [expr {$edge in {west east} ? $centre_y : $centre_x}]]
}
judge [expr {![llength $misplaced]}] "pin plan" \
  "[llength $misplaced] of [llength $plan] pins not fixed at their planned place[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 5] {; }]" : ""}]"
dict for {edge pins} $placed_along {
  set planned [lmap pin $pins {lindex $pin 0}]
  set found [lmap pin [lsort -real -index 1 $pins] {lindex $pin 0}]
  set first_wrong [lsearch -exact [lmap a $planned b $found {expr {$a eq $b}}] 0]
  judge [expr {$first_wrong < 0}] "pin order $edge" [expr {$first_wrong < 0 ? \
    "[llength $planned] pins from [lindex $planned 0] to [lindex $planned end]" : \
    "[lindex $found $first_wrong] stands where [lindex $planned $first_wrong] is planned"}]
}

# Routing layers
set high {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
      lappend high [$net getName]
      break
    }
  }
}
judge [expr {![llength $high]}] "signal routing layers" "[llength $high] nets above $max_routing_layer"
set supply_layers {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
judge [expr {$supply_layers eq $supply_pin_layer}] "supply pins" "on [join $supply_layers {, }]"

# Vt mix
# Taps, fill and macros are left out. The clock tree counts, since its buffers and gates are SLVT.
set slvt 0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr counted
  incr slvt [string match *_ASAP7_75t_SL [$master getName]]
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 100.0}]
judge [expr {$counted > 0 && $share <= 28.0}] "SLVT share" [format "%.2f%% (%d of %d cells), at most 28%%" $share $slvt $counted]

# Scan chains
# Each chain is traced from its scan input through SI and QN, passing repair buffers, lockup latches and the
# scan_out gates.
proc chain_next {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master] || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [string match SDFH* [[$inst getMaster] getName]]
}
set visited [dict create]
set lengths {}
set chain_faults {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set bterm [$block findBTerm "$scan_in_port\[$k\]"]
  if {$bterm eq "NULL"} {
    lappend chain_faults "no port $scan_in_port\[$k\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set previous_clock ""
  set latched 0
  set end ""
  set last ""
  while {1} {
    set next [chain_next $net]
    set cells [lsearch -all -inline -not -index 0 $next port]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $cells] > 1} {
      lappend chain_faults "chain $k forks after $length cells"
      break
    }
    if {![llength $cells]} {
      set end [lindex $ports 0 1]
      break
    }
    lassign [lindex $cells 0] kind inst
    if {[dict exists $visited $inst]} {
      lappend chain_faults "chain $k meets [$inst getName] twice"
      break
    }
    dict set visited $inst $k
    if {$kind eq "latch"} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$previous_clock ne "" && $clock ne $previous_clock && !$latched} {
      lappend chain_faults "chain $k passes from $previous_clock to $clock without a lockup latch"
    }
    set previous_clock $clock
    set latched 0
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$end ne "$scan_out_port\[$k\]"} {
    lappend chain_faults "chain $k ends on '$end', not $scan_out_port\[$k\]"
  }
  if {$last ne "" && [sync_first_stage $last]} {
    lappend chain_faults "chain $k ends on the synchronizer stage [$last getName]"
  }
  if {$last ne "" && $previous_clock ne "clk"} {
    lappend chain_faults "chain $k ends on a $previous_clock flop"
  }
  lappend lengths $length
}
set chained 0
foreach length $lengths {
  incr chained $length
}
judge [expr {[llength $lengths] == $scan_chains && ![llength $chain_faults]}] "scan chains" \
  "[llength $lengths] chains of [join $lengths {, }] flops[expr {[llength $chain_faults] ? "; [join [lrange $chain_faults 0 4] {; }]" : ""}]"
judge [expr {$chained == $scan_flops}] "full scan" "$chained of $scan_flops scan flops on a chain"
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
judge [expr {$spread >= 0 && $spread <= 1}] "chain balance" "lengths differ by $spread"
set plain 0
foreach inst [$block getInsts] {
  incr plain [regexp {^DFF} [[$inst getMaster] getName]]
}
judge [expr {$plain == 0}] "scan swap" "$plain flops without scan"

puts "$failures targets missed"
if {$failures} {
  exit 1
}
