# Reset pin structure
# Each reset pin must feed exactly one register input, the first stage of its synchronizer, and
# nothing else, so that no flop or clock-gate enable sees an asynchronous reset edge.
read_verilog -sv rtl/bosham_ppu.v rtl/ppu_apb_bridge.v rtl/ppu_challenges.v rtl/ppu_clock_gate.v rtl/ppu_coef_store.v rtl/ppu_gate_eval.v rtl/ppu_macro_clock_gate.v rtl/ppu_mac_lane.v rtl/ppu_regs.v rtl/ppu_res_egress.v rtl/ppu_reset_sync.v rtl/ppu_revision.v rtl/ppu_row_buffer.v rtl/ppu_row_ingress.v rtl/ppu_scheduler.v rtl/ppu_sram_256x64.v rtl/ppu_sync.v rtl/ppu_tree.v
hierarchy -top bosham_ppu
proc
flatten
opt_clean
select -assert-count 1 w:rst_n %co1 w:* %d
select -assert-count 1 w:rst_n %co1 w:* %d t:$dff %i
select -assert-count 1 w:prst_n %co1 w:* %d
select -assert-count 1 w:prst_n %co1 w:* %d t:$dff %i
select -assert-none t:$adff t:$adffe t:$dffsr t:$dffsre t:$aldff t:$aldffe
