======================
Bosham-PPU integration
======================

Bosham-PPU is a flat ASAP7 block, ``bosham_ppu``, that you place sixteen times on the
chip, each copy between a witness streamer to its west and a transcript hash engine
to its east. It has ten ``fakeram_256x64`` macros inside, two clocks, two resets and
eight scan chains, and it takes its supplies from M9. What the ports do is given in
the Bosham-PPU interface guide, and how the block is built in the Bosham-PPU
specification.

``make signoff`` at commit 9278793 gave SIGNOFF PASS on flow run main, a clean
rebuild to GDS with the RTL frozen at 53880a4 (runs/signoff_repair.rst). The figures
below come from that layout or from the first ``make signoff`` on the same build
(commit 4b495e4), as each one says. The run records are in ``runs/``.


Outline and pins
================

The outline is fixed at RTL freeze. It was sized from the frozen netlist at 53%
utilization (53.02%) and 1.5:1, with a 2.16 um margin to the die.

.. list-table:: Fixed outline
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - X (um)
     - Y (um)
   * - Die
     - 212.544
     - 143.100
   * - Core
     - 208.224
     - 138.780

The die area is 30,415 um2.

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

In the final layout the latest register or SRAM clock pin is reached at 307.8 ps at SS
and the earliest at 238.3 ps, on extracted parasitics (``scripts/clock_report.tcl``).
Sign-off reads a mean arrival of 261 ps at SS.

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
scan_out gates, and sign-off holds it by case analysis. Function mode needs both
low. The scan ports have 30% of the period outside the
block in both modes.

In flow run main the 10,744 flops form eight chains of 1,343 flops each, checked by
``scripts/check_floorplan.tcl``. Every chain inverts (each link leaves through QN), and
chain 3 carries the only lockup latch, after its 90 pclk flops. ``scripts/scan_shift.sh``
shifted 160 bits through every chain of the final layout without a mismatch.

Five chains end on flops without a reset. Without the test_mode gates their scan_out
would be unknown after reset in a four-state simulation of the stitched netlist.


Power
=====

The block's supply pins are its M9 straps for VDD and VSS, 1.6 um wide at a 10.8 um
pitch across the core. Connect your grid to them. M8 and M9 carry power only.
The static IR drop limit is 3% of 0.63 V per rail at SS, and it is the block's share
only, so the drop of your grid up to the M9 pins comes on top. Each macro is assumed
to draw 2.0 mW. Sign-off measured 66.1 mW on the workload run and a static drop of
0.45% with ideal supplies at the M9 pins.


Hand-off views
==============

``make handoff`` writes the views to ``build/flow/main/handoff/``. Each corner's
Liberty model is written in a session that has only that corner loaded, and from the
functional constraints without ``set_driving_cell``, so your own drivers are not
counted twice.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - File
   * - GDS
     - ``bosham_ppu.gds``, streamed with the platform's layer map. The SRAMs are empty
       cells that your GDS fills.
   * - LEF
     - ``bosham_ppu.lef``, an abstract with the occupied layers bloated
   * - Liberty at SS and FF
     - ``bosham_ppu_ss.lib`` and ``bosham_ppu_ff.lib``
   * - Final netlist
     - ``bosham_ppu.v``, without fill and tap cells
   * - SPEF
     - ``bosham_ppu.spef``, extracted from the final layout
   * - SDC
     - ``bosham_ppu_func.sdc`` and ``bosham_ppu_shift.sdc``. Both source the installed
       sign-off package's ``sdc.tcl`` for the mean clock arrival.
   * - Lane slack table
     - ``bosham_ppu_lane_slack.txt``, lane 0's worst setup and hold slack at each
       stage, SS and FF

The views of flow run main come from the layout that gave SIGNOFF PASS at commit
9278793. Its DRC was checked in 66 of the die's 330 windows.


Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - Shift hold, scan_out port buffers, router patches (the misses of the first make
       signoff)
     - Fixed in the routed repair and passed in sign-off on the repaired layout
       (runs/signoff_repair.rst)
   * - Macro timing
     - Estimates, because the macro's Liberty view is typical-only (derated by 10%)
