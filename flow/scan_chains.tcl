# Scan chain stitching

# Find the port that clocks a pin
# The walk passes clock gates and buffers back to a block port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[info exists ::clock_source_of($net)]} {
      return $::clock_source_of($net)
    }
    set start $net
    set next "NULL"
    foreach bterm [$net getBTerms] {
      set ::clock_source_of($start) [$bterm getName]
      return [$bterm getName]
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm CLK] getNet]
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Find the clock gate that drives a pin
# The walk passes buffers back to the first clock gate, or to the port for an ungated register. A gate's
# copies from cloning are branches of their own.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[info exists ::clock_branch_of($net)]} {
      return $::clock_branch_of($net)
    }
    foreach bterm [$net getBTerms] {
      set ::clock_branch_of($net) [$bterm getName]
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set ::clock_branch_of($net) [$inst getName]
      return [$inst getName]
    }
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# Order flops in a snake
# The group is split at its median x. The west half is walked upward and the east half downward, each in bands
# that alternate direction, so the chain starts and ends near the south edge.
proc snake_order {flops} {
  set band 2000
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 [expr {$direction eq "up" ? "-increasing" : "-decreasing"}] $sorted]
    foreach item $sorted {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# Order flops by clock branch
# The flops behind one clock gate follow each other, in snake order, so that a scan link rarely joins two
# branches whose clocks arrive tens of ps apart after the tree, which hold repair would pad with buffers.
# The branches follow each other by their mean position along the snake, and each is walked in the
# direction that starts nearer the end of the branch before it.
proc branch_order {flops} {
  set position 0
  set place [dict create]
  foreach inst [snake_order $flops] {
    dict set place $inst [incr position]
  }
  set members [dict create]
  foreach flop $flops {
    lassign $flop inst x y branch
    dict lappend members $branch [list [dict get $place $inst] $inst $x $y]
  }
  set branches {}
  dict for {branch group} $members {
    set sum 0
    foreach member $group {
      incr sum [lindex $member 0]
    }
    lappend branches [list [expr {double($sum) / [llength $group]}] [lsort -integer -index 0 $group]]
  }
  set order {}
  set end {}
  foreach branch [lsort -real -index 0 $branches] {
    set group [lindex $branch 1]
    if {[llength $end]} {
      lassign $end ex ey
      lassign [lrange [lindex $group 0] 2 3] fx fy
      lassign [lrange [lindex $group end] 2 3] lx ly
      if {abs($lx - $ex) + abs($ly - $ey) < abs($fx - $ex) + abs($fy - $ey)} {
        set group [lreverse $group]
      }
    }
    foreach member $group {
      lappend order [lindex $member 1]
    }
    set end [lrange [lindex $group end] 2 3]
  }
  return $order
}

# Remove ties and buffers left driving nothing
# Port buffers stay, since every port must meet a buffer before any logic.
proc prune_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ![regexp {^(BUF|INV|TIE|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return
    }
    if {[port_buffer [$iterm getInst]]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      prune_dead_drivers $input
    }
  }
}

# Recognise a port buffer
# The flow's own are named inputN, and those added here for ports without a load in the RTL port_buffer_*.
proc port_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [regexp {^(input\d+|port_buffer_)} [$inst getName]]}]
}

# Follow an input port through its port buffer
proc port_net {bterm} {
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[port_buffer $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# Buffer an input port
# The scan inputs and test_mode have no load in the RTL, so the flow gave them no port buffer. Every port
# must meet a buffer before any logic, so one is added beside the pin.
proc buffered_port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  set inner [port_net $bterm]
  if {$inner ne $net} {
    return $inner
  }
  set block [ord::get_db_block]
  set name port_buffer_[regsub -all {\W} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer_master] $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load_net [net_of [$buffer findITerm Y] ${name}_out]
      $iterm disconnect
      $iterm connect $load_net
    }
  }
  [$buffer findITerm A] connect $net
  set inner [net_of [$buffer findITerm Y] ${name}_out]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $inner
}

# Find the input of a port's output buffer
proc port_buffer_input {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] && [string match output* [$inst getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return $input
        }
      }
    }
  }
  return ""
}

# Give a pin a net
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set unique $name
    for {set n 1} {[$block findNet $unique] ne "NULL"} {incr n} {
      set unique ${name}_$n
    }
    set net [odb::dbNet_create $block $unique]
    $iterm connect $net
  }
  return $net
}

