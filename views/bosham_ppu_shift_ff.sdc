# Bosham-PPU scan shift at FF
# Written by scripts/write_sdc.tcl (make handoff) from constraints/shift.sdc and the final layout.

# Shift clocks
# The tester drives both clocks in phase at 100 MHz, so they are timed together and a chain may pass
# from one to the other through a lockup latch.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# Built clock tree
# The port delays count from each clock's arrival at the register nearest the registers' mean arrival,
# as the sign-off constraints take them, on this layout at FF. That arrival is added to an input's
# outside delay and taken from an output's, late for -max and early for -min:
#   clk at u_tree.sel_parent_base[6]$_DFFE_PP_/CLK: mean 183.1 ps, late 196.4 ps, early 169.8 ps
#   pclk at u_apb_bridge.read_data[1]$_SDFF_PN0_/CLK: mean 73.0 ps, late 78.8 ps, early 67.1 ps
set_propagated_clock [all_clocks]

# Test controls
# Shift holds the scan enable and the test mode high, so every flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros
# The macro Liberty is a typical view only, so its delays are derated by 10 percent each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Core-side ports
set_input_delay -clock clk -max 3196.4 [get_ports {rst_n row_valid row_data[*] res_ready scan_in[*] scan_en test_mode}]
set_input_delay -clock clk -min 169.8 [get_ports {rst_n row_valid row_data[*] res_ready scan_in[*] scan_en test_mode}]
set_output_delay -clock clk -max 2803.6 [get_ports {row_ready res_valid res_data[*] res_last scan_out[*]}]
set_output_delay -clock clk -min -169.8 [get_ports {row_ready res_valid res_data[*] res_last scan_out[*]}]

# APB-side ports
set_input_delay -clock pclk -max 3078.8 [get_ports {prst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay -clock pclk -min 67.1 [get_ports {prst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay -clock pclk -max 2921.2 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay -clock pclk -min -67.1 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
