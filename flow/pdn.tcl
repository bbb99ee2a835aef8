# Bosham-PPU power grid

source [file join [file dirname [info script]] common.tcl]

read_stage 2_2_scan

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M9 straps are the block's supply pins. M7 straps join M6 to the M8/M9 mesh and leave most M7 tracks to signals.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set strap [set [string tolower $layer]_strap]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Connect the layers
# Above M6 the default via arrays break the cut spacing of the kit's rules, so those cuts are spread out.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $v6_cut_pitch $v6_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $v7_cut_pitch $v7_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $v8_cut_pitch $v8_cut_pitch]

# Macro grid
# The core's M5 straps cross each macro, and these vias drop them onto the macro's M4 supply bars.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check the grid
# Standard cells are not placed yet, so only the straps, rails and macros are traced here.
check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net -error_file [file join $report_dir grid_$net.rpt]} message]} {
    fail "power grid $net: $message"
  }
}
puts "Power grid VDD and VSS pass check_power_grid"

save_stage 2_3_pdn