# Stitch the chains
# Flops are cut into equal chains by x, chain 0 in the west, and ordered by clock branch within each chain.
# The pclk flops lead the chain that covers them, followed by a lockup latch on pclk, so every chain ends on a
# clk flop.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  array unset ::clock_source_of
  array unset ::clock_branch_of

  # Clear earlier stitching
  # Repair buffers on the old links go with them.
  set links {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm SI] getNet]
      if {$net ne "NULL"} {
        lappend links [$net getName]
      }
      [$inst findITerm SI] disconnect
    }
  }
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      set net [[$inst findITerm Q] getNet]
      if {$net ne "NULL"} {
        lappend links [$net getName]
      }
      odb::dbInst_destroy $inst
    } elseif {[string match scan_out_gate_* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
      if {$net ne "NULL"} {
        lappend links [$net getName]
      }
      odb::dbInst_destroy $inst
    }
  }
  foreach name [lsort -unique $links] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      prune_dead_drivers $net
    }
  }

  # Gather the scan flops by clock
  set flops [dict create clk {} pclk {}]
  set ends_avoided 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source ni {clk pclk}} {
      fail "[$inst getName] is clocked from '$source'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $source [list $inst $x $y [clock_branch [$inst findITerm CLK]]]
  }
  set clk_flops [dict get $flops clk]
  set pclk_flops [dict get $flops pclk]
  set total [expr {[llength $clk_flops] + [llength $pclk_flops]}]
  set chains $::scan_chains

  # Share the flops out
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    lappend lengths [expr {$total / $chains + ($k < $total % $chains)}]
  }
  set mixed -1
  if {[llength $pclk_flops]} {
    set pclk_x 0
    foreach flop $pclk_flops {
      incr pclk_x [lindex $flop 1]
    }
    set pclk_x [expr {$pclk_x / [llength $pclk_flops]}]
    set west_of 0
    foreach flop $clk_flops {
      incr west_of [expr {[lindex $flop 1] < $pclk_x}]
    }
    set mixed [expr {min($chains - 1, $west_of * $chains / $total)}]
    lset lengths $mixed [expr {[lindex $lengths $mixed] - [llength $pclk_flops]}]
  }
  set by_x [lsort -integer -index 1 $clk_flops]

  # Find the scan pins
  set scan_in_pins {}
  set scan_out_pins {}
  for {set k 0} {$k < $chains} {incr k} {
    lappend scan_in_pins [$block findBTerm "$::scan_in_port\[$k\]"]
    lappend scan_out_pins [$block findBTerm "$::scan_out_port\[$k\]"]
  }
  if {"NULL" in $scan_in_pins || "NULL" in $scan_out_pins} {
    fail "the block lacks some of $::scan_in_port\[0:[expr {$chains - 1}]\] or $::scan_out_port\[0:[expr {$chains - 1}]\]"
  }

  # Find the test_mode net
  set test_port [$block findBTerm $::test_mode_port]
  if {$test_port eq "NULL"} {
    fail "the block has no $::test_mode_port port"
  }
  set test_net [buffered_port_net $test_port]

  set record [open [file join $::run_dir scan_chains.txt] w]
  set start 0
  for {set k 0} {$k < $chains} {incr k} {
    set count [lindex $lengths $k]
    set order [branch_order [lrange $by_x $start [expr {$start + $count - 1}]]]
    incr start $count

    # Keep a synchronizer's first stage off the chain end
    set order [first_stage_off_end $order ends_avoided]

    set links {}
    if {$k == $mixed} {
      # Keep a synchronizer's first stage off the pclk segment's end
      # The segment's last flop feeds the lockup latch, and a first stage must feed its second stage alone.
      set head [first_stage_off_end [branch_order $pclk_flops] ends_avoided]
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_master] scan_lockup_$k]
      set tail [lindex $head end]
      [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
      [$latch findITerm D] connect [net_of [$tail findITerm QN] scan_link_[$tail getId]]
      lassign [$tail getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set order [concat $head [list $latch] $order]
    }

    # Connect the chain
    set in_net [buffered_port_net [lindex $scan_in_pins $k]]
    set previous ""
    set branch ""
    set crossings 0
    foreach inst $order {
      if {![string match scan_lockup_* [$inst getName]]} {
        set next_branch [clock_branch [$inst findITerm CLK]]
        incr crossings [expr {$branch ne "" && $next_branch ne $branch}]
        set branch $next_branch
      }
      set input [expr {[string match scan_lockup_* [$inst getName]] ? "D" : "SI"}]
      if {$previous eq ""} {
        [$inst findITerm SI] connect $in_net
      } elseif {$input eq "SI"} {
        set output [expr {[string match scan_lockup_* [$previous getName]] ? "Q" : "QN"}]
        [$inst findITerm SI] connect [net_of [$previous findITerm $output] scan_link_[$previous getId]]
      }
      puts $record "$k [$inst getName]"
      set previous $inst
    }
    set out_pin [lindex $scan_out_pins $k]
    set end_net [net_of [$previous findITerm QN] scan_link_[$previous getId]]
    set buffer_input [port_buffer_input $out_pin]

    # Gate the chain end with test_mode
    # scan_out is held low outside test mode. A chain may end on a register without a reset, and the port
    # would then be unknown after reset.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate_master] scan_out_gate_$k]
    [$gate findITerm A] connect $end_net
    [$gate findITerm B] connect $test_net
    set out_net [net_of [$gate findITerm Y] scan_out_gated_$k]
    if {$buffer_input ne ""} {
      lassign [[$buffer_input getInst] getLocation] x y
    } else {
      lassign [$previous getLocation] x y
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    if {$buffer_input ne ""} {
      set old [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $out_net
    } else {
      set old [$out_pin getNet]
      $out_pin connect $out_net
    }
    if {$old ne $out_net} {
      prune_dead_drivers $old
    }
    puts "Chain $k: [[lindex $scan_in_pins $k] getName] to [$out_pin getName], [llength $order] cells, $crossings links between clock branches"
  }
  close $record
  global_connect
  puts "Stitched $total scan flops into $chains chains ($ends_avoided chain ends moved off synchronizer first stages)"
}

# Move a synchronizer's first stage off the end of an order
# The last flop that is no first stage trades places with the last one, and the counter counts the moves.
proc first_stage_off_end {order counter} {
  upvar $counter moved
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![sync_first_stage [lindex $order $i]]} {
      break
    }
  }
  if {$i != $last && $i >= 0} {
    set keep [lindex $order $i]
    lset order $i [lindex $order $last]
    lset order $last $keep
    incr moved
  }
  return $order
}

# Recognise a synchronizer's first stage
proc sync_first_stage {inst} {
  return [regexp $::sync_first_stage_pattern [$inst getName]]
}
