# Deliberate test bug: output clock gate without its test enable

# Refuse a database outside this checkout
# A build folder reached through a link is the real one, and the fault may only be planted in sign-off's copy.
set database [file join $::env(FLOW_RUN_DIR) 6_final.odb]
if {![string match [pwd]/* [file normalize $database]]} {
  puts "icg_test_enable: FAIL $database lies outside [pwd], refusing to damage it"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Find the driver of a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Walk back from res_valid to its register
# Buffers and inverters are passed, and the first flop ends the walk.
set port [$block findBTerm res_valid]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "icg_test_enable: FAIL no res_valid port"
  exit 1
}
set net [$port getNet]
set register "NULL"
for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
  set source [driver $net]
  if {$source eq "NULL"} {
    break
  }
  set inst [$source getInst]
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
  set net [[$inst findITerm A] getNet]
}
if {$register eq "NULL"} {
  puts "icg_test_enable: FAIL no register behind res_valid"
  exit 1
}

# Walk back from its clock pin to the clock gate
set net [[$register findITerm CLK] getNet]
set gate "NULL"
for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
  set source [driver $net]
  if {$source eq "NULL"} {
    break
  }
  set inst [$source getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
  set net [[$inst findITerm A] getNet]
}
if {$gate eq "NULL"} {
  puts "icg_test_enable: FAIL no clock gate clocks [$register getName]"
  exit 1
}

# Tie the test enable to the functional enable
# The gate then stops the clock during shift whenever its functional enable is low. Nothing else changes.
set test_enable [$gate findITerm SE]
set enable_net [[$gate findITerm ENA] getNet]
set old_net [$test_enable getNet]
if {$enable_net eq "NULL" || $old_net eq "NULL"} {
  puts "icg_test_enable: FAIL [$gate getName] has an open ENA or SE pin"
  exit 1
}
$test_enable disconnect
$test_enable connect $enable_net
puts "icg_test_enable: [$gate getName] clocks [$register getName], SE moved from [$old_net getName] to [$enable_net getName]"

write_db $database
puts "icg_test_enable: wrote $database"
