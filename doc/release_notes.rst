=========================
Bosham-PPU release notes
=========================

Release 1.2 (not yet released)
==============================

Release 1.2 gates the clocks of the block to recover power, with no change of function,
row rate, lane latency, outline, clock, pins or pin plan (specification, section Clock
gating). Against release 1.1 it has:

- base revision 2: ID reads 0x00200A04;
- 143 clock gates in the RTL against 60: each of the ten macro clocks behind a gate of
  its own, opened by the registered ``macro_enable`` once per access, and every
  register group with a load condition behind an exact, superset or valid gate, with
  848 register bits left on the free clocks for the reasons given in the plan;
- the gate activity script (``make gate-activity``), in ``make ci`` on the RTL and in
  ``make signoff`` on the final netlist, with the fault ``sticky_macro_enable``;
- a clock report that holds the register mean within 5 ps of 1.1's and the row and
  result port margins within 5 ps of their 1.1 figures, since the streamer and the hash
  engine are built to 1.1;
- a routed repair that sizes the trunk delay buffers and the single-port chains on the
  routed extraction for those margins, and a metal-fix route that works in rounds.

The fifth 1.2 layout (flow run 1_2e, runs/flow_1_2_fifth.rst) passes the clock report,
and ``make signoff`` on it at commit 3a8191c passed every project script: sign-off of
the block 30 checks, setup +99.2 ps at SS, hold +9.3 ps at FF, **53.95 mW** at SS on the
workload run against 66.45 mW for 1.1 (goal 58.0 mW), and the metal-fix rehearsal 30
checks with frozen 18 of 18 (runs/signoff_1_2_fifth.rst). The record checks of both
stay open until a release run, and no release run has been made: 1.2 is not signed
off and has no tag.

Release 1.1
===========

Release 1.1 is release 1.0 with base layers that can take a metal fix. At the same
outline, clock, pins and pin plan it adds:

- a metal-programmable REVISION field in ID [23:16] ([23:20] base revision 1, [19:16]
  metal revision 0), read from eight kept TIEHI/TIELO pairs placed as one fixed group
  beside the register file; ID reads 0x00100A04 (release 1.0 reads 0x00000A04);
- 58 clusters of 16 spare cells on a 20 um grid (two each of NAND2, NOR2, AOI22,
  OAI22, XOR2, INVx2 and BUFx4, one scan flop and one tie cell), fixed after global
  placement, with the spare flops in the scan chains;
- ``make eco ECO=NAME``, a metal-only ECO stage on the released layout, its sign-off
  configuration ``signoff/bosham_ppu_eco.toml`` and the committed base-layer digest
  ``views/base_layers.digest`` that an ECO's start is checked against;
- the final stage reads the parasitics before the SDC.

Release 1.1 is commit fc62b34, tagged ``v1.1``. In a clean clone of it with an empty
build, ``make signoff SIGNOFF_RECORD=--record`` ran in 3 h 24 min on twelve threads:
every project script passed, sign-off of the block gave SIGNOFF PASS (30 checks, lock
compared), the rebuilt base layers equalled the committed digest, and the rehearsal of
a metal fix made on them gave SIGNOFF PASS (30 checks, frozen 18 of 18).
``signoff run --release`` on that build gave SIGNOFF PASS (31 checks: rebuilt 13 of 13, faults 8 of 8, record 20 of 20). That is the release run
(runs/release_1_1.rst). Its layout, netlist, views and reports are byte for byte those
of the 1.1 flow run at commit 63a73ad (runs/flow_1_1.rst), which wrote the committed
views and digest.

What changes for integration
----------------------------

- The LEF abstract is that of 1.0: same outline, pins, pin order and blockages.
- The Liberty models and SDCs were written again from the 1.1 layout.
- The scan chains hold 10,802 flops, the 58 spare flops among them: chains 0 and 1 of
  1,351 flops, which invert, and six of 1,350, which do not. In 1.0 all eight chains
  held 1,343 flops and inverted. Chain 3 still carries the only lockup latch.
- Software can read the revision in ID[23:16].
- A metal fix changes only the masks of the layers that it touches (the rehearsal:
  M1 to M5 and V1 to V4); the integration guide, section Revision and metal fixes,
  says what the chip runs again.

Figures
-------

The figures come from the release run.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - Release run of 1.1
   * - Sign-off
     - SIGNOFF PASS: 30 checks in ``make signoff``, 31 with
       ``--release``, lock compared
   * - Setup at SS, func, 943 ps
     - +88.5 ps
   * - Hold at FF, func and shift
     - +9.2 ps and +8.4 ps (goal 6 ps)
   * - Clock insertion delay at SS, skew
     - 297.7 ps (limit 350 ps), 74.5 ps
   * - Clock arrival to match, SS and FF
     - 253.8 ps and 175.5 ps, +/- 20 ps
   * - Worst clock slew
     - 42.4 ps
   * - Cells at synthesis, placed
     - 51,499 and 60,442 (928 spares), SLVT 3.8%
   * - Power at SS, workload
     - 66.4 mW
   * - Static IR drop
     - 0.45%
   * - Scan
     - 8 chains of 1,350 to 1,351 flops
   * - Timing models against the flat layout
     - within 0.5 ps at every port group
   * - Spares
     - every register within 15.5 um of a cluster, one spare flop on pclk
   * - Metal-fix rehearsal (not released)
     - 1 spare flop and 7 spare gates, 20 nets rerouted, setup +44.6 ps at SS, 22 min

Known limits
------------

Those of 1.0 below stand, and:

- The spare cells are 1.5% of the cells, above the plan's 1%, at the plan's area.
- The spare flops are fixed but not ``dont_touch``; the clock tree stage and the spare
  report check that no repair changed them.
- A metal fix chooses spares by distance, not by slack: the rehearsal cost 43 ps of
  setup.
- The router's own check run alone on the final layout reports 559 markers that its
  last pass did not. Thirteen draws of sign-off's DRC windows (229 of 330) judged no
  violation and hold 555 of them; the other four, and the cause, are open
  (runs/router_check_1_1.rst).
- Sign-off's frozen check lists the layers that a fix holds, not those it touches.

Rebuilding
----------

In a clean checkout, with ``build`` empty or a link to an empty folder, run::

   make signoff SIGNOFF_RECORD=--record
   signoff run signoff/bosham_ppu.toml --release -D run=main

The first command builds the block, writes the views, runs the project's scripts and
the block's sign-off, and then makes and signs off the metal-fix rehearsal (about
three and a half hours on twelve threads, in up to 30 GB of memory). Keep twelve
threads (``NUM_CORES``) for a layout equal to the committed digest: the ECO stage stops
if the rebuilt base differs.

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
