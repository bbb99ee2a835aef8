# Deliberate test bug: clock tree on LVT cells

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

write_db $database
puts "clock_lvt: wrote $database"
