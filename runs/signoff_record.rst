Run of record: make signoff at commit 376c022
=============================================

``make signoff SIGNOFF_RECORD=--record`` ran once in a clean clone of commit 376c022,
placed beside the locked limits, with ``build`` a link to an empty folder and twelve
threads. It started at 16:59 and ended at 20:42, after 3 h 42 min. The commit holds the fixed pin plan,
the shift hold repair with scan_en free at global route, the routed repair in rounds
with each route in a session of its own, the 10 ps hold margin with its 6 ps sign-off
goal, the clock repeater for outlying sinks, the record scripts and the improved scan
shift simulation. It gave **SIGNOFF PASS** with the lock compared, and every project
script passed, so it is the run of record of the block.

Stages
------

==================  ========  =============================================================
Stage               Time (s)  Result
==================  ========  =============================================================
synthesis           123       51,442 cells (sign-off's count), 14,376.6 um2
floorplan to clone  667       397 pins fixed to the plan, core 208.224 x 138.780 um, 53.0%;
                              scan swap, grid, placement, register cloning
clock tree          212       one outlying sink repeated (u_core_reset.stage[0], 105.4 um
                              from its driver); setup +69.8 ps SS, hold +8.0 ps FF; 2,254
                              hold buffers on 4,416 endpoints; insertion 307.2 ps at SS,
                              skew 58.1 ps
global route        433       setup +69.2 ps SS; function hold +10.0 ps FF (475 endpoints,
                              477 buffers); shift hold +10.0 ps FF (46 endpoints, 374
                              buffers); 58,568 cells, no overflow
detailed route      3,514     18,038, 2,516, 1,608, 77, 3, 3 and 0 violations
routed repair       5,533     three rounds (below): 8 port buffers and 426 hold buffers,
                              no full reroute, hold +9.6 ps at FF in both modes
final               309       59,002 cells, SLVT 2,276 (3.9%), 16,270 um2 with macros,
                              setup +88.5 ps SS, hold +9.6 ps FF in the flow's report
==================  ========  =============================================================

Routed repair
-------------

Round 1 extracted the routed database in a session of its own and read::

   routed_function ss setup WNS    111.2 ps
   routed_function ff hold  WNS     -9.9 ps  TNS  -11.2 ps   (2 endpoints)
   routed_shift    ff hold  WNS     10.0 ps

It added 8 port buffers on the scan outputs and 382 function hold buffers on 372
endpoints below 10 ps, and none in shift. The incremental global route rerouted 1,483
nets, 708 of them for the cells beside the new ones. The route of those nets ran in a
child session, did not stop, and read 3,621, 749, 602, 11 and 0 violations in five
passes (2,811 s for the round). No full reroute was needed.

Round 2 extracted the new route and read function hold at +6.8 ps at FF and shift hold
at +9.5 ps, under the 8 ps that the stage accepts, with setup at +88.4 ps. It added 44
function hold buffers and rerouted 181 nets (93 beside them), which read 701, 312,
308, 5 and 0 violations (2,508 s). Round 3 extracted that route and judged it
clean::

   routed_function ss setup WNS     88.5 ps
   routed_function ff hold  WNS      9.6 ps
   routed_shift    ff hold  WNS      9.6 ps

and the stage took the database of round 2 as its result. The router did not stop
with DRT-1231 in any attempt of this run. A route of 44 buffers took as long as one
of 382, because the router's first pass visits every part of the die, so each round
costs 40 to 50 minutes.

================================  ===========  ==========================
Routed repair                     Before       Run of record
================================  ===========  ==========================
hold at FF before repair, func    -14.2 ps     -9.9 ps (2 endpoints)
hold at FF before repair, shift   -77 ps       +10.0 ps
function hold buffers             639          382 + 44
shift hold buffers                389          0
nets rerouted                     every net    1,483 + 181
full reroute                      yes          no
stage time                        3,893 s      5,533 s (three rounds)
hold at FF after, func / shift    +3.6 / +2.9  +9.6 / +9.6 ps (flow)
================================  ===========  ==========================

The "before" column is the routed repair of runs/signoff_repair.rst, which routed the
whole block once and only reported the new timing.

Clock tree
----------

``scripts/clock_report.tcl`` on the final layout (runs/clock_record.txt)::

   corner  min delay  max delay    skew  register mean
   SS          230.1      293.2    63.1          249.0
   FF          161.4      212.5    51.2          172.9
   Insertion delay 293.2 ps at SS against a limit of 350.0 ps, skew 63.1 ps

The port budgets count from the register mean, 249.0 ps at SS and 172.9 ps at FF. The
repeater of the reset synchronizer's first stage is ``clock_repeater_0``.

Lanes and worst paths
---------------------

``scripts/lane_slack.tcl`` (runs/lane_slack_record.txt) gives every stage s1 to s10 of
the four lanes at least +225.9 ps of setup at SS (s7 of lane 0) and +10.1 ps of hold
at FF (s10 of lane 0). Lane 1 is clocked 10 to 18 ps later than the other three at SS.

``scripts/worst_paths.tcl`` (runs/worst_paths_record.txt) lists the ten worst setup
endpoints at SS and hold endpoints at FF in each mode. The setup margin is limited by
the row handshake: ``row_valid`` to ``u_row_ingress.ready`` (+88.5 ps, 7 cells) and to
``u_row_ingress.accepting`` (+98.6 ps), after the 425 ps that the specification gives
the streamer outside the block. Next come ``res_ready`` into ``u_res_egress`` (+126.7 ps)
and the tree's slot valid bits from ``u_tree.egress_state`` (+130.4 ps, 14 cells). The
lanes start at +225.9 ps. A period 10% shorter (849 ps) would take 94 ps from every
path and miss on the two row handshake endpoints by about 6 ps. The first change
would be to register ``row_valid`` at the port and let the ingress take it one cycle
later behind a two-entry skid buffer, which moves both endpoints off the port; the
tree's slot valid logic would then be next, at about +36 ps. The RTL is frozen, so
neither change is made.

The worst hold endpoints are scan links (SI pins) and a few data paths at +9.6 to
+10.0 ps at FF in both modes, which is the 10 ps margin of the repair.

Model check
-----------

``scripts/compare_model.tcl`` (runs/compare_model_record.txt) timed the four model pairs
of the run against the flat layout under the same budgets. The largest optimism of
any of the 16 port groups is 0.5 ps (APB outputs, setup), within the 5 ps allowed.

Project scripts
---------------

======================================  ======  =============================================
Script                                  Result  Figure
======================================  ======  =============================================
check_resets.ys                         pass    reset structure
check_floorplan.tcl, placed and final   pass    397 pins on the plan, SLVT 3.86%, 8 chains
                                                of 1,343, no signal above M7
scan_shift.sh, final                    pass    160 bits through every chain, 60 clock gates
four_state.sh                           pass    0 unknown outputs after reset
worst_paths.tcl                         pass    ten worst endpoints per mode
compare_model.tcl                       pass    16 port groups, optimism at most 0.5 ps
======================================  ======  =============================================

Sign-off
--------

``signoff run`` (inside ``make signoff``, with ``--record``) read the final layout::

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bosham_ppu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

==========================  ================  ================
Figure                      d84350a layout    Run of record
==========================  ================  ================
setup at SS, func           +83.9 ps          +88.5 ps
hold at FF, func / shift    +8.8 / +8.8 ps    +9.6 / +9.6 ps
hold at TT / SS             +16.9 / +28.3 ps  +16.8 / +30.4 ps
worst clock slew (TT)       72.0 ps (fail)    48.2 ps
clock latency, skew         249.1, 54.5 ps    249.0, 55.1 ps
power (workload)            66.2 mW           66.2 mW
static IR drop              0.45%             0.45%
placed cells                58,875            59,002
cell area                   9,129.1 um2       9,138.4 um2
wire length                 348,131 um        348,560 um
router / DRC violations     0 / 0             0 / 0
==========================  ================  ================

The 6 ps hold goal and the die-area goal passed. The committed views were not yet in
this commit, so ``rebuilt`` had nothing to judge. They were written by this run's
``make handoff`` and committed after it, and ``signoff run --only rebuilt`` on this
build passed 13 of 13 items.

Not checked here: the faults that need the final database are planted only with
``--release``, and sign-off's DRC deck checked 66 of the die's 330 windows.

Release trial
-------------

``signoff run signoff/bosham_ppu.toml --release`` ran on this build from a checkout of
commit d5c1294 (this run's views and ``runs/signoff.csv`` committed). It is a trial
of the release bars on this layout, not the release run, which needs a clean build at
the release commit::

   PASS  rebuilt      13 of 13 items passed
   FAIL  faults       6 of 7 items passed
         fail clock_lvt: the command exited with 0 and did not print 'FAIL: core clock insertion delay'
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL bosham_ppu (not signed off): 30 passed; failed: faults

Every other fault was caught: reset_pin_to_port, result_data_reset, signal_m8,
slvt_share, icg_test_enable and lockup_phase. The clock_lvt fault swaps every clock
buffer and gate to LVT, which took the tree of commit 9278793 over the 350 ps limit.
This tree has more margin and read 340.4 ps at SS with the swap, so the clock report
rightly passed it, and the planted netlist was no longer a bad input. The fault now
also puts back the ICGx1 clock gates that synthesis leaves. On a copy of this build
the clock report then read 370.7 ps at SS and failed with ``FAIL: core clock
insertion delay 370.7 ps at SS is over the limit of 350.0 ps``.

The trial was repeated on the same build from a checkout of commit d2f59f3, which
holds the stronger fault::

   PASS  rebuilt      13 of 13 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bosham_ppu: 31 passed; not applicable: frozen, antenna, levels

The release bars and every fault therefore pass on this layout. The release run
itself, a clean ``make signoff`` and ``--release`` at the release commit, is still to
be made.
