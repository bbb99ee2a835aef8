Flow run main: make signoff from a clean checkout
=================================================

A fresh clone, with ``build/`` linked to an empty cache folder, was built from
synthesis to detailed route. Synthesis ran at the clone's first commit (7609212),
and its inputs have not changed since. The floorplan and every later stage to
detailed route ran at commit d3913e9, which fixes the outline. ``make signoff``
then ran from commit 4b495e4 on that build: the routed repair
(5_3_eco), the final stage with fill, GDS, netlist and SPEF, the hand-off views,
the project's scripts and the whole ``signoff run`` in both modes at SS, TT and
FF. The RTL is that of commit 53880a4 throughout.

Commands
--------

::

   git clone REPOSITORY clean && cd clean && ln -s CACHE_FOLDER build
   make FLOW_RUN=main build/flow/main/5_2_route.odb
   make FLOW_RUN=main signoff SIGNOFF_RECORD=--record

Stages
------

=================  ========  ==========================================================
Stage              Time (s)  Result
=================  ========  ==========================================================
floorplan          21        core 208.224 x 138.780 um at 53.0%, die 212.544 x 143.100
global place       441       8 chains of 1,343 flops, port buffers on scan_in, test_mode
clock tree         213       setup +57.9 ps SS, hold +0.4 ps FF after repair
global route       270       no overflow; function setup +45.2 ps SS, hold +5.0 ps FF
detailed route     3,657     18,399, 2,474, 1,581, 44, 1, 1, 0 violations; 0 antenna
routed repair      3,893     routed hold -14.2 ps FF (71 endpoints) before; 624 hold
                             buffers; every wire routed again, 18,266 to 0 in 7 passes
final              321       setup +69.6 ps SS, hold +2.5 ps FF, 56,571 cells
=================  ========  ==========================================================

The clock check on the final database gives an insertion delay of 308.9 ps at SS
against the limit of 350 ps, and 70.7 ps of skew, on extracted parasitics.

Sign-off
--------

``SIGNOFF FAIL``: 22 checks passed, five failed, and lock, frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. The clone had no lock
folder beside it, so lock was not compared in this run (CI compares it).

=============  ============================================================================
Check          Miss
=============  ============================================================================
slack          hold in shift -75.4 ps SS, -71.9 ps TT, -77.0 ps FF, 43 endpoints: the
               pclk-to-clk paths into ``u_regs.access_*``
electrical     port_buffers: the eight scan_out pins are driven by their test_mode gates
routing        corner spacing on M2 (456), M3 (3,677), M4 (548), M5 (24), 9 end-of-line
drc            M2.S.6 162, M3.S.6 1,130, V1.M2.EN.2 15,013, V1.S.3 17 in 66 windows
lvs            gds/wires: 14 M2 shapes of the database missing from the GDS
=============  ============================================================================

Every other check passed: size, structure, crossings, design, bench, coverage,
placement, grid, parasitics, corners, macros, equiv, exceptions, clocks,
constrained, sdc, power, rtl, gatesim, ir, mutants and goals. Figures of the
run, written to ``runs/signoff.csv`` with ``--record``::

   setup_slack_ns=0.062014  hold_slack_ns=-0.076984  (shift, FF)
   hold_slack_func_FF_ns=0.002549  clock_latency_ns=0.261  clock_skew_ns=0.0579
   cell_area_um2=8960.7  utilisation_pct=55.7  placed_cells=56571
   wire_length_um=349424  power_mw=66.08  ir_drop_pct=0.45
   bench_row_interval=3  bench_lane_latency_min=10  bench_lane_latency_max=10

Project scripts
---------------

===================================  ======  =============================================
Script                               Result  Figure
===================================  ======  =============================================
check_floorplan.tcl, placed          pass    utilization 52.58%, SLVT 2.93%, 8 x 1,343
check_floorplan.tcl, final           crash   'Invalid method' in the routing-layer check
scan_shift.sh, final                 pass    160 bits through every chain
four_state.sh, RTL, synthesized      pass    0 unknown outputs in both release orders
and final netlists
clock_report.tcl, final              pass    308.9 ps, skew 70.7 ps
lane_slack.tcl, final                done    lane 0 at least 223.7 ps setup at SS
===================================  ======  =============================================

``runs/lane_slack_main.txt`` and ``runs/clock_main.txt`` hold the lane slack and
insertion delay tables of the final layout, as the scripts wrote them.

The routing-layer check read ``getShapes`` of a dbWire, which does not exist. It
now reads the wires through the wire decoder (commit 368300b), and on the same
final database every target passes: no net above M7, SLVT 2,278 of 56,571 cells
(4.03%), utilization 55.31% after the tree and repair buffers. To see the SLVT
check fail, 40% of the LVT cells of a placed copy were swapped to their SLVT
twins: the script reported ``FAIL SLVT share: 41.74%``.

Causes and fixes
----------------

The routing, DRC and LVS misses have one cause. The routed repair saved its
database after extracting parasitics, and extraction turns the router's patches
into short wire segments. The final DEF had 412 RECT statements against 91,472 on
the first routed layout, the stream merged 17 short paths, and the enclosures and
corner spacings that the patches had fixed were lost. The repair now saves its
database before it extracts again (commit 239c2b3).

The shift hold miss is on the registers behind the register block's clock gate.
The flow's shift repair held scan_en high, and OpenSTA then passes no clock
through a clock gate, so those registers were untimed there. With scan_en free the
flow reads -77.0 ps at FF on the same path, as sign-off does. The routed repair
now runs its shift pass that way (commit 9278793). The global-route shift repair
keeps the old behaviour, since changing it would rebuild the tree and both routes.

``buffer_ports`` passes ports that are constant under case analysis, and each
scan_out gate is constant while test_mode is held low. The routed repair now puts
a port buffer after each gate (commit 239c2b3).

The fixes had not been through a whole run when this record was written.
