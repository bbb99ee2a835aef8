# Bosham-PPU functional mode at SS
# Written by scripts/write_sdc.tcl (make handoff) from constraints/func.sdc and the final layout.

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Built clock tree
# The port delays count from each clock's arrival at the register nearest the registers' mean arrival,
# as the sign-off constraints take them, on this layout at SS. That arrival is added to an input's
# outside delay and taken from an output's, late for -max and early for -min:
#   clk at u_scheduler.lane1.s3_high_sum[9]$_DFF_P_/CLK: mean 257.7 ps, late 278.1 ps, early 237.3 ps
#   pclk at u_apb_bridge.read_data[1]$_SDFF_PN0_/CLK: mean 112.5 ps, late 121.6 ps, early 103.4 ps
set_propagated_clock [all_clocks]

# Crossings between clk and pclk
# The clocks are asynchronous, and every path between them ends on a synchronizer or on request data
# held stable by the handshake. Each direction is bounded by one core period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Test controls
# Functional mode holds the scan enable and the test mode low, so the scan inputs of the flops and
# clock gates are idle.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_load 10.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros
# The macro Liberty is a typical view only, so its delays are derated by 10 percent each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Resets
# Both resets are asynchronous at the pins and enter reset synchronizers. The wire to the first stage
# is bounded by one core period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports prst_n]
set_false_path -hold -from [get_ports {rst_n prst_n}]

# Row stream, west
set_input_delay -clock clk -max 703.1 [get_ports {row_valid row_data[*]}]
set_input_delay -clock clk -min 237.3 [get_ports {row_valid row_data[*]}]
set_output_delay -clock clk -max 146.9 [get_ports row_ready]
set_output_delay -clock clk -min -237.3 [get_ports row_ready]

# Result stream, east
set_input_delay -clock clk -max 748.1 [get_ports res_ready]
set_input_delay -clock clk -min 237.3 [get_ports res_ready]
set_output_delay -clock clk -max 191.9 [get_ports {res_valid res_data[*] res_last}]
set_output_delay -clock clk -min -237.3 [get_ports {res_valid res_data[*] res_last}]

# Scan ports, south
set_input_delay -clock clk -max 561.1 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay -clock clk -min 237.3 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay -clock clk -max 4.9 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min -237.3 [get_ports {scan_out[*]}]

# APB and interrupt, north
set_input_delay -clock pclk -max 2121.6 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay -clock pclk -min 103.4 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay -clock pclk -max 1878.4 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay -clock pclk -min -103.4 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
