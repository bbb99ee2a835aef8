# Scan chain trace

set input $::env(SCAN_INPUT)
set build $::env(SCAN_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set chains 8
set problems {}

# Read the layout or the netlist
if {[string match *.odb $input]} {
  read_db $input
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_verilog $input
  link_design bosham_ppu
}
set block [ord::get_db_block]
puts "trace: read $input, [llength [$block getInsts]] instances"

# Write the netlist without physical cells
# Verilog has one name space for nets and instances. An instance named like a net is renamed in this session
# only, so the netlist compiles, and the clash is reported.
if {[string match *.odb $input]} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      $inst rename ${name}_cell
      puts "trace: WARNING instance $name shares its name with a net, written as ${name}_cell"
    }
  }
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $build/netlist.v
  puts "trace: wrote $build/netlist.v"
}

# Find the chain links on a net
# A link passes buffers, inverters and the scan-out gate, and ends on a scan input, a latch input or a scan
# output. Other loads are functional and are skipped.
proc links {net parity} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDF[HL]x} $master] && $pin eq "SI"} {
      lappend found [list flop $inst $parity]
    } elseif {[regexp {^D[HL]Lx} $master] && $pin eq "D"} {
      lappend found [list latch $inst $parity]
    } elseif {[regexp {^AND2x} $master] && $pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[links $output $parity]
      }
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[links $output $parity]
      }
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[links $output [expr {!$parity}]]
      }
    }
  }
  return $found
}

# Find the clock port of a pin
# The walk goes back through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  set seen 0
  while {$net ne "NULL" && [incr seen] < 100} {
    if {[info exists ::port_of($net)]} {
      return $::port_of($net)
    }
    foreach bterm [$net getBTerms] {
      set ::port_of($net) [$bterm getName]
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return "none"
}

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# List the clock gates and write their taps
# The bench watches the clock and gated clock of every gate through these taps. Names are written as
# escaped identifiers, the way the netlist writes them.
set gate_limit 256
set gate_names {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_names [$inst getName]
  }
}
set gate_list [open $build/gates.txt w]
set taps [open $build/gate_taps.v w]
puts $taps "// Clock gate taps, written by tests/scan/trace_chains.tcl\n"
puts $taps "module scan_gate_taps (\n    output wire \[[expr {$gate_limit - 1}]:0\] source,"
puts $taps "    output wire \[[expr {$gate_limit - 1}]:0\] gated\n);\n"
set gates 0
foreach name [lsort $gate_names] {
  if {$gates == $gate_limit} {
    lappend problems "more than $gate_limit clock gates, the bench watches no more"
    break
  }
  set gate [$block findInst $name]
  set plain [string map {\\ {}} $name]
  puts $gate_list "$gates [clock_port [$gate findITerm CLK]] $plain"
  puts $taps "    assign source\[$gates\] = scan_shift_tb.dut.\\$plain .CLK;"
  puts $taps "    assign gated\[$gates\] = scan_shift_tb.dut.\\$plain .GCLK;"
  incr gates
}
if {$gates < $gate_limit} {
  puts $taps "    assign source\[[expr {$gate_limit - 1}]:$gates\] = 0;"
  puts $taps "    assign gated\[[expr {$gate_limit - 1}]:$gates\] = 0;"
}
puts $taps "\nendmodule"
close $taps
close $gate_list
puts "trace: $gates clock gates listed"

# Walk every chain from its input port
set record [open $build/chains.txt w]
set cells [open $build/chain_cells.txt w]
set on_chains 0
for {set k 0} {$k < $chains} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend problems "chain $k: no scan_in\[$k\] net"
    puts $record "$k 0 0 0 none"
    continue
  }
  set net [$scan_in getNet]
  set parity 0
  set length 0
  set latches 0
  set domain ""
  set after_latch 0
  set end none
  while 1 {
    set found [links $net $parity]
    if {[llength $found] != 1} {
      lappend problems "chain $k: [llength $found] links after $length cells on net [$net getName]"
      break
    }
    lassign [lindex $found 0] kind object parity
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[info exists visited($object)]} {
      lappend problems "chain $k: loop at [$object getName]"
      break
    }
    set visited($object) $k
    puts $cells "$k $length [$object getName]"
    set clock [clock_port [$object findITerm CLK]]
    if {$kind eq "latch"} {
      incr latches
      set domain $clock
      set after_latch 1
      set net [[$object findITerm Q] getNet]
    } else {
      if {$domain ne "" && $clock ne $domain && !$after_latch} {
        lappend problems "chain $k: [$object getName] on $clock follows a $domain flop without a lockup latch"
      }
      set domain $clock
      set after_latch 0
      incr length
      set parity [expr {!$parity}]
      set net [[$object findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      lappend problems "chain $k: [$object getName] drives nothing"
      break
    }
  }
  if {$end ne "scan_out\[$k\]"} {
    lappend problems "chain $k: ends on $end"
  }
  incr on_chains $length
  puts $record "$k $length $parity $latches $end"
  puts "trace: chain $k from scan_in\[$k\] to $end, $length flops, $latches lockup latches, [expr {$parity ? {inverting} : {not inverting}}]"
}
close $record
close $cells

# Require every scan flop on a chain
if {$on_chains != $scan_flops} {
  lappend problems "[expr {$scan_flops - $on_chains}] of $scan_flops scan flops are on no chain"
}
puts "trace: $on_chains of $scan_flops scan flops on chains"

foreach problem $problems {
  puts "trace: FAIL $problem"
}
exit [expr {[llength $problems] > 0}]
