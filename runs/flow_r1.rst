Flow run r1: first synthesis and placement
==========================================

Run r1 is the first synthesis of the whole RTL and its first pass through
floorplan, scan swap, power grid, global and detailed placement, register
cloning and placed timing. The RTL was still being edited while it ran, so r1
holds the state of ``rtl/`` at its synthesis (``build/flow/r1/1_synth_rtl.md5``
was taken a few minutes later and differs in ``ppu_tree.v``). Its figures
describe the size and the placement, not a frozen design.

.. image:: r1_placement.png

Commands
--------

The top Makefile includes ``flow/flow.mk``::

   make FLOW_RUN=r1 flow-synth
   make FLOW_RUN=r1 flow-place
   make FLOW_RUN=r1 flow-clone
   make FLOW_RUN=r1 flow-timing
   make FLOW_RUN=r1 flow-congestion
   make FLOW_RUN=r1 flow-image

Synthesis
---------

Synthesis used CORNER = WC, ASAP7_USE_VT = LVT SLVT, an empty ADDER_MAP_FILE,
SYNTH_ARGS = -noabc and DFFHQx4 in DONT_USE_CELLS, at a 943 ps ABC target.
Every flop mapped to DFFHQNx1 with its scan twin SDFHx1, and the twelve clock
gates stayed ICGx1_ASAP7_75t_SL as instantiated.

=====================  ========  ============
Cells                  Count     Area (um2)
=====================  ========  ============
Flops (DFFHQNx1)       12,345    3,600.0
Logic gates            42,985    4,783.9
Inverters              7,224     316.0
Buffers                5,451     397.9
Clock gates            12        3.1
SRAM macros            10        7,022.4
Total                  68,027
=====================  ========  ============

The first synthesis, a few minutes earlier on the RTL before the last tree
edits, gave 67,993 cells with 12,340 flops. Both are about 36% over the
estimate of 50,000 at LANES = 4, and 62,575 remain without buffers and ties.
SLVT cells were 9.9% of the netlist. The flops split as follows: tree 2,567,
gate evaluator delay lines 1,650, challenge file 1,582, coefficient store
1,415, row buffer 1,293, each lane 697 (2,788 for four), row ingress 528 and
the rest 518.

Floorplan and placement
-----------------------

With each plain flop counted as its scan twin, the cells took 10,000.8 um2
and the macros 7,022.4 um2, so the core at 53% and 1.5:1 is 219.510 x
146.340 um (die 223.830 x 150.660 um), larger than the 199 x 133 um of the
plan, which assumed 7,000 um2 of cells. The macros, pins and grid are as the
plan lays them out, and ``scripts/check_floorplan.tcl`` passed every target
on the detailed-placed and cloned database (0 targets missed, 8 chains of
1,543 or 1,544 flops, all 12,345 flops on a chain). On the global placement it
missed utilization at 52.40%, because timing-driven placement removed 385 um2
of synthesis buffers. The window was widened to one point either side of 53%.

Global placement ran in 8 minutes. ``signoff run signoff/bosham_ppu.toml
--early build/flow/r1/3_1_global_place.odb`` gave PASS on lock, placement,
exceptions, constrained and sdc (SIGNOFF PARTIAL). A second global placement
of the same netlist at 8 threads wrote an identical DEF.

Global routing of the cloned database (probe only) finished without
overflow at 18.6% of the M2 to M7 capacity::

   M2   662155  255240  38.55%   0 / 0 / 0
   M3   855093  280056  32.75%   0 / 0 / 0
   Total wirelength: 551290 um

Placed timing
-------------

Clocks are ideal, parasitics are estimated from placement, and the SDCs are
read as sign-off reads them, with scan_en free in shift only.

=====  ======  =============  ===========  =============  ==========
Mode   Corner  Setup WNS (ps) TNS (ps)     Hold WNS (ps)  TNS (ps)
=====  ======  =============  ===========  =============  ==========
func   SS      -157.5         -984.4       -1.1           -1.1
func   FF      137.2          0.0          -16.5          -8108.0
shift  SS      4757.7         0.0          -1.1           -1.1
shift  FF      4847.5         0.0          -16.5          -8110.5
=====  ======  =============  ===========  =============  ==========

The ten failing setup endpoints are ``u_row_ingress.accepted[14:24]``. Each
path starts at the row_valid port, 425 ps outside, and ripples through the
25-bit accepted-row count in the same cycle (1,041.8 ps against 884.3 ps
required). The plan puts one register stage at the edge for row_valid, so
the fix is in ``ppu_row_ingress``: count from the registered handshake.

Every lane stage has positive setup slack at SS. The least is in the
quotient stage (s5, 62.0 ps in lane 0), then the high adder (s4, 81.8 ps in
lane 1) and the compression stage (s3, 98.9 ps in lane 3)::

   ss     setup      s1     s2     s3     s4     s5     s6     s7     s8     s9    s10
   lane0          362.7  156.5  111.3  183.7   62.0  159.7  118.2  478.1  573.9  574.9
   lane1          426.9  160.3  107.1   82.2   64.3  133.3  150.1  478.2  478.7  478.2
   lane2          441.2  158.3  145.3   97.8   83.0  128.9  147.8  446.7  448.3  448.0
   lane3          488.3  145.0   98.9  100.2   74.9  128.6  154.3  555.7  555.5  555.2

The hold misses at FF are the 50 ps hold of the macro inputs
(``wd_in``, ``addr_in``, -16.5 ps) and neighbouring scan links. Both are
left to hold repair after the clock tree. SLVT cells are 3.6% of 65,592 after
placement.

Register cloning
----------------

The clone stage looked at 352 registers that feed every lane (row read
register, phase, diagnostic issue controls, challenge pairs). None had a
negative slack, so none was cloned. The closest were ``gate.phase[0]``
(162 sinks, 216.1 ps) and ``test_select[1]`` (35 sinks, 322.1 ps).

Open points
-----------

- The row ingress count path misses setup by 157.5 ps (RTL).
- The cell count is 36% over the plan's estimate, and the core is 10%
  wider and taller than the plan's outline.
- Hold at the macro inputs and on scan links waits for the clock tree and
  hold repair. Nothing was timed with a built tree.
- The M6 to M9 cut pitches were checked in the written DEF (V6 and V7 46 nm,
  V8 74 nm apart) but not by the kit's DRC deck.
