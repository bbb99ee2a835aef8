Checks on the second 1.2 layout
===============================

The final layout of the second 1.2 layout (runs/flow_1_2_second.rst) was checked in the
working checkout: ``signoff run signoff/bosham_ppu.toml -D run=main -j 8``, and beside it
the workload activity and the project's power report, the gate activity script's netlist
form, the scan shift simulation and the floorplan check on the final layout. ``make
handoff`` was not run on this layout, so the hand-off views in the build are the first
layout's. The four-state run, the worst paths, the timing models against the flat layout,
the spare report, the base-layer digest and the metal-fix rehearsal were not run on it.

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   FAIL  rebuilt      1 of 13 items passed, 2 s
   PASS  size         2 of 2 items passed, 32 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 60 s
   FAIL  crossings    6 of 7 items passed, 92 s
   PASS  grid         7 of 7 items passed, 125 s
   PASS  bench        11 of 11 items passed, 130 s
   PASS  placement    4 of 4 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  macros       7 of 7 items passed, 189 s
   PASS  lvs          7 of 7 items passed, 274 s
   PASS  electrical   13 of 13 items passed, 287 s
   PASS  parasitics   3 of 3 items passed, 289 s
   PASS  corners      11 of 11 items passed, 290 s
   PASS  slack        36 of 36 items passed, 291 s
   PASS  rtl          6 of 6 items passed, 319 s
   PASS  power        4 of 4 items passed, 469 s
   PASS  constrained  19 of 19 items passed, 640 s
   PASS  clocks       16 of 16 items passed, 640 s
   PASS  exceptions   3 of 3 items passed, 640 s
   PASS  sdc          21 of 21 items passed, 641 s
   PASS  equiv        6 of 6 items passed, 667 s
   PASS  ir           2 of 2 items passed, 884 s
   PASS  gatesim      14 of 14 items passed, 901 s
   PASS  routing      6 of 6 items passed, 931 s
   PASS  mutants      2 of 2 items passed, 968 s
   PASS  drc          3 of 3 items passed, 1043 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 110 s
   FAIL  record       16 of 20 items passed, 0 s
   SIGNOFF FAIL bosham_ppu (not signed off): 28 passed; failed: crossings, rebuilt, record; not applicable: frozen, antenna, levels

Setup reads +95.8 ps at SS in func (+88.5 ps in 1.1) and hold +8.8 ps (goal 6 ps).
Sign-off's power is **53.94 mW** at SS on the workload run, against 66.45 mW in 1.1 and
the goal of 58.0 mW, which passes with the other goals. DRC, LVS, IR, gatesim, equiv,
routing and mutants pass.

Three checks fail:

- crossings: ``fail synchroniser/u_apb_bridge.pending: u_regs.acknowledge to u_apb_bridge.u_ack_sync.stage1: stage 1 of 2 (u_apb_bridge.u_ack_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_3, u_apb_bridge.u_ack_sync.stage2``. The scan stitch of commit 72e93bb orders the pclk segment of
  the mixed chain by clock branch and left the synchronizer's first stage at the
  segment's end, where it feeds the lockup latch. The chain-end rule did not cover that
  end. The flow after this run keeps a first stage off the pclk segment's end as well;
  that has not yet run in a layout.
- rebuilt: the committed views are 1.1's and the build's hand-off views the first 1.2
  layout's, since ``make handoff`` was not run here. A release run writes both from one
  build.
- record: the figures recorded in runs/signoff.csv are 1.1's, and a release run renews
  them with ``--record``:

.. code-block:: text

   fail cell_area_um2: 8925.1, recorded as 9296.6 (within 186)
   fail power_mw: 53.939, recorded as 66.446 (within 1.33)
   fail synth_cells: 46937, recorded as 51499 (within 1.03e+03)
   fail wire_length_um: 3.6205e+05, recorded as 3.5339e+05 (within 7.07e+03)

Project scripts
---------------

=========================================  ======  ===========================================
Script                                     Result  Figures
=========================================  ======  ===========================================
clock report, final layout                 PASS    runs/clock_1_2_second.txt
gate activity, netlist form                PASS    every macro 0 edges over its accesses after
                                                   the first rise of rst_n; 12 edges in the
                                                   reset window (runs/gating_1_2_second_layout.txt)
project power report                       PASS    33.91 mW of cells, 53.91 mW with the 2.0 mW
                                                   macro allowance
scan shift                                 PASS    every chain and every clock gate
floorplan and pin plan, final              PASS    SLVT 5.76%, 8 chains of 1,357 to 1,358 flops
=========================================  ======  ===========================================
