# Deliberate test bug: SLVT share over the limit

# Refuse a database outside this checkout
# A build folder reached through a link is the real one, and the fault may only be planted in sign-off's copy.
set database [file join $::env(FLOW_RUN_DIR) 6_final.odb]
if {![string match [pwd]/* [file normalize $database]]} {
  puts "slvt_share: FAIL $database lies outside [pwd], refusing to damage it"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

# Count cells as the floorplan check does
set counted 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr counted
  incr slvt [string match *_ASAP7_75t_SL [$master getName]]
}
puts "slvt_share: $slvt of $counted cells are SLVT before the swap"

# Swap LVT cells to their SLVT twins until a third are SLVT
# The spare gates and the revision tie cells are dont_touch, and the database refuses to swap them.
set target [expr {$counted / 3}]
set swapped 0
foreach inst [$block getInsts] {
  if {$slvt >= $target} {
    break
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || \
      ![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL twin]} {
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    continue
  }
  $inst swapMaster $twin_master
  incr slvt
  incr swapped
}
puts [format "slvt_share: swapped %d cells, %d of %d (%.1f%%) are SLVT" $swapped $slvt $counted [expr {100.0 * $slvt / $counted}]]

write_db $database
puts "slvt_share: wrote $database"
