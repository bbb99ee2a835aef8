# Deliberate test bug: lockup latch on the wrong phase

# Refuse a database outside this checkout
# A build folder reached through a link is the real one, and the fault may only be planted in sign-off's copy.
set database [file join $::env(FLOW_RUN_DIR) 6_final.odb]
if {![string match [pwd]/* [file normalize $database]]} {
  puts "lockup_phase: FAIL $database lies outside [pwd], refusing to damage it"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each low-transparent lockup latch for its high-transparent twin
# The latch then opens on the same pclk edge that launches its bit, so the clk flop after it takes the
# new bit a cycle early. The chain's connections are unchanged.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match scan_lockup_* [$inst getName]] || ![regsub {^DLL} $name DHL twin]} {
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    continue
  }
  $inst swapMaster $twin_master
  puts "lockup_phase: [$inst getName] $name replaced by $twin"
  incr swapped
}
if {$swapped == 0} {
  puts "lockup_phase: FAIL found no low-transparent lockup latch"
  exit 1
}

write_db $database
puts "lockup_phase: wrote $database"
