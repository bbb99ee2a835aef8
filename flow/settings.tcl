# Bosham-PPU flow settings

# Libraries
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set macro_master fakeram_256x64
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* DHLx* DLLx*}

# Floorplan
# Utilization counts standard cells, with scan flops in place of plain ones, and macros over the core.
set core_utilization 0.53
set core_aspect 1.5
set core_margin 2.16

# Fixed outline
# The core was sized from the frozen RTL's netlist at 53% (53.02%) and 1.5:1, and is held from then on, so
# a later netlist must fit it.
set core_size {208.224 138.780}
set macro_halo 1.0
set macro_channel 10.0
set tap_distance 25

# Macro names
# Row bank b (0 for A, 1 for B) and column pair j come from the row buffer's generate blocks, and the
# coefficient macro index is the level parity.
set row_macro_pattern {g_bank\\?\[(\d)\\?\]\.g_macro\\?\[(\d)\\?\]}
set coef_macro_pattern {gen_macro\\?\[(\d)\\?\]\.u_sram}

# Revision group
# The group stands 30 um below the north core edge, where the register file lands between the APB band and
# the north macros, and may move up to 10 um from there to find free sites.
set revision_pattern u_revision*
set revision_pairs 8
set revision_depth 30.0
set revision_reach 10.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set south_pin_window 40.0
set north_pin_window 60.0
set pin_width 0.024
set pin_depth 0.084
set clk_pin_depth 0.192
# Pin pitches are whole tracks: four M4 tracks for the streams, eight M5 tracks at the north and thirty at
# the south. Every pin group on an edge stands one extra pitch from the next.
set stream_pin_pitch 0.192
set north_pin_pitch 0.384
set south_pin_pitch 1.44

# Power grid
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 1.08}
set m6_strap {width 0.288 spacing 0.096 pitch 4.32 offset 2.16}
set m7_strap {width 0.544 spacing 0.4 pitch 10.8 offset 5.4}
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 5.4}
set m9_strap {width 1.6 spacing 1.6 pitch 10.8 offset 5.4}
set v6_cut_pitch 0.078
set v7_cut_pitch 0.078
set v8_cut_pitch 0.114

# Scan
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set lockup_master DLLx1_ASAP7_75t_L
set test_mode_port test_mode
set scan_out_gate_master AND2x2_ASAP7_75t_L
set port_buffer_master BUFx2_ASAP7_75t_L
# First stages of ppu_sync and ppu_reset_sync, which no chain may end on
set sync_first_stage_pattern {\.stage1(\$|\\?\[)|\.stage\\?\[0\\?\]}

# Spare cells
# Two of each gate a cluster, one scan flop and one tie cell, on a grid of about 20 um.
set spare_gates {nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L inv INVx2_ASAP7_75t_L buf BUFx4_ASAP7_75t_L}
set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_pitch 20.0

# Placement
set place_density 0.62
set cell_padding 1

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set max_routing_layer M7
set supply_pin_layer M9

# Register cloning
# Registers that feed every lane: the row read register, the gate evaluator's phase, the diagnostic issue
# controls and the challenge pair registers. Each is split by the position of its loads when its output
# misses timing.
set clone_pattern {\.(row_register|phase|test_issue|test_select|pair_beta|pair_delta|second_beta)\\?\[}
set clone_min_fanout 16
set clone_max_copies 4
