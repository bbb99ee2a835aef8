=========================
Bosham-PPU release notes
=========================

Release 1.1 (candidate)
=======================

Release 1.1 is release 1.0 with base layers that can take a metal fix. At the same
outline, clock, pins and pin plan it adds:

- a metal-programmable REVISION field in ID [23:16] ([23:20] base revision 1, [19:16]
  metal revision 0), read from eight kept TIEHI/TIELO pairs placed as one fixed group
  beside the register file; ID reads 0x00100A04;
- 58 clusters of 16 spare cells on a 20 um grid (two each of NAND2, NOR2, AOI22,
  OAI22, XOR2, INVx2 and BUFx4, one scan flop and one tie cell), fixed after global
  placement, with the spare flops in the scan chains;
- ``make eco ECO=NAME``, a metal-only ECO stage on the released layout, its sign-off
  configuration ``signoff/bosham_ppu_eco.toml`` and the committed base-layer digest
  ``views/base_layers.digest`` that an ECO's start is checked against;
- the final stage reads the parasitics before the SDC.

This commit is the candidate for release 1.1; the release run (a clean ``make signoff
SIGNOFF_RECORD=--record`` and ``signoff run --release``) starts from it. Until that run
is recorded, the figures below are those of release 1.0.

Release 1.0
===========

Release 1.0 hands ``bosham_ppu`` to chip integration as a hardened block that you
place sixteen times without a build of your own. It contains the frozen RTL (commit
53880a4), the flow that builds it to GDS at 943 ps, the views in ``views/`` and the
sign-off configuration that judges them.

Release 1.0 is commit 28df1ce, tagged ``v1.0``. In a clean clone of it with an empty
build, ``make signoff`` gave SIGNOFF PASS (30 checks, lock compared, every project
script passing) in 3 h 58 min on twelve threads, and ``signoff run --release`` on that
build gave SIGNOFF PASS (31 checks: rebuilt 13 of 13, faults 7 of 7, record 20 of 20).
That is the release run (runs/release_1_0.rst). Its layout, netlist, views and reports
are byte for byte those of the run of record at commit 376c022
(runs/signoff_record.rst), which wrote the committed views.


Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Where
   * - RTL, one module per file
     - ``rtl/``, top ``bosham_ppu``
   * - Testbench, unit benches and reference model
     - ``tb/``, ``tests/``, ``model/``
   * - Constraints for function and scan shift
     - ``constraints/``
   * - Flow from synthesis to GDS, with the fixed pin plan and the routed repair
     - ``flow/``
   * - LEF abstract, Liberty models (late and early, func and shift, SS and FF),
       standalone SDCs
     - ``views/``
   * - GDS, final netlist, SPEF, lane slack table
     - ``make handoff``, in ``build/flow/main/handoff/``
   * - Specification, interface guide, integration guide, design review
     - ``doc/``
   * - Run records
     - ``runs/``


Figures
-------

The figures come from the release run, ``make signoff`` and ``signoff run --release``
in a clean clone at commit 28df1ce with an empty build (runs/release_1_0.rst).

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - Release run
   * - Sign-off
     - SIGNOFF PASS: 30 checks in ``make signoff``, 31 with ``--release``, lock
       compared
   * - Setup at SS, func, 943 ps
     - +88.5 ps
   * - Hold at FF, func and shift
     - +9.6 ps and +9.6 ps (goal 6 ps)
   * - Clock insertion delay at SS, skew
     - 293.2 ps (limit 350 ps), 63.1 ps
   * - Clock arrival to match, SS and FF
     - 249.0 ps and 172.9 ps, +/- 20 ps
   * - Worst clock slew
     - 48.2 ps
   * - Cells at synthesis, placed
     - 51,442 and 59,002, SLVT 3.9%
   * - Power at SS, workload
     - 66.2 mW
   * - Static IR drop
     - 0.45%
   * - Scan
     - 8 chains of 1,343 flops
   * - Timing models against the flat layout
     - within 0.5 ps at every port group


Known limits
------------

- The SRAMs are black boxes. Their timing is typical-only (derated by 10%), so macro
  paths in the models are estimates, and your GDS merge must place the macro layout.
- Mutants reachable only at n = 24 survive the bench, which cannot run 2^24 rows. The
  tree test covers that logic (runs/mutants.rst).
- Sign-off's DRC deck checks 66 of the die's 330 windows in each run. The detailed
  router reports no violation over the whole die.
- The scan shift simulation sees a clock gate without its test enable only through
  an unknown gated clock, since the chains are not filled with known values first.
- Each round of the routed repair routes in 40 to 50 minutes, however few nets it
  changed.
- The flow checks no clock slew of its own. Sign-off's check does.


Rebuilding
----------

In a clean checkout, with ``build`` empty or a link to an empty folder, run::

   make signoff SIGNOFF_RECORD=--record
   signoff run signoff/bosham_ppu.toml --release -D run=main

The first command builds the block from synthesis to GDS (about four hours on twelve
threads, in up to 30 GB of memory), writes the views into
``build/flow/main/handoff/``, runs the project's scripts and the whole sign-off, and
fails at the end if any of them failed. The detailed router's result depends on the
thread count, and the recorded runs, the release run among them, used twelve (``NUM_CORES`` in ``flow/backend.mk``),
so keep it at twelve for views equal to those in ``views/``. The second command
applies the release bars to the same build and plants the faults that need the final
database.
