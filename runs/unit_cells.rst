Cell estimate per unit
======================

This estimate gives each unit's share of the block. It was made on the RTL of
commit 0d84a29 with Yosys alone, keeping the hierarchy: ``synth -top
bosham_ppu``, ``dfflibmap`` onto the ASAP7 LVT SS sequential library and ``abc
-D 943`` onto the LVT SS combinational libraries, then ``stat``. Flops map to
the plain cells, not their scan twins, and no buffer or repair cell is added,
so the total (48,152) lies below the flow's flat synthesis of the same RTL
(51,452 cells, run main). Each figure counts the module's own cells, once per
instance.

===================  =========  ======================
Unit                 Instances  Cells (all instances)
===================  =========  ======================
ppu_mac_lane         4          22,520
ppu_tree             1          6,575
ppu_coef_store       1          4,138
ppu_sram_256x64      10         3,350
ppu_challenges       1          3,350
ppu_row_ingress      1          2,851
ppu_row_buffer       1          1,404
ppu_scheduler        1          1,204
ppu_gate_eval        1          884
ppu_regs             1          811
ppu_res_egress       1          725
ppu_apb_bridge       1          262
clock gates, syncs   -          about 80
total                           48,152
===================  =========  ======================

Against the plan's table, the lanes (5,630 each, plan about 7,000) are below
it, and the tree with the coefficient store (10,713, plan 5,000 for tree and
scheduler) and the row path (ingress, buffer and the ten macro wrappers' input
and capture registers, 7,605 against 3,000) are above it. The wrappers' 139
flops each come from the rule that every macro input is driven from a register
and every output is captured at the pin edge.
