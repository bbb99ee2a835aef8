======================
Bosham-PPU integration
======================

Bosham-PPU is a flat ASAP7 block, ``bosham_ppu``, that you place sixteen times on the
chip, each copy between a witness streamer to its west and a transcript hash engine
to its east. It has ten ``fakeram_256x64`` macros inside, two clocks, two resets and
eight scan chains, and it takes its supplies from M9. What the ports do is given in
the Bosham-PPU interface guide, and how the block is built in the Bosham-PPU
specification.

The block is not signed off. Most figures below come from flow run r2, which reached
placement and register cloning. Each figure names its run, and the run records are in
``runs/``.


Outline and pins
================

The outline is fixed at RTL freeze. Until then each flow run sizes the core from its
own netlist at 53% utilization and 1.5:1, with a 2.16 um margin to the die.

.. list-table:: Outline in flow run r2
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - X (um)
     - Y (um)
   * - Die
     - 213.354
     - 143.640
   * - Core
     - 209.034
     - 139.320

*Final outline:* the outline at RTL freeze will be given in the Flow runs table in
``runs/``, together with the placed and routed figures of later runs.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Edge
     - Pins
     - Layer
     - Ports and place
   * - West
     - 258
     - M4
     - ``row_valid``, ``row_ready``, ``row_data[255:0]``, in the band between the
       north and south macro rows
   * - East
     - 35
     - M4
     - ``res_valid``, ``res_ready``, ``res_data[31:0]``, ``res_last``, in the same
       band
   * - North
     - 83
     - M5
     - ``apb_*``, ``irq`` and ``prst_n``, in a 60 um window at the centre
   * - South
     - 21
     - M5
     - ``clk``, ``pclk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
       ``scan_out[7:0]``, in a 40 um window at the centre, with ``clk`` on the
       centre line

The macros fill the corners. Row bank A lies along the south edge of the west half
and bank B along the north edge, and the coefficient macros sit in the south-east
(C0) and north-east (C1) corners. Each macro has a 1 um halo. Signals route on M1 to
M7 inside the block, and M8 and M9 carry its power grid.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 24 20 44

   * - Port
     - Function mode
     - Scan shift
     - Notes
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - Core clock, all logic but the APB slave
   * - ``pclk``
     - 5.0 ns, asynchronous to clk
     - 10 ns, in phase with clk
     - APB slave only

The core clock insertion delay must be at most 350 ps at SS to every register and
macro clock pin, and the tree is planned at 300 ps. The streamer and the hash engine
must be built to the same insertion delay, because the port budgets of the row and
result streams (425 ps and 470 ps outside the block) assume that the clock arrives at
the same time on both sides of each port. The SDC takes the port delays from the
mean clock arrival inside the block.

*Insertion delay:* flow run main built the tree with 326.7 ps of insertion delay at SS
to every register and SRAM clock pin and 60 ps of skew, read on placement parasitics.
The figure on the routed database is not measured yet.

The two clocks meet only in a request/acknowledge crossing through two-flop
synchronizers, so no timing between them is needed at chip level.


Resets
======

``rst_n`` (south) resets the core and ``prst_n`` (north) the APB slave. Both are
active low and asynchronous at the pins, and each goes through a synchronizer on its
own clock, so neither needs a timing relation to a clock. Both clocks must run during any
reset. Each reset must stay low for both counts on its line.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 29 29

   * - Reset
     - clk cycles
     - pclk cycles
     - Governs in function mode
     - Governs in scan shift
   * - ``rst_n``
     - 32
     - 5
     - 32 clk cycles (30.2 ns)
     - 32 clk cycles (320 ns)
   * - ``prst_n``
     - 8
     - 5
     - 5 pclk cycles (25 ns)
     - 8 clk cycles (80 ns)

The resets may be asserted and released in any order. A core reset alone aborts an
instance, and an APB reset alone leaves it running. Reset the APB master together
with ``prst_n``, because an access in progress is abandoned. The interface guide,
section Resets, gives what each reset clears and the cycles in which each port
refuses transfers.


Scan
====

