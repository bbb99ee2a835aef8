Flow run main: routed repair with the sign-off fixes
====================================================

The build of runs/signoff_main.rst was taken again from its detailed route, with
the routed repair of commit 9278793: port buffers on the eight scan_out pins, the
shift hold pass with scan_en free, and the database saved before the second
extraction. ``make signoff`` of the same clone redid the routed repair and the
final stage from the content stamps, and wrote the views and ran the scripts. The
sign-off run of record was started from the working checkout on that build as
soon as the final stage had written it, so that the lock was compared as well.

Commands
--------

::

   make FLOW_RUN=main signoff SIGNOFF_RECORD=--record          (in the clone)
   signoff run signoff/bosham_ppu.toml -D run=second -j 8 --record --out build/signoff/second
                                                               (in the working checkout)

``build/flow/second`` is a link to the clone's ``build/flow/main``.

Stages
------

=================  ========  ==========================================================
Stage              Time (s)  Result
=================  ========  ==========================================================
routed repair      4,030     routed hold -14.2 ps FF (71 endpoints) before; 8 port
                             buffers, 639 functional and 389 shift hold buffers; every
                             wire routed again, 18,671 to 0 violations in 7 passes
final              254       setup +69.6 ps SS, hold +3.6 ps FF, 56,983 cells; 92,696
                             RECT statements in the DEF, no merged path in the stream
=================  ========  ==========================================================

The clock check gives 307.8 ps of insertion delay at SS and 69.5 ps of skew.

Sign-off
--------

``make signoff`` of the clone, at commit 9278793, gave ``SIGNOFF PASS``: 27 checks
passed, and lock, frozen, antenna, rebuilt, levels, faults and record had nothing
to judge. The clone had no lock folder beside it, so the lock was not compared
there. Every project script passed, and make printed 'every script passed and
sign-off passed'.

The same build was also judged from the working checkout, which compares the lock.
Its first run still had the five rows of the earlier misses in signoff/pending.
Every check that had missed passed, and each of the five failed only with 'nothing
fails under the pending row: remove the row'. The rows were removed, and the run
was started again on the same build (commit fd376fe for the pending list): ``SIGNOFF
PASS``, 28 checks passed with the lock compared, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge.

Figures of the run (the same in both), written to ``runs/signoff.csv`` with ``--record``::

   setup_slack_func_SS_ns=0.063196  hold_slack_func_FF_ns=0.00364
   hold_slack_shift_FF_ns=0.002947  hold_slack_shift_SS_ns=0.012593
   clock_latency_ns=0.261  clock_skew_ns=0.0571  clock_slew_ps=42.1
   cell_area_um2=8990.8  utilisation_pct=55.8  placed_cells=56983
   wire_length_um=349657  router_violations=0  drc_violations=0
   power_mw=66.09  ir_drop_pct=0.45
   lines_percent=99.8  branches_percent=99.5  mutants_percent=93.3 and 75.0

The DRC deck ran on 66 of the die's 330 windows, and 63,220 markers lie in the 15
rules that stock blocks break too.

Project scripts
---------------

All of them passed in ``make signoff`` of the clone.

===================================  ======  =============================================
Script                               Result  Figure
===================================  ======  =============================================
check_floorplan.tcl, placed          pass    utilization 52.58%, SLVT 2.93%, 8 x 1,343
check_floorplan.tcl, final           pass    no net above M7, SLVT 4.00%, utilization 55.41%
scan_shift.sh, final                 pass    160 bits through every chain
four_state.sh, RTL, synthesized      pass    0 unknown outputs in both release orders
and final netlists
clock_report.tcl, final              pass    307.8 ps, skew 69.5 ps
lane_slack.tcl, final                done    lane 0 at least 223.3 ps setup at SS
===================================  ======  =============================================

``runs/lane_slack_repair.txt`` and ``runs/clock_repair.txt`` hold the two tables.
The picture in ``runs/main_final.png`` is this final layout.
