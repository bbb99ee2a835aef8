Release 1.0: make signoff and signoff run --release at commit 28df1ce
=====================================================================

Commit 28df1ce is release 1.0 and carries the tag ``v1.0``. In a clean clone of it,
placed beside the locked limits, with ``build`` a link to an empty folder and twelve
threads (``NUM_CORES``), two commands ran one after the other on the same build:

1. ``make signoff SIGNOFF_RECORD=--record``: from 22:06 to 02:05, 3 h 58 min. Every
   project script passed and sign-off gave **SIGNOFF PASS** with the lock compared,
   writing its figures to ``runs/signoff.csv``.
2. ``signoff run signoff/bosham_ppu.toml --release -D run=main -j 8 --out
   build/signoff/release``: 27 min. **SIGNOFF PASS**, 31 checks, with the record
   compared against ``runs/signoff.csv`` as the first command wrote it.

A third command, the same ``--release`` run with ``--record`` added, was refused by
sign-off before any check (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``, exit 2): a release compares the record and
never writes it. The record of the release therefore comes from the first command.

``make power-report`` ran on the same build beside the second command.

Stages
------

==================  ========  =============================================================
Stage               Time (s)  Result
==================  ========  =============================================================
synthesis           118       51,442 cells
floorplan to clone  615       397 pins fixed to the plan, core 208.224 x 138.780 um, 53.0%
clock tree          189       one outlying sink repeated; setup +69.8 ps SS, hold +8.0 ps FF
global route        388       setup +69.2 ps SS; hold +10.0 ps FF in func and in shift;
                              no overflow
detailed route      3,664     0 violations
routed repair       6,175     round 1: 8 port buffers and 382 hold buffers, 1,483 nets
                              rerouted, 3,621/749/602/11/0 violations (3,288 s); round 2:
                              44 hold buffers, 181 nets, 701/312/308/5/0 (2,651 s); round
                              3 judged clean (106 s); no DRT-1231 stop, no full reroute
final               353       59,002 cells, SLVT 2,276 (3.9%), setup +88.5 ps SS, hold
                              +9.6 ps FF
views and scripts   1,441     views, clock and lane reports, the project's scripts
sign-off            1,320     SIGNOFF PASS
==================  ========  =============================================================

Synthesis, floorplan to clone, views and scripts and sign-off are timed from the log
files' modification times; the other stages print their own times.

Same layout as the run of record
--------------------------------

The run of record (runs/signoff_record.rst) was made at commit 376c022. The commits
between it and 28df1ce change the committed views, the ``[[rebuilt]]`` and ``[[fault]]``
entries, the clock_lvt fault and documents, and no input of a flow stage. At the same
thread count the release build came out the same: these files of its build were
compared with ``cmp`` against the run of record's build and are equal byte for byte:

- the final netlist (``6_final.v``) and the LEF abstract;
- the eight Liberty models and the four standalone SDCs in ``handoff/``, and the lane
  slack table;
- the stage reports of the clock tree, global route, detailed route and final stage,
  the clock reports after the tree and at the end, the register clones, the lane slack
  and worst path reports, and the layout and abstract pictures;
- the power report of ``make power-report`` (``runs/power_record.txt``).

The synthesized netlist differs only in its source-path attributes, the SPEF in its
date line, the routed repair's reports in their round times, and the model check's
report in the build path of its first line. The GDS has the same size and was not
compared byte for byte (it holds a time stamp). The layout picture of this run is
therefore ``runs/record_final.png`` and the abstract ``runs/record_abstract.png``,
and the text records ``runs/*_record.txt`` hold this run's reports as well.

``--record`` in the first command rewrote ``runs/signoff.csv`` with the same 18
figures, so the file did not change.

Project scripts
---------------

======================================  ======  =============================================
Script                                  Result  Figure
======================================  ======  =============================================
check_resets.ys                         pass    reset structure
check_floorplan.tcl, placed and final   pass    397 pins on the plan, SLVT 3.86%, 8 chains
                                                of 1,343, no signal above M7
scan_shift.sh, final                    pass    every chain and every one of 60 clock gates
four_state.sh                           pass    0 unknown outputs after reset
worst_paths.tcl                         pass    ten worst endpoints per mode
compare_model.tcl                       pass    16 port groups, optimism at most 0.5 ps
======================================  ======  =============================================

Sign-off in make signoff
------------------------

::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 66 of the die's 330 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       2 of 2 items passed
         note: 5 faults are planted only at a release
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bosham_ppu: 30 passed; not applicable: frozen, antenna, levels, record

Every other check (size, structure, design, crossings, bench, coverage, placement,
grid, parasitics, electrical, corners, equiv, lvs, macros, power, exceptions,
constrained, sdc, ir, gatesim, routing, rtl) passed as well.

Sign-off with --release
-----------------------

::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      13 of 13 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bosham_ppu: 31 passed; not applicable: frozen, antenna, levels

All seven faults were planted and caught: reset_pin_to_port, result_data_reset,
signal_m8, slvt_share, icg_test_enable, lockup_phase and clock_lvt.

Figures
-------

==========================  ==========================================
Figure                      Release run (equal to the run of record)
==========================  ==========================================
setup at SS, func           +88.5 ps
hold at FF, func / shift    +9.6 / +9.6 ps (goal 6 ps)
hold at TT / SS             +16.8 / +30.4 ps
clock insertion, SS         293.2 ps (limit 350 ps), skew 63.1 ps
register mean, SS / FF      249.0 / 172.9 ps
worst clock slew            48.2 ps
power (workload)            66.2 mW
static IR drop              0.45%
cells at synthesis, placed  51,442 / 59,002
cell area                   9,138.4 um2
wire length                 348,560 um
router / DRC violations     0 / 0 (DRC in 66 of 330 windows)
coverage                    99.8% lines, 99.5% branches
mutants                     93.3% all, 75.0% control
model against flat layout   at most 0.5 ps more optimistic, 16 port groups
==========================  ==========================================

Not checked here: sign-off's DRC deck checked 66 of the die's 330 windows; the GDS
was not compared byte for byte with the run of record's.
