======================
Bosham-PPU integration
======================

Bosham-PPU is a flat ASAP7 block, ``bosham_ppu``, that you place sixteen times on the
chip, each copy between a witness streamer to its west and a transcript hash engine
to its east. It has ten ``fakeram_256x64`` macros inside, two clocks, two resets and
eight scan chains, and it takes its supplies from M9. What the ports do is given in
the Bosham-PPU interface guide, and how the block is built in the Bosham-PPU
specification.

The figures below come from the fifth layout of release 1.2, the clock-gated block:
flow run 1_2e (runs/flow_1_2_fifth.rst) and ``make signoff`` on it at commit 3a8191c
(runs/signoff_1_2_fifth.rst), unless they name another run. Release 1.2 has not been
made: its release run is to build the block again from an empty build with the flow
described here, and the report excerpts named ``runs/*_1_2_fifth.txt`` are that flow
run's. The files in ``views/`` were written by that flow run. Release 1.1 (commit
fc62b34, tag ``v1.1``, runs/release_1_1.rst) keeps its own figures in this guide at
its tag; where a 1.1 figure is given below, it is named so. Releases 1.0 (commit
28df1ce) and 1.1 have the same outline, pins, pin plan and clocks as 1.2; 1.0 has no
spare cells.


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

The die area is 30,415 um2. The macros fill the corners. Row bank A lies along the
south edge of the west half and bank B along the north edge, and the coefficient
macros sit in the south-east (C0) and north-east (C1) corners. Each macro has a 1 um
halo. Signals route on M1 to M7 inside the block, and M8 and M9 carry its power grid.

Every pin is fixed by the pin plan (``flow/pins.tcl``) in the floorplan, before
placement, and no later stage moves it. A netlist change therefore leaves the pins
where they are, and the floorplan check (``scripts/check_floorplan.tcl``) fails if a
pin leaves its planned place or order. The pins stand at the die edge on a routing
track, 0.084 um deep and 0.024 um wide (``clk`` 0.192 um deep). Coordinates are pin
centres from the lower left corner of the die. Inside each group the bits run in
order, bit 0 first, from south to north on the west and east edges and from west to
east on the north and south edges.

.. list-table:: Pin plan
   :header-rows: 1
   :widths: 9 7 34 16 16 18

   * - Edge
     - Layer
     - Group, in order
     - First pin (um)
     - Last pin (um)
     - Pitch (um)
   * - West
     - M4
     - ``row_data[31:0]``, ``row_data[63:32]``, ``row_data[95:64]``,
       ``row_data[127:96]``, then ``row_valid``, ``row_ready``, then
       ``row_data[159:128]`` to ``row_data[255:224]``, one column of the row to each
       32-bit group
     - (0.042, 46.092)
     - (0.042, 96.972)
     - 0.192, and 0.384 between groups
   * - East
     - M4
     - ``res_data[15:0]``, then ``res_valid``, ``res_last``, ``res_ready``, then
       ``res_data[31:16]``
     - (212.502, 68.076)
     - (212.502, 74.988)
     - 0.192, and 0.384 between groups
   * - North
     - M5
     - ``prst_n``, then ``apb_psel``, ``apb_penable``, ``apb_pwrite``, then
       ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, then
       ``apb_pready``, ``apb_pslverr``, then ``irq``
     - (89.388, 143.058)
     - (123.180, 143.058)
     - 0.384, and 0.768 between groups
   * - South
     - M5
     - ``scan_in[7:0]``, then ``test_mode``, ``scan_en``, ``rst_n``, then ``clk``
       on the die's centre line at x = 106.284, then ``pclk``, then
       ``scan_out[7:0]``
     - (87.564, 0.042)
     - (122.124, 0.042)
     - 1.44, and 2.88 around each group and ``clk``

The row and result streams stand in the band between the north and south macro rows
(y = 45.16 to 97.94 um), facing the streamer and the hash engine. The LEF gives every
pin's shape. The picture ``runs/record_abstract.png`` shows the abstract of the run of
record, equal byte for byte to those of the release runs of 1.0 and 1.1, in which all 397
pins stand where the pin plan puts them.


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

The row and result budgets of the specification (425 ps and 470 ps outside the
block) assume that the clock reaches the streamer's and the hash engine's port
registers at the same time as the block's own. The block's constraints count every
port budget from one figure, the mean clock arrival at its core registers, each
register taken midway between its early and late arrival. Build the neighbours' port
registers to the arrival of release 1.1, measured from the ``clk`` pin of the block:
the streamer and the hash engine are built to it, and the 1.2 layout keeps each row and
result port margin within 5 ps of its 1.1 figure against that same arrival. The 1.2
layout's own mean is 257.7 ps at SS and 176.0 ps at FF, 3.9 and 0.5 ps later than 1.1's
(runs/clock_1_2_fifth.txt); its constraints count the budgets from it, and its clock
report gives the port margins against the 1.1 mean.

.. list-table:: Core clock arrival to match, from the clk pin (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Mean to match
     - Tolerance
     - Earliest in the block
     - Latest in the block
   * - SS
     - 253.8
     - +/- 20
     - 250.2
     - 308.9
   * - FF
     - 175.5
     - +/- 20
     - 170.4
     - 218.8

The tolerance is what the tightest port keeps on the final layout. A neighbour's
clock that arrives later than the mean takes setup from the block's inputs, where the
worst input path keeps +117.0 ps at SS as timed, +120.9 ps against the 1.1 mean
(``res_ready``, the result input; runs/clock_1_2_fifth.txt). One that arrives earlier
takes hold, where the row inputs keep 38.4 ps at FF on the flat layout before the clock
uncertainty, or 28.4 ps after its 10 ps (runs/compare_model_1_2_fifth.txt), and 16.0 ps
against the 1.1 mean with the derates of sign-off (1.1: 11.3 ps). Hold to 20 ps against
the flat figure, so that both keep a margin.

The earliest and latest figures are the late arrival at every register and SRAM clock
pin on the final layout (``scripts/clock_report.tcl``, runs/clock_1_2_fifth.txt). The
earliest are the registers behind the queue gate of coefficient store 0, the latest a
register on the free clock; the SRAM clock pins, each behind its own gate, arrive at
276.6 to 308.2 ps at SS. The specification's limit is 350 ps at SS to every clock pin.
Lanes 1 and 3 are clocked about 16 to 18 ps later than lanes 0 and 2 at SS (mean late
arrival of their stage registers), and every lane stage still keeps the slack given in
runs/lane_slack_1_2_fifth.txt.

The two clocks meet only in a request/acknowledge crossing through two-flop
synchronizers, so no timing between them is needed at chip level.


Hold margin
===========

Sign-off holds at least 6 ps of hold slack inside the block at every corner in both
modes, on top of the 10 ps clock uncertainty (a goal in ``signoff/bosham_ppu.toml``).
The flow repairs hold to a 10 ps margin, and it accepts a routed repair round once hold
reads at least 8 ps.
On the fifth 1.2 layout the flow's own timing and sign-off both read +9.3 ps at FF in
function mode and in shift (release 1.1: +9.2 and +8.4 ps).

The margin is left for the chip. Flat timing of a chip with sixteen copies reads hold
inside a block 4 to 6 ps worse than the block alone, because the chip's own clock tree
and parasitics change the block's clock arrival and input slews. Do not spend it on
your side of the ports.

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

The chains are cut by x, chain 0 in the west, and each runs from its ``scan_in`` pin
on the south edge up through its strip of the core and back, so ``scan_in[k]`` and
``scan_out[k]`` stand in order either side of ``clk`` (section Outline and pins). In
the final layout of the fifth 1.2 layout the 10,863 flops (10,805 registers and 58
spare flops) form seven chains of 1,358 flops (chains 0 to 6) and one of 1,357 (chain
7), checked by ``scripts/check_floorplan.tcl``. Each link leaves through QN, so chain 7, of odd length, inverts
and the other seven do not; release 1.1 had two chains of 1,351 and six of 1,350, and
release 1.0 eight of 1,343. Chain 3 carries the only lockup latch, after its pclk flops,
the last of them the spare flop of cluster c65.

The scan shift simulation (``scripts/scan_shift.sh``) shifted 160 bits through every
chain of that final layout without a mismatch. It also checks that the gated clock of
each of the 155 clock gates follows every shift edge, and all 155 did (60 in 1.1). An unknown gated
clock fails that check as well. The functional inputs and resets are driven in three
phases during the shift: unknown, then idle with the resets released, then random
under reset.

Five chains end on flops without a reset. Without the test_mode gates their scan_out
would be unknown after reset in a four-state simulation of the stitched netlist.



Power
=====

The block's supply pins are its M9 straps, 1.6 um wide at a 10.8 um pitch, VDD and
VSS alternating across the die, 19 straps for each rail over the full height. Connect
your grid to them. M8 and M9 carry power only. The specification's static IR drop
limit is 3% of 0.63 V per rail at SS, and it is shared between the block and the chip,
since their drops add.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 22 18 30 30

   * - Analysis
     - Drop (worst rail)
     - Current
     - Supply points
   * - Sign-off
     - 0.30% (VDD)
     - 53.95 mW at SS, from the workload run's activity, with 2.0 mW for each
       macro
     - Ideal, along every M9 strap of the rail (19 pin shapes)
   * - The flow's own (``flow/final.tcl``)
     - 2.30% (VSS)
     - 176 mW at SS, OpenSTA's default activity (0.1 toggles a cycle at the
       inputs, propagated), no macro allowance
     - OpenROAD's own supply points on the top layer, since the flow gives no
       source file

The two differ in both current and supply points. Sign-off's figure is the drop inside
the block from its pins, at the power of real work. The flow's figure takes about
three times the workload's current (176 mW against 53.9 mW from ``make power-report``),
and most of the difference is in combinational logic (113 mW against 8.2 mW in sign-off's
power check), because
the default activity toggles it far more than the workload does. The flow also takes
its supply from its own points on the top layer, so it counts drop along the M9
straps, which your grid feeds. The block's own share is therefore the sign-off
figure. Keep your grid's drop up to the M9 pins below 3% of 0.63 V per rail less
that share, which leaves your grid about 2.7% at the workload's power.

The block draws 53.9 mW at SS on the workload run, 86 mA on each rail, of which 30.1
mW is in the ten macros, 7.6 mW in the clock network and 0.08 mW in the spare
clusters, whose 58 flops are clocked (``make power-report`` on the fifth 1.2 layout,
runs/power_1_2_fifth.txt, which sets each part beside release 1.1). Sign-off's own power
check reads 53.95 mW. Release 1.1 drew 66.4 mW (105 mA), of which 39.4 mW in the
macros; the clock gating of 1.2 clocks each macro once per access and stops most
register groups when they hold. The specification, section Power, gives the power of each unit
and the registers behind no clock gate.


Hand-off views
==============

The SRAMs are black boxes in every view. The block's GDS holds each ``fakeram_256x64``
as an empty cell of that name, and your GDS merge must place the macro's own layout
there. The timing models hold the macros' timing inside their arcs, taken from the
macro's typical-only Liberty (derated by 10%), so macro paths are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - View
     - Where
     - Use
   * - LEF abstract
     - ``views/bosham_ppu.lef``
     - Placement and routing at chip level. The pins stand where the pin plan puts
       them, the M9 straps are the VDD and VSS pins, and every occupied layer is an
       obstruction cut back around the pins.
   * - Liberty, late and early, func and shift, SS and FF
     - ``views/bosham_ppu_MODE_CORNER.lib`` and ``..._min.lib``
     - Chip timing. Written without derates, clock uncertainty or port drivers, so
       you apply your own. Read the ``_min`` file as the early library of its corner.
       The func models hold ``scan_en`` and ``test_mode`` at 0, so ``scan_out`` has
       no arc there. The shift models hold ``test_mode`` at 1 and time both clocks at
       10 ns in phase.
   * - Standalone SDC, by mode and corner
     - ``views/bosham_ppu_MODE_CORNER.sdc``
     - Timing the block's netlist with its SPEF, or checking your budgets. Plain SDC
       commands, with the clock arrival that the budgets count from given as
       numbers.
   * - GDS
     - ``build/flow/main/handoff/bosham_ppu.gds`` (``make handoff``)
     - The layout, streamed with the platform's layer map, SRAMs as empty cells
   * - Netlist and SPEF
     - ``bosham_ppu.v`` and ``bosham_ppu.spef`` (``make handoff``)
     - Flat timing of the chip with the block's own netlist and parasitics
   * - Lane slack table
     - ``bosham_ppu_lane_slack.txt`` (``make handoff``)
     - Setup at SS and hold at FF of every stage of the four lanes

``views/README.rst`` says how each view is written. Sign-off builds the LEF, Liberty
and SDC again and requires the committed copies to be equal, with Liberty figures
within 1%. ``make signoff`` also times each model pair in a wrapper and the flat layout
under the same budgets (``scripts/compare_model.tcl``), and fails where a model reads
more than 5 ps more slack than the flat layout at any port group. On the final layout
of the fifth 1.2 layout no model read more than 1.6 ps more slack than the flat layout
at any of the 16 port groups (runs/compare_model_1_2_fifth.txt; 0.5 ps in 1.1). The
files in ``views/`` are those that flow run 1_2e wrote, and the ``[[rebuilt]]`` entries
of ``signoff/bosham_ppu.toml`` name them; sign-off of that layout found them equal
(rebuilt, 13 of 13).


Revision and metal fixes
========================

ID[23:16] gives the revision of the block: the base revision in [23:20] and the metal
revision in [19:16]. Release 1.2 reads 0x20 (ID 0x00200A04), release 1.1 reads 0x10
(ID 0x00100A04), and release 1.0 reads 0.
Software can therefore tell a metal fix from the release it was made on. Each bit
comes from a pair of tie cells that stand side by side in a fixed group under the APB
pins, and a fix flips a bit by moving its wire from one cell of the pair to the other.

From release 1.1 the base layers also hold 58 clusters of spare cells on a grid of
about 20 um (specification, section Spare cells and the revision group). The spare
flops are scan flops in the chains, so the chain lengths and the flop count of the
scan figures include them, 58 flops in all. In the fifth 1.2 layout the chains held
10,863 flops, and the 928 spare cells were counted in the 54,572 cells of the final
layout (release 1.1: 10,802 flops, 60,442 cells). Their gates have open outputs and tied inputs, so they draw only
leakage. The map of the clusters, drawn on the 1.1 layout, is
``runs/spare_map_1_1.png`` and their list ``runs/spare_report_1_1.txt``; the spare
report of the fifth 1.2 layout passed with the same 58 clusters of 928 cells.

A metal fix is made with ``make eco ECO=NAME`` on the final database of the release
build. The change is a patch of the RTL and of the testbench in ``eco/NAME/``. The stage
checks that the rebuilt base layers equal the released ones (``views/base_layers.digest``),
synthesizes the patched RTL, builds the smallest correction on the spares, routes only
the nets whose pins changed and writes a new GDS, netlist, SPEF and views into
``build/flow/eco_NAME/``. Its sign-off configuration, ``signoff/bosham_ppu_eco.toml``,
holds the base layers, placement, pins, outline and clock tree equal to the release
and lists the metal and via layers that the fix may change.

A rehearsal of such a fix on the 1.1 layout (runs/eco_rehearsal.rst), made again in
the release run of 1.1 with the same result (runs/release_1_1.rst) and on the fifth
1.2 layout (runs/signoff_1_2_fifth.rst), changed metal
and via layers M1 to M5 and held V0 and V5 to M9, so its masks were those of M1 to M5
and V1 to V4. When you take a metal fix into the chip, only the masks of the layers named in that
list change. The block's outline, pins, pin order and clock tree stay as released, so
the chip's floorplan and its clock balancing need no change. You must run again the
chip's DRC and LVS with the new GDS, its flat timing with the new netlist and SPEF (or
the new timing models), and its own checks of the ports that the fix touched.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - Macro timing
     - Estimates, because the macro's Liberty view is typical-only (derated by 10%)
   * - Macro power
     - Estimates, from the same Liberty view plus the specification's allowance of
       2.0 mW a macro
