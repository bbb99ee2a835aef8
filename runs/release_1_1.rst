Release 1.1: make signoff and signoff run --release at commit fc62b34
=====================================================================

Commit fc62b34 is release 1.1 and carries the tag ``v1.1``. In a clean clone of it,
placed beside the locked limits, with ``build`` a link to an empty folder and twelve
threads (``NUM_CORES``), two commands ran one after the other on the same build:

1. ``make signoff SIGNOFF_RECORD=--record``: from 13:12:51 to 16:37:07, 3 h 24 min.
   Every project script passed; sign-off of the block gave **SIGNOFF PASS** with the
   lock compared; the base-layer digest of the rebuilt layout equalled the committed
   ``views/base_layers.digest``; ``make eco ECO=rehearsal`` made the rehearsal's fix in
   metal alone; and sign-off of the fix (``signoff/bosham_ppu_eco.toml``) gave
   **SIGNOFF PASS** with the frozen check passing. Both sign-offs wrote their figures
   to ``runs/signoff.csv``.
2. ``signoff run signoff/bosham_ppu.toml --release -D run=main -j 8 --out
   build/signoff/release``: 17 min (16:40:11 to 16:57:14).
   **SIGNOFF PASS**, 31 checks, with rebuilt 13 of 13, faults 8 of 8 and record 20 of
   20.

Stages
------

==================  ========  =============================================================
Stage               Time (s)  Result
==================  ========  =============================================================
synthesis           121       51,499 cells, all sixteen revision tie cells kept
floorplan to clone  605       revision group fixed beside u_regs; 58 spare clusters added
                              after global placement; 0 registers cloned
clock tree          192       setup +74.8 ps SS, hold +6.8 ps FF
global route        436       no overflow
detailed route      4,024     0 violations
routed repair       2,414     round 1: 8 port buffers, 455 hold buffers in func and 59 in
                              shift, 1,949 nets rerouted, 4,379/662/562/3/0 violations
                              (2,267 s); round 2 judged clean (80 s)
final               262       60,442 cells, SLVT 2,272 (3.8%), setup +88.5 ps SS, hold
                              +9.2 ps FF
views and scripts   1,017     views, clock and lane reports, the project's scripts
sign-off, block     870       SIGNOFF PASS, 30 checks
metal fix           1,319     base digest equal (8 s), patched synthesis (76 s), patch
                              (64 s), route of the changed nets in 3 rounds (996 s),
                              wire comparison, extraction, timing and GDS
sign-off, fix       941       SIGNOFF PASS, 30 checks, frozen 18 of 18
==================  ========  =============================================================

The stages from the clock tree to the final stage and the metal fix print their own
times; synthesis, floorplan to clone, views and scripts and the two sign-offs are
timed from the modification times of their logs and reports.

Same layout as the 1.1 flow run
-------------------------------

The 1.1 flow run (runs/flow_1_1.rst) was made at commit 63a73ad and wrote the
committed views and base-layer digest. The commits between it and fc62b34 add the
metal-fix stage and its sign-off, change the ``slvt_share`` fault, documents and
records. The only change to a file that the stages before the metal fix read is in
``flow/config.mk``, where the RTL folder became a setting whose default is the same
folder. At the same thread
count the release build came out the same. These files of its build were compared
with ``cmp`` against the 1.1 flow run's build and are equal byte for byte:

- the final DEF and netlist (``6_final.def``, ``6_final.v``), the LEF abstract, the
  eight Liberty models, the four standalone SDCs and the lane slack table;
- the reports of the clock tree, global route, detailed route and final stage, the
  clock reports after the tree and at the end, the register clones, the lane slack
  and worst path reports, the layout picture and the spare map;
- the rehearsal's patched DEF and netlist, its list of changed nets and its list of
  touched layers.

The synthesized netlist differs only in its source-path attributes, the SPEF in its
date line, the routed repair's reports in their round times, and the model check's
and spare report's first lines in the build path. The final database and the GDS
were not compared byte for byte (the GDS has the same size and holds a time stamp);
the base-layer digest check compared the final database by content. The layout
picture of this run is therefore ``runs/flow_1_1_final.png``, its spare map
``runs/spare_map_1_1.png``, and ``runs/spare_report_1_1.txt``, ``runs/clock_1_1.txt``,
``runs/lane_slack_1_1.txt`` and ``runs/compare_model_1_1.txt`` hold this run's reports
as well.

Project scripts
---------------

======================================  ======  =============================================
Script                                  Result  Figure
======================================  ======  =============================================
check_resets.ys                         pass    reset structure
check_floorplan.tcl, placed and final   pass    397 pins on the plan, SLVT 3.76%, 8 chains
                                                of 1,350 to 1,351, no signal above M7,
                                                eight revision pairs, 58 clusters
scan_shift.sh, final                    pass    every chain and every one of 60 clock gates
four_state.sh                           pass    0 unknown outputs after reset
worst_paths.tcl                         pass    ten worst endpoints per mode
compare_model.tcl                       pass    16 port groups, optimism at most 0.5 ps
spare_report.tcl                        pass    928 spares in place and protected, one
                                                flop on pclk, farthest register 15.5 um
base_digest.tcl                         pass    rebuilt layout equals the committed digest
======================================  ======  =============================================

Sign-off in make signoff
------------------------

