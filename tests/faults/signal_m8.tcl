# Deliberate test bug: signal wire on M8

# Refuse a database outside this checkout
# A build folder reached through a link is the real one, and the fault may only be planted in sign-off's copy.
set database [file join $::env(FLOW_RUN_DIR) 6_final.odb]
if {![string match [pwd]/* [file normalize $database]]} {
  puts "signal_m8: FAIL $database lies outside [pwd], refusing to damage it"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via [$tech findVia VIA78]

# Find the first signal net with a point on M7
set decoder [odb::dbWireDecoder]
set target ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] && [$decoder getLayer] eq $m7} {
      lassign [$decoder getPoint] x y
      set target $net
      break
    }
  }
  if {$target ne ""} {
    break
  }
}
if {$target eq ""} {
  puts "signal_m8: FAIL found no signal net on M7"
  exit 1
}

# Add a via up from that point and a 2 um stub on M8
set encoder [odb::dbWireEncoder]
$encoder append [$target getWire]
$encoder newPath $m7 ROUTED
$encoder addPoint $x $y
$encoder addTechVia $via
$encoder addPoint [expr {$x + 2 * [$block getDefUnits]}] $y
$encoder end
puts "signal_m8: added an M8 stub to [$target getName] at ($x, $y)"

write_db $database
puts "signal_m8: wrote $database"
