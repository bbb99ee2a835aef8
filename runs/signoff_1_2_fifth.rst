Checks on the fifth 1.2 layout
==============================

The fifth 1.2 layout (runs/flow_1_2_fifth.rst, flow run 1_2e) was checked in the
working checkout at commit 3a8191c, which holds its views and base-layer digest, with
``make signoff NUM_CORES=12``. Its clock report had passed, so the hand-off, the
project scripts, sign-off of the block and the metal-fix rehearsal all ran as in a
release run, with the difference that the build was not empty and ``--record`` was not
given. The run took 59 minutes, hand-off included. No release run has been
made.

Sign-off of the block
---------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 41 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 68 s
   PASS  crossings    7 of 7 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  bench        11 of 11 items passed, 163 s
   PASS  placement    4 of 4 items passed, 180 s
   PASS  grid         7 of 7 items passed, 204 s
   PASS  macros       7 of 7 items passed, 221 s
   PASS  parasitics   3 of 3 items passed, 228 s
   PASS  electrical   13 of 13 items passed, 230 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  corners      11 of 11 items passed, 235 s
   PASS  rtl          6 of 6 items passed, 289 s
   PASS  lvs          7 of 7 items passed, 294 s
   PASS  exceptions   3 of 3 items passed, 724 s
   PASS  constrained  19 of 19 items passed, 724 s
   PASS  clocks       16 of 16 items passed, 724 s
   PASS  sdc          21 of 21 items passed, 725 s
   PASS  power        4 of 4 items passed, 749 s
   PASS  gatesim      14 of 14 items passed, 904 s
   PASS  routing      6 of 6 items passed, 1039 s
   PASS  mutants      2 of 2 items passed, 1126 s
   PASS  ir           2 of 2 items passed, 1131 s
   PASS  drc          3 of 3 items passed, 1137 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 127 s
   OPEN  record       16 of 20 items passed, 0 s
           fail cell_area_um2: 8924.2, recorded as 9296.6 (within 186)
           fail power_mw: 53.951, recorded as 66.446 (within 1.33)
           fail synth_cells: 46937, recorded as 51499 (within 1.03e+03)
           fail wire_length_um: 3.6193e+05, recorded as 3.5339e+05 (within 7.07e+03)
   SIGNOFF OPEN bosham_ppu (not signed off): 30 passed; open: record; not applicable: frozen, antenna, levels

Setup reads +99.2 ps at SS in func (+88.5 ps in 1.1), from
``u_tree.gen_level[2].ready`` to ``u_tree.sel_parent_base[1]``, and hold +9.3 ps at FF
(goal 6 ps). Power is **53.95 mW** at SS on the workload run (66.45 mW in 1.1, goal 58.0
mW), of which 30.14 mW in the macros and 7.58 mW in the clock network. Static IR drop
reads 0.30% on VDD and 0.26% on VSS. Coverage reads 99.77% of lines and 99.42% of
branches (1.1: 99.77% and 99.47%); mutants 28 of 30 and 15 of 20, with the survivors of
runs/mutants_1_2.rst. The record stays open: only a release run renews
``runs/signoff.csv``, and the figures above differ from the 1.1 record by design.

Metal-fix rehearsal
-------------------

The rehearsal (``make eco ECO=rehearsal`` inside ``make signoff``) started from the
committed digest of this layout, patched the gated RTL, and routed its 19 changed nets
in six rounds (1,722 s at four threads):

=====  ======  ==========================================
Round  Misses  Routed again in the next round
=====  ======  ==========================================
1      6       10 nets, 5 held until then; 1 place blocked
2      4       6 nets, 3 held until then; 1 place blocked
3      3       6 nets, 3 held until then
4      2       3 nets, 2 held until then
5      1       2 nets, 1 held until then
6      0       -
=====  ======  ==========================================

The change then counted 32 rerouted nets on M1 to M5 and V1 to V4, and every other net
had exactly its base wires. Its layout reads setup +78.9 ps at SS and hold +9.3 ps at FF
in func, +8.6 ps in shift (the flow's final report). The whole rehearsal took 2,135 s.

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 240 s
   PASS  bench        11 of 11 items passed, 150 s
   (every other check passed but record; N/A: antenna, rebuilt, levels)
   FAIL  record       15 of 20 items passed, 0 s
           fail cell_area_um2: 8924.2, recorded as 9296.6 (within 186)
           fail power_mw: 53.839, recorded as 66.306 (within 1.33)
           fail setup_slack_ns: 0.078823, recorded as 0.044641 (within 0.0189)
           fail synth_cells: 47091, recorded as 51440 (within 1.03e+03)
           fail wire_length_um: 3.6217e+05, recorded as 3.537e+05 (within 7.07e+03)
   SIGNOFF FAIL bosham_ppu_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The rehearsal's record is the 1.1 rehearsal's, renewed only by a release run like the
block's; it had no pending row, so the verdict was FAIL. The row
``bosham_ppu_eco:record`` now stands in ``signoff/pending`` beside the block's.

Project scripts
---------------

=========================================  ======  ===========================================
Script                                     Result  Figures
=========================================  ======  ===========================================
reset structure                            PASS    one synchronizer stage a reset pin
clock report, final layout                 PASS    runs/clock_1_2_fifth.txt
floorplan and pin plan, placed and final   PASS    SLVT 5.75% (3,140 of 54,572), 8 chains of
                                                   1,357 to 1,358 flops, 10,863 of 10,863
                                                   scan flops on a chain
scan shift                                 PASS    every chain, 155 clock gates
four-state                                 PASS    no output unknown after reset
worst paths                                PASS    build/flow/main/reports, setup +99.2 ps,
                                                   hold +9.3 ps
timing models against the flat layout      PASS    16 port groups within 5.0 ps
spare report                               PASS    58 clusters of 928 cells
project power report                       PASS    33.92 mW of cells, 53.92 mW with the 2.0 mW
                                                   macro allowance (runs/power_1_2_fifth.txt)
gate activity, netlist form                PASS    no macro pin sees more edges than accesses
                                                   after the first rise of rst_n; 12 edges in
                                                   the reset window
                                                   (runs/gating_1_2_fifth_layout.txt)
=========================================  ======  ===========================================

``make signoff`` ended with ``failed: signoff(eco)``, the rehearsal's record.