Scan is full, in eight chains from ``scan_in[k]`` to ``scan_out[k]``. The flow
stitches them by placement after global placement, so ``scan_out`` is tied low in the
RTL and only the stitched netlist has working chains. Where a chain covers pclk
flops, they lead the chain and are followed by a lockup latch on pclk, so every chain
ends on a clk flop. Each chain leaves through an AND gate with ``test_mode``, so
``scan_out`` is low whenever ``test_mode`` is low.

To shift, drive ``scan_en`` and ``test_mode`` high and run both clocks in phase at
100 MHz. ``scan_en`` is the test enable of every clock gate and holds the SRAM chip
enables low. ``test_mode`` has no load in the RTL. In the stitched netlist it drives only the
scan_out gates, and sign-off holds it by case analysis.
Function mode needs both low. The scan ports have 30% of the period outside the
block in both modes.

In flow run main the 10,744 flops form eight chains of 1,343 flops each, checked by
``scripts/check_floorplan.tcl``. Every chain inverts (each link leaves through QN), and
chain 3 carries the only lockup latch, after its 90 pclk flops. ``scripts/scan_shift.sh``
shifted 160 bits through every chain of run main's placed, clock-tree and
global-route databases without a mismatch.

Five chains end on flops without a reset. Without the test_mode gates their scan_out
would be unknown after reset in a four-state simulation of the stitched netlist.


Power
=====

The block's supply pins are its M9 straps for VDD and VSS, 1.6 um wide at a 10.8 um
pitch across the core. Connect your grid to them. M8 and M9 carry power only.
The static IR drop limit is 3% of 0.63 V per rail at SS, and it is the block's share
only, so the drop of your grid up to the M9 pins comes on top. Each macro is assumed
to draw 2.0 mW. No flow run has measured power or drop yet.


Hand-off views
==============

The flow writes its views under ``build/flow/RUN/``, where ``RUN`` is ``FLOW_RUN``
(``main`` by default). The constraints are kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - View
     - Where and how
     - Status
   * - Synthesized netlist
     - ``1_synth.v``, ``make flow-synth``
     - Built (runs r1 to r3). No scan chains and no repair, so it is not the final
       netlist.
   * - Placed database
     - ``3_3_clone.odb``, ``make flow-clone``
     - Built (runs r1 to r3), with scan chains stitched
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
     - In the repository. Both source the installed sign-off package's
       ``sdc.tcl`` for the mean clock arrival.
   * - GDS
     - ``6_final.gds``, the name that the sign-off configuration expects
     - Not built. No make target builds it yet.
   * - LEF
     - None yet
     - Not built
   * - Liberty at SS and FF
     - None yet
     - Not built
   * - Final netlist
     - None yet
     - Not built
   * - SPEF
     - None yet
     - Not built
   * - Lane slack table
     - ``make flow-timing`` prints it for the placed database
     - Placed only. The hand-off table comes from the final routed database.

``make signoff`` is named in the Makefile's help but has no recipe yet, so it does
nothing.


Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Run
     - State
   * - Setup at SS, row_valid into the accepted-row counter, -185.3 ps
     - r2
     - Fixed in the RTL (count from the registered push), not yet timed by a flow
       run
   * - Setup at SS, lane 0 stage 4 adder, -15.0 ps
     - r2
     - RTL change needed, as the r2 record describes
   * - Hold at FF at the macro inputs and scan links, -16.7 ps
     - r2
     - Left to hold repair after the clock tree
   * - Outline 208.2 x 138.8 um against 199 x 133 um in the plan
     - main
     - Fixed at RTL freeze
   * - Detailed routing, GDS and the hand-off views
     - main (clock tree and global route only)
     - Detailed routing and GDS are in the Makefile (make signoff); the views are not built yet
   * - IR drop, power, final Vt share, scan shift on the final database
     - None
     - Not measured
   * - Via spacing from M6 to M9
     - r1
     - Checked in the written DEF only, not by the kit's DRC deck
   * - Macro timing
     - All
     - Estimates, because the macro's Liberty view is typical-only (derated by 10%)
