# Deliberate test bug: one revision tie pair split

# Refuse a database outside this checkout
# A build folder reached through a link is the real one, and the fault may only be planted in sign-off's copy.
set database [file join $::env(FLOW_RUN_DIR) 6_final.odb]
if {![string match [pwd]/* [file normalize $database]]} {
  puts "revision_pair_split: FAIL $database lies outside [pwd], refusing to damage it"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Find the TIELO of the lowest revision bit
set victim ""
foreach inst [$block getInsts] {
  if {[string match u_revision* [$inst getName]] && [string match TIELO* [[$inst getMaster] getName]]} {
    if {$victim eq "" || [$inst getName] < [$victim getName]} {
      set victim $inst
    }
  }
}
if {$victim eq ""} {
  puts "revision_pair_split: FAIL found no revision TIELO cell"
  exit 1
}

# Move it ten rows down, away from its TIEHI
lassign [$victim getLocation] x y
set rows_down [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
$victim setPlacementStatus PLACED
$victim setLocation $x [expr {$y - $rows_down}]
$victim setPlacementStatus FIRM
puts [format "revision_pair_split: moved %s from %.3f to %.3f um" [$victim getName] \
  [expr {double($y) / [$block getDefUnits]}] [expr {double($y - $rows_down) / [$block getDefUnits]}]]

write_db $database
puts "revision_pair_split: wrote $database"