Block, ``signoff/bosham_ppu.toml``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  slack        36 of 36 items passed, 178 s
   PASS  clocks       16 of 16 items passed, 582 s
   PASS  drc          3 of 3 items passed, 796 s
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 854 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 14 s
           note: 6 faults are planted only at a release
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bosham_ppu: 30 passed; not applicable: frozen, antenna, levels, record

Every other check (size, structure, design, crossings, bench, placement, coverage,
equiv, parasitics, electrical, corners, grid, lvs, power, macros, rtl, constrained,
exceptions, sdc, gatesim, ir, routing) passed as well.

Metal fix, ``signoff/bosham_ppu_eco.toml -D eco=rehearsal -D base=main``::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       18 of 18 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  rtl          6 of 6 items passed, 411 s
   PASS  gatesim      14 of 14 items passed, 574 s
   PASS  faults       1 of 1 items passed, 28 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bosham_ppu_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check gave ``nets_rerouted`` 20, ``cells_added`` 0, ``cells_removed`` 1,
``cells_resized`` 0 and ``cells_moved`` 0, the figures of the rehearsal
(runs/eco_rehearsal.rst). The fault of this configuration, ``base_digest_mismatch``,
was caught.

``--record`` rewrote the block's rows of ``runs/signoff.csv`` with the 1.1 figures
(they held release 1.0's), and the fix's rows with the same figures as before.

Sign-off with --release
-----------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  slack        36 of 36 items passed, 203 s
   PASS  drc          3 of 3 items passed, 828 s
   PASS  mutants      2 of 2 items passed, 882 s
   PASS  faults       8 of 8 items passed, 137 s
           note: the project is over 3 GB, so its copies lack 208 built files of over
           1 MB; a fault's needs = [paths] adds some
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bosham_ppu: 31 passed; not applicable: frozen, antenna, levels

Every other check passed as well. All eight faults were planted and caught, each with
the message that the check printed:

======================  ===============================================================
Fault                   Caught by
======================  ===============================================================
reset_pin_to_port       exit 2, ``instead of the asserted 1: w:rst_n``
result_data_reset       exit 1, ``four_state: res_data unknown in``
revision_pair_split     exit 1, ``FAIL revision group: bit 0 split``
signal_m8               exit 1, ``FAIL signal routing layers``
slvt_share              exit 1, ``FAIL SLVT share``
clock_lvt               exit 1, ``FAIL: core clock insertion delay``
lockup_phase            exit 2, ``scan_shift: FAIL (trace clean, simulation failed)``
icg_test_enable         exit 2, ``scan_shift: clock gate u_res_egress.u_output_gate.u_icg
                        on clk, FAIL``
======================  ===============================================================

``slvt_share`` was changed after the trial on the 1.1 flow run's build (runs/flow_1_1.rst,
section Release trial) to skip ``dont_touch`` cells, and it is caught here for the first
time by sign-off's own faults check. The record check compared the 18 figures with
``runs/signoff.csv`` as the first command had rewritten it.

Power report
------------

``make power-report`` ran on the same build after the release run. It is not part of
``make signoff``. With the script of fc62b34 it stopped after the workload simulation
(``can't read "power(u_revision)": no such element in array``): the report had no row
for the new unit ``u_revision``. Commit f095263 gives it rows for ``u_revision`` and the
spare clusters and makes it fail by name on a unit without a row; with ``u_revision``
left out of its list it then failed with ``FAIL: u_revision.g_bit\[0\].u_high is named
for unit u_revision, which has no row``. Run again on the same build and activity, the
fixed script wrote ``runs/power_1_1.txt``: 66.4 mW at SS with the macro allowance,
39.4 mW in the ten macros, 7.0 mW in the clock network and 0.09 mW in the spare
clusters.

Figures
-------

==========================  ========================================================
Figure                      Release run
==========================  ========================================================
setup at SS, func           +88.5 ps
hold at FF, func / shift    +9.2 / +8.4 ps (goal 6 ps)
hold at TT / SS, func       +17.2 / +30.2 ps
clock insertion, SS         297.7 ps (limit 350 ps), skew 74.5 ps (clock report)
register mean, SS / FF      253.8 / 175.5 ps
worst clock slew            42.4 ps
power (workload, SS)        66.4 mW
static IR drop              0.45%
cells at synthesis, placed  51,499 / 60,442, of which 928 spares in 58 clusters
SLVT share                  3.8% (2,272 cells)
cell area                   9,296.6 um2
wire length                 353,390 um, M2 to M7
router / DRC violations     0 in the router's last pass / 0 (66 of 330 windows)
scan                        8 chains of 1,350 to 1,351 flops, 10,802 with the spares
coverage                    99.8% lines, 99.5% branches
mutants                     93.3% all, 75.0% control
model against flat layout   at most 0.5 ps more optimistic, 16 port groups
metal fix (rehearsal)       setup +44.6 ps SS, hold +9.2 / +8.4 ps FF, 20 nets
                            rerouted, M1 to M5 and V1 to V4 touched, 1,319 s
==========================  ========================================================

Not checked here: sign-off's DRC deck checked 66 of the die's 330 windows in each
sign-off (twelve more draws on the same layout are in runs/router_check_1_1.rst); the
GDS and final database were not compared byte for byte with the 1.1 flow run's.
