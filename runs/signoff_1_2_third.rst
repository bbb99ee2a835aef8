Checks on the third 1.2 layout
==============================

The final layout of the third 1.2 layout (runs/flow_1_2_third.rst) was checked in the
working checkout with ``make -o build/flow/main/6_final_clock.ok signoff NUM_CORES=12``,
which passes the failed clock report by and runs the hand-off, the project scripts and
sign-off. The block's sign-off run began as the hand-off ended and compared the views
in ``views/`` before they were copied from that hand-off, so its rebuilt check read the
second layout's views. ``signoff run signoff/bosham_ppu.toml -D run=main --only
rebuilt`` on the same build, once they were copied, passed 13 of 13 items; they are
committed at 0d7b161.

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   FAIL  rebuilt      1 of 13 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 29 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 71 s
   PASS  crossings    7 of 7 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  bench        11 of 11 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  placement    4 of 4 items passed, 178 s
   PASS  parasitics   3 of 3 items passed, 188 s
   PASS  electrical   13 of 13 items passed, 189 s
   PASS  slack        36 of 36 items passed, 193 s
   PASS  corners      11 of 11 items passed, 194 s
   PASS  grid         7 of 7 items passed, 201 s
   PASS  lvs          7 of 7 items passed, 240 s
   PASS  exceptions   3 of 3 items passed, 548 s
   PASS  constrained  19 of 19 items passed, 548 s
   PASS  clocks       16 of 16 items passed, 549 s
   PASS  sdc          21 of 21 items passed, 549 s
   PASS  rtl          6 of 6 items passed, 579 s
   PASS  power        4 of 4 items passed, 653 s
   PASS  macros       7 of 7 items passed, 750 s
   PASS  gatesim      14 of 14 items passed, 1008 s
   PASS  routing      6 of 6 items passed, 1018 s
   PASS  ir           2 of 2 items passed, 1058 s
   PASS  mutants      2 of 2 items passed, 1116 s
   PASS  drc          3 of 3 items passed, 1125 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 134 s
   OPEN  record       16 of 20 items passed, 0 s
   SIGNOFF FAIL bosham_ppu (not signed off): 29 passed; failed: rebuilt; open: record; not applicable: frozen, antenna, levels

Setup reads +99.2 ps at SS in func (+88.5 ps in 1.1) and hold +8.9 ps at FF in shift
(goal 6 ps). Power is **53.94 mW** at SS on the workload run (66.45 mW in 1.1, goal
58.0 mW), of which 30.14 mW in the macros and 7.57 mW in the clock network. Crossings
passes: the mixed chain's pclk segment now ends on a spare flop ahead of the lockup latch.
The register mean that sign-off reads, 258.9 ps at SS and 176.4 ps at FF, is the clock
report's. Record stays open, since only a release run renews ``runs/signoff.csv``:
cell area 8,923.7 um2, synthesis 46,937 cells, wire length 361,927 um and power
53.94 mW against the recorded 1.1 figures.

Project scripts
---------------

=========================================  ======  ===========================================
Script                                     Result  Figures
=========================================  ======  ===========================================
reset structure                            PASS    one synchronizer stage a reset pin
clock report, final layout                 FAIL    register mean +5.1 ps at SS (window 5 ps);
                                                   runs/clock_1_2_third.txt
floorplan and pin plan, placed and final   PASS    SLVT 5.75% (3,139 of 54,572), 8 chains of
                                                   1,357 to 1,358 flops
scan shift                                 PASS    every chain and every clock gate
four-state                                 PASS    no output unknown after reset
worst paths                                PASS    run alone (below)
timing models against the flat layout      PASS    16 port groups within 5.0 ps
spare report                               PASS
project power report                       PASS    33.92 mW of cells, 53.92 mW with the 2.0 mW
                                                   macro allowance (runs/power_1_2_third.txt)
gate activity, netlist form                PASS    no macro pin sees more edges than accesses
                                                   after the first rise of rst_n; 12 edges in
                                                   the reset window
                                                   (runs/gating_1_2_third_layout.txt)
=========================================  ======  ===========================================

``make worst-paths`` inside ``make signoff`` depends on the final layout's clock
report, which a second make runs again and fails, so the script was run alone on the
same build (``openroad ... scripts/worst_paths.tcl``) and passed.

Metal-fix rehearsal
-------------------

The rehearsal inside ``make signoff`` stopped at its base check, because the digest had
been written from the second layout's final database: a script that waited for the
final stage matched the echoed command line of the stage and read the database before
the stage rewrote it. The digest was written again from this layout (committed at
0d7b161) and ``make eco ECO=rehearsal`` was run alone on the same build. Its base check
passed, and the functional patch and the edit were made (synthesis 106 s, patch 88 s,
edit 40 s), but the route of the 18 changed nets left six corner-spacing misses on M2
and M3 in its first round:

.. code-block:: text

   Round 1: Corner Spacing on M2 at 115.0790 77.6520 between _00016_ and net2269
   Round 1: Corner Spacing on M3 at 115.1460 77.6980 between clknet_4_12_0_u_regs.register_clock and net2269
   Round 1: 6 rule misses on changed nets (202 others in the box, on held nets alone)

Its second round still held six violations after 40 minutes, when the session's time
ended, so the rehearsal on this layout and its sign-off (``signoff run
signoff/bosham_ppu_eco.toml``) have no result. The sign-off of the rehearsal that
``make signoff`` started ran on the unfinished rehearsal build and is not counted.
