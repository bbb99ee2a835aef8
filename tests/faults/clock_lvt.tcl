# Deliberate test bug: clock tree on LVT cells with weak gates

# Refuse a database outside this checkout
# A build folder reached through a link is the real one, and the fault may only be planted in sign-off's copy.
set database [file join $::env(FLOW_RUN_DIR) 6_final.odb]
if {![string match [pwd]/* [file normalize $database]]} {
  puts "clock_lvt: FAIL $database lies outside [pwd], refusing to damage it"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every buffer and clock gate that drives a clock net to its LVT twin
# The twins share footprint and pins, so the routed wires and the SPEF still fit.
set swapped 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![$iterm isOutputSignal] || ![regexp {^(BUF|ICG).*_ASAP7_75t_SL$} $name]} {
      continue
    }
    set twin [$db findMaster [regsub {_SL$} $name _L]]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "clock_lvt: swapped $swapped clock buffers and gates to LVT"
if {$swapped == 0} {
  puts "clock_lvt: FAIL found no SLVT clock cell"
  exit 1
}

# Put back the clock gates that synthesis left
# With LVT alone the tree of the run of record reads 340.4 ps at SS, inside the 350 ps limit. The weak gates
# that the flow sizes up add about 40 ps to every gated branch.
set weakened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx4_ASAP7_75t_L"} {
    $inst swapMaster [$db findMaster ICGx1_ASAP7_75t_L]
    incr weakened
  }
}
puts "clock_lvt: put back $weakened clock gates as ICGx1"
if {$weakened == 0} {
  puts "clock_lvt: FAIL found no ICGx4 clock gate"
  exit 1
}

write_db $database
puts "clock_lvt: wrote $database"
