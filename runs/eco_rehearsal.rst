Rehearsal of a metal fix on the release 1.1 layout
===================================================

The change in ``eco/rehearsal/`` was made once with ``make eco ECO=rehearsal`` on the
final database of the 1.1 flow run at commit 63a73ad (runs/flow_1_1.rst), with the
stage's scripts of commit 561700f and four threads. It bumps the metal revision to 1
(ID reads 0x00110A04) and adds RESULT_STALL, a sticky bit in STATUS[6] that is set in
every clk cycle in which res_valid is high and res_ready is low. It is a record that
the spares and the stage work, and it is not released.

The stage ran beside the sign-off of the base layout and after the flow's routed
repair, because its layout check takes about 20 GB (runs/flow_1_1.rst).

Change
------

The functional patch compared the patched RTL's netlist with the base netlist and found
one changed register, ``u_regs.read_register[6]``, and one new register,
``u_regs.result_stall``. It proved every correction on z3, and proved 3,803 other
registers, outputs and macro inputs unchanged. Another 7,750 points, whose patched
cones hold only functions that base nets carry, were compared on 16,704 simulation
vectors, and sign-off's equivalence check proves them.

=====================================  =================================================
Item                                   Result
=====================================  =================================================
revision bit 16                        net ``u_revision.g_bit[0].low`` moved from the
                                       TIELO to the TIEHI cell of its pair, no gate
``read_register[6]``                   OR of the base input with the new term, 3 gates
                                       (INVx2, AOI22x1 in cluster c65, NOR2x1 in c56)
``result_stall``                       spare flop ``spare_c46_flop`` at (138.97, 91.39),
                                       on clk, and 4 gates (INVx2, NOR2x1 in c46, OAI22x1,
                                       NOR2x1 in c47)
base nets reused                       7, among them ``_25515_`` (res_ready and
                                       ``output_valid``, the stall itself) and the
                                       STATUS decode of ``access_word``
pin edits                              27
nets whose pins changed                21 (20 routed, and the open TIEHI output)
cells added, removed, moved, resized   0
=====================================  =================================================

Route
-----

Every other routed net (60,369 of them) was held as special wiring, and only the
changed nets were routed, on M2 to M5, 490 um of wire. The router reports no
violation against special wiring for corner spacing, so the merged layout was checked
again around the changed nets after each round. The first round left 17 misses on
changed nets (corner spacing and end-of-line keep-out on M2 and M3), the second 2, and
the third none. After the route every net outside the change had exactly its base
wires.

The check also reports 250 violations between held nets alone in the same box
(177 end-of-line keep-out, 36 metal spacing within one net, 18 corner spacing, 14
end-of-line spacing, 5 minimum width). The flow's own detailed route ended with none.
The same check in the same box on the unchanged base layout gives the same 250
markers, so the fix did not make them; over the whole die the base gives 559
(runs/router_check_1_1.rst). Whether they are real was not decided, and they are
listed as open.

==================  ====================================================================
Layers              Result
==================  ====================================================================
touched             M1, V1, M2, V2, M3, V3, M4, V4, M5
held                V0, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad
==================  ====================================================================

Sign-off's ``[frozen]`` check holds the layers that it lists equal to the start, so
``signoff/bosham_ppu_eco.toml`` lists the held layers, and the touched ones are the
rest.

Time
----

=======================  ========
Step                     Time (s)
=======================  ========
base-layer digest check  12
patched copy             0
synthesis                135
functional patch         94
edit                     34
held wiring              16
route, three rounds      1,553
wire comparison          46
extraction and timing    169
whole stage              2,059
=======================  ========

Each round of the route took about 8 minutes, most of it in the router's check of the
merged layout, which reads the whole design.

Timing
------

The flow's report on the patched layout, against the base layout of the same run:

=====================  ==============  ===============
Check                  Base (ps)       Rehearsal (ps)
=====================  ==============  ===============
func setup at SS       +88.5           +45.5
func hold at SS, FF    +30.2, +9.2     +30.2, +9.2
shift hold at SS, FF   +30.2, +8.4     +30.2, +8.4
=====================  ==============  ===============

Setup fell by 43 ps because the reused stall net ``_25515_`` is driven at x = 204 um
beside the ``res_ready`` pin and now also runs to the OAI22 in cluster c47 at x = 158
um. Sign-off's worst setup path after the fix starts at ``res_ready`` and ends at
``u_res_egress.count[2]``, through the NOR2 that drives that net, whose slew rose to
199 ps under 16.2 fF. The patch chooses spares by the distance to all the pins that a
gate connects, not by slack.

Sign-off
--------

``signoff run signoff/bosham_ppu_eco.toml -D eco=rehearsal -D base=main -j 6`` judged
the patched layout against the patched RTL and bench that ``make eco`` described. Every
check passed but ``record``, which found no row for the configuration in
``runs/signoff.csv``, so the verdict was **SIGNOFF FAIL** (30 passed, 1,806 s)::

   PASS  equiv        6 of 6 items passed, 294 s
   PASS  slack        36 of 36 items passed, 300 s
   PASS  frozen       18 of 18 items passed, 317 s
   PASS  lvs          7 of 7 items passed, 440 s
   PASS  rtl          6 of 6 items passed, 712 s
   PASS  gatesim      14 of 14 items passed, 1267 s
   PASS  drc          3 of 3 items passed, 1622 s
   SIGNOFF FAIL bosham_ppu_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The configuration was then run again with ``--record``, which wrote its 18 figures as
