# Deliberate test bug: weak trunk driver

# Refuse a database outside this checkout
# A build folder reached through a link is the real one, and the fault may only be planted in sign-off's copy.
set database [file join $::env(FLOW_RUN_DIR) 6_final.odb]
if {![string match [pwd]/* [file normalize $database]]} {
  puts "clock_mean_shift: FAIL $database lies outside [pwd], refusing to damage it"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

# Swap the trunk driver for a small LVT buffer
# Every clock pin then comes later by the same stage, 18.5 ps at SS and 6.4 ps at FF on the final layout of
# 1.1, so the register mean leaves its 5 ps window at both corners while the insertion delay stays inside
# 350 ps and sign-off's own port budgets, counted from the new mean, do not move. The buffer shares its pins
# with the driver, so the routed wires and the SPEF still fit.
set trunk [$block findInst clk_trunk_driver]
if {$trunk eq "NULL"} {
  puts "clock_mean_shift: FAIL found no clk_trunk_driver"
  exit 1
}
set before [[$trunk getMaster] getName]
$trunk swapMaster [$db findMaster BUFx4_ASAP7_75t_L]
puts "clock_mean_shift: swapped clk_trunk_driver from $before to BUFx4_ASAP7_75t_L"

write_db $database
puts "clock_mean_shift: wrote $database"
