Flow run main of release 1.1 at commit 63a73ad
=============================================

This run built the release 1.1 layout for the first time: the RTL with the revision
field (commit 05987c4) and the flow with spare cells and the placed revision group
(commit 63a73ad). It ran as ``make signoff`` in a clean clone of 63a73ad, with
``build/flow/main`` emptied first and twelve threads (``NUM_CORES``). The hand-off
views and the base-layer digest that it wrote are committed in a38a056.

The first attempt stopped in the routed repair. Its detailed route was killed by the
kernel for want of memory (``Out of memory: Killed process ... openroad.bin ...
anon-rss:28465540kB``), because a trial of the metal-only ECO stage ran beside it and
took another 20 GB for its layout check. ``make signoff`` was started again in the same
clone, and the content stamps rebuilt only the routed repair and what follows it. The
stages before it are those of the first attempt. An ECO run must not share the
machine with the flow's detailed route.

Stages
------

==================  ========  =============================================================
Stage               Time (s)  Result
==================  ========  =============================================================
synthesis           119       all sixteen revision tie cells kept
floorplan to clone  621       revision group fixed beside u_regs; 58 spare clusters added
                              after global placement; 0 registers cloned
clock tree          185       setup +74.8 ps SS, hold +6.8 ps FF, 2,874 hold buffers
global route        402       setup +64.4 ps SS, hold +10.0 ps FF in func and +9.9 ps in
                              shift, no overflow
detailed route      3,929     0 violations
routed repair       2,902     round 1: 8 port buffers, 455 hold buffers in func and 59 in
                              shift, 1,949 nets rerouted, 4,379/662/562/3/0 violations
                              (2,722 s); round 2 judged clean (99 s)
final               351       60,442 cells, SLVT 2,272 (3.8%), setup +88.5 ps SS, hold
                              +9.2 ps FF
==================  ========  =============================================================

Figures
-------

The figures are those of the flow's own reports and the project's scripts on the final
layout. Sign-off's are in the section below.

===========================================  ============  ============
Figure                                       Release 1.0   This run
===========================================  ============  ============
cells in the final layout                    59,002        60,442
spare cells (clusters)                       0             928 (58)
utilization of the core                      56.0%         56.5%
SLVT share                                   3.9%          3.8%
clock insertion delay at SS                  293.2 ps      297.7 ps
skew at SS                                   63.1 ps       74.5 ps
register mean at SS and FF                   249.0, 172.9  253.8, 175.5
flops in the chains                          10,744        10,802
worst lane stage setup at SS                 225.9 ps      221.3 ps
worst lane stage hold at FF                  10.1 ps       10.4 ps
model optimism against the flat layout       0.5 ps        0.5 ps
===========================================  ============  ============

``scripts/check_floorplan.tcl`` passed on the placed and the final layout with no
target missed: the revision group holds eight adjacent TIEHI and TIELO pairs, fixed,
11.4 um from the centre of ``u_regs``, and 58 spare clusters of 928 cells stand in
place. ``scripts/spare_report.tcl`` found every spare in place, unchanged and
protected, one spare flop on pclk, and at most 15.5 um from any register to its nearest
cluster (six registers of 10,744 lie beyond 15 um, in the channels beside the
coefficient macros). Its report is ``runs/spare_report_1_1.txt`` and its map
``runs/spare_map_1_1.png``. The scan shift simulation passed every chain (two of 1,351
flops and six of 1,350) and all 60 clock gates, and the four-state simulation found no
unknown output on the RTL, the synthesized or the final netlist.

The clock report is ``runs/clock_1_1.txt``, the lane slack table
``runs/lane_slack_1_1.txt``, the check of the timing models against the flat layout
``runs/compare_model_1_1.txt`` and the final layout ``runs/flow_1_1_final.png``.

Sign-off
--------

``signoff run signoff/bosham_ppu.toml -D run=main`` at the end of ``make signoff`` gave
**SIGNOFF PASS** with the lock compared, and every project script passed (6,024 s for
the restarted ``make signoff``, of which the routed repair took 2,902)::

   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  slack        36 of 36 items passed, 347 s
   PASS  rtl          6 of 6 items passed, 846 s
   PASS  gatesim      14 of 14 items passed, 904 s
   PASS  drc          3 of 3 items passed, 1241 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bosham_ppu: 31 passed; not applicable: frozen, antenna, levels
   make signoff: every script passed and sign-off passed

The ``rebuilt`` check compared the views that this run's ``make handoff`` wrote with
copies of the same files put into the clone's ``views/`` before sign-off started, and
those copies are the ones committed in a38a056. The record was compared with
``runs/signoff.csv`` of release 1.0 and was not renewed. The faults check ran only the
two faults that are not held for a release.

=====================================  ============  ============
Sign-off figure                        Release 1.0   This run
=====================================  ============  ============
setup at SS, func                      +88.5 ps      +88.5 ps
hold at FF, TT, SS, func               +9.6, +16.8,  +9.2, +17.2,
                                       +30.4 ps      +30.2 ps
hold at FF, shift                      +9.6 ps       +8.4 ps
worst clock pin slew                   48.2 ps       42.4 ps
cells at synthesis, placed             51,442,       51,499,
                                       59,002        60,442
power, workload at SS                  66.2 mW       66.4 mW
static IR drop                         0.45%         0.45%
router and DRC violations              0 and 0       0 and 0 (66 of 330 windows)
line and branch coverage               99.8, 99.5%   99.8, 99.5%
mutants, all and control               93.3, 75.0%   93.3, 75.0%
=====================================  ============  ============

Not run here: a clean clone at a release commit with an empty build, the faults held
for a release and the ``--release`` bars. These belong to the release run of 1.1.

Release trial
-------------

``signoff run signoff/bosham_ppu.toml --release -D run=main -j 6`` on the same build
and views, with the configuration of commit 377e60d, gave **SIGNOFF FAIL** (30 passed,
2,111 s). Every check passed except ``faults``, in which seven of the eight faults
were caught, the new ``revision_pair_split`` among them (``FAIL revision group: bit 0
split``)::

   ERROR faults       7 of 8 items passed, 236 s
           error slvt_share: the fault's build failed, which is no catch ...:
           [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_c17_buf_2
   SIGNOFF FAIL bosham_ppu (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The fault ``slvt_share`` swaps LVT cells to SLVT until a third are SLVT, and the
database refused to swap a ``dont_touch`` spare gate. The fault now skips
``dont_touch`` cells. Run by hand on a copy of the final database, it swapped 17,875
cells to reach 33.3% SLVT, and ``scripts/check_floorplan.tcl`` then failed with ``FAIL
SLVT share: 33.33% (20147 of 60442 cells), at most 28%``. The faults check itself has
not run again since.