the rows of ``bosham_ppu_eco`` in ``runs/signoff.csv``, and gave **SIGNOFF PASS** (30
passed, 1,967 s), with the same figures::

   PASS  slack        36 of 36 items passed, 284 s
   PASS  frozen       18 of 18 items passed, 404 s
   PASS  lvs          7 of 7 items passed, 547 s
   PASS  equiv        6 of 6 items passed, 549 s
   PASS  rtl          6 of 6 items passed, 746 s
   PASS  gatesim      14 of 14 items passed, 1436 s
   PASS  drc          3 of 3 items passed, 1775 s
   PASS  faults       1 of 1 items passed, 38 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bosham_ppu_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The fault ``base_digest_mismatch`` of this configuration was caught in both runs: with
the committed digest edited to eight threads, ``make eco-base-check`` stopped with
``threads: committed 8, built 12``.

The frozen check held the base layers, placement, pins, pin order, outline, ports,
clock tree and the eleven listed layers with 0 changes each, and gave the figures
``nets_rerouted`` 20, ``cells_added`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``cells_removed`` 1. No item failed on that one removed cell and the placement showed
no change. The instance lists that the check wrote for the start and the end (name,
master, place and orientation of every instance) are equal line for line. Its two
netlists differ in seven new wires and the pins of eight spare cells, of the base
register u_regs.read_register[6] and of the revision pair of bit 16, and after the fix
one instance has no connected pin at all:
``u_revision.g_bit[0].u_low``, the TIELO whose bit moved to its TIEHI. That cell is
the likely subject of the count; how the check counts was not read.

=======================  ==============  ===============
Sign-off figure          Base (1.1 run)  Rehearsal
=======================  ==============  ===============
setup at SS, func        +88.5 ps        +44.6 ps
hold at FF, func         +9.2 ps         +9.2 ps
hold at FF, shift        +8.4 ps         +8.4 ps
hold at TT, SS, func     +17.2, +30.2    +17.2, +30.2
cells at synthesis       51,499          51,440
power at SS              66.4 mW         66.3 mW
router, DRC violations   0, 0            0, 0 (66 of 330 windows)
=======================  ==============  ===============

The DRC deck checked 66 of the die's 330 windows, as for every run, and whether they
covered the rerouted nets was not recorded.

On the 1.2 layouts
------------------

On the third 1.2 layout (runs/flow_1_2_third.rst) the rehearsal, rebased onto the gated
RTL, was made with the stage of commit 82e8415, which routed every changed net again in
each round behind a blockage at each earlier miss. Round 1 left six corner-spacing
misses on M2 and M3 between changed and held nets. In round 2 two of the blockages lay
over the only access of a changed net's pin (shorts between the blockage and
``_39669_`` and ``net2269``), and the router had not closed them after 60 passes and
50 minutes, when the run was stopped.

The stage of commit ea945e2 keeps what a round routed clean. Only the nets of a round's
misses are routed again in the next round, together with the held signal net on the
other side of each miss, so that the router sees both as regular wires; a held net that
the route may not rebuild (a clock net, a net with a non-default rule or with wires
above the route layers) gives a blockage as before. Each kept net is compared with the
router's wires of its round, and the result with the base, as before. Its
``eco-layout`` step, run on the same edited layout with three threads (the stage pins
four; the other twelve cores were busy), routed clean in six rounds:

=====  ======  ==========================================================
Round  Misses  Routed again in the next round
=====  ======  ==========================================================
1      6       10 nets, 5 of them held until then; one blockage beside
                the clock net ``clknet_4_12_0_u_regs.register_clock``
2      4       6 nets, 3 held until then; one blockage beside ``net2176``
3      3       6 nets, 3 held until then
4      2       3 nets, 2 held until then
5      1       2 nets, 1 held until then
6      0       -
=====  ======  ==========================================================

The route took 1,839 s. The change then counted 32 rerouted nets (19 of the patch and
13 held neighbours), on M1 to M5 and V1 to V4, and every other net had exactly its base
wires. The layout's own timing read setup +78.6 ps at SS and hold +9.3 ps at FF in
func, +8.1 ps in shift. No sign-off ran on it: the rehearsal is signed off on the layout
that the 1.2 release builds.

On the fifth 1.2 layout (runs/flow_1_2_fifth.rst), inside ``make signoff`` at commit
3a8191c and with the stage's four threads, the rehearsal routed its changed nets clean
in six rounds (6, 4, 3, 2, 1, 0 misses; 1,722 s), 32 rerouted nets in all, every other
net with exactly its base wires. Sign-off of it passed 30 checks, frozen 18 of 18, and
failed only its record, the 1.1 rehearsal's figures, which a release run renews
(runs/signoff_1_2_fifth.rst).
