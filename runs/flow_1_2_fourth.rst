Flow run main of release 1.2, fourth layout of the gated RTL
=============================================================

This run rebuilds the third layout's routed database (runs/flow_1_2_third.rst) from the
routed repair on, in ``build/flow/main`` of the working checkout on twelve threads, with
the flow of commit e057d17: the routed repair now sizes the two trunk delay buffers for
the register mean before it balances the port groups. Synthesis, placement, the clock
tree, global and detailed route are the third layout's, whose inputs had not changed. It
ran as ``make signoff NUM_CORES=12``. A first start stopped 29 minutes into the routed
repair, when the kernel ended its router for want of memory: a test of the metal-fix
route ran beside it (about 5 GB against the repair's 21 GB session and 24 GB router).
The second start ran alone through the final stage and stopped at the clock report.

Stages
------

==================  ========  =============================================================
Stage               Time (s)  Result
==================  ========  =============================================================
routed repair       6,176     two rounds, below
final               272       54,568 cells, SLVT 3,139 (5.8%), setup +99.3 ps SS, hold
                              +9.3 ps FF, static drop 2.10% and 2.30% at the flow's default
                              activity
clock report        100       FAIL, below
==================  ========  =============================================================

The routed repair:

=====  ===========================================  ============================  ========
Round  Judged                                       Repaired                      Time (s)
=====  ===========================================  ============================  ========
1      setup +99.1 ps; hold -12.4 ps at one         237 function and 6 shift hold 5,972
       endpoint; row_ready hold 91.2 ps against     buffers, 8 scan port buffers;
       its floor of 98.1                            clock_mean_delay_0 BUFx4 to
                                                    BUFx12, clock_mean_delay_1
                                                    BUFx16f to BUFx12f (SLVT);
                                                    row_ready's output buffer to
                                                    BUFx4 LVT, its inverter to
                                                    INVx1 LVT
2      setup +99.3 ps, hold +9.3 ps FF in func and  judged only, although row      139
       shift; register mean 255.3 and 174.3 ps;     ready's hold stood 0.7 ps
       row_ready hold 97.4 ps against 98.1          under its floor
=====  ===========================================  ============================  ========

Round 1 moved the register mean from 258.2 and 175.8 ps to 254.8 and 173.8 ps at SS and
FF on its own estimate. Its port balance then left row_ready 1.5 ps under its hold floor,
the best of 62 choices on its chain. The router stopped once again on
``u_scheduler.lane1.s8_result[18]`` SI (DRT-1231), 35 minutes into its second pass, and
routed clean after the nets around that pin were cleared (passes 3447, 1161, 1099, 32, 6,
6, 0). Round 2 changed nothing: the port balance found no better choice, and the round
counted a port group under its floor as no miss.

Clock report on the final layout
--------------------------------

From runs/clock_1_2_fourth.txt (``scripts/clock_report.tcl``, extracted parasitics):

========================================  ==========  =========  ======
Figure                                    This run    Limit      Result
========================================  ==========  =========  ======
insertion delay at SS                     306.4 ps    350.0 ps   PASS
register mean at SS                       255.3 ps    253.8 +/-5 PASS
register mean at FF                       174.3 ps    175.5 +/-5 PASS
row output hold at the 1.1 mean, FF       97.4 ps     98.1 ps    FAIL
every other port margin                   see report  1.1 - 5    PASS
macro gate stage delay at SS              44.7-47.2   -          -
hold at the macro inputs at FF            9.6 ps min  6.0 ps     PASS
========================================  ==========  =========  ======

The mean moved 3.6 ps earlier at SS and 2.1 ps earlier at FF against the third layout.
A trunk change moves every register alike, and so moves each port margin against the
1.1 mean by the change of the mean: row_ready's hold at FF lost what the FF mean lost.
Sizing the trunk for the nearest mean alone does not see that. The flow of commit
bd6afad therefore sizes the trunk for the worst port margin within the mean window, and
a round with a port group under its floor no longer ends clean.

A probe of the flow of commit 7908d3c on this final layout (the trunk search alone, on
its extraction, not routed) chose BUFx4 and BUFx16f again, the third layout's trunk, for
an estimated mean of 258.7 and 176.3 ps and the worst port group 1.3 ps above its floor:
only 0.1 ps inside the mean window. The search sizes one buffer after the other, and
the trunk's steps are coarse against this window. In the same flow, round 1 of a
repair weighed row_ready before its chain was balanced (8.9 ps under its floor there),
so the flow of commit 197249e balances the port chains before and after the trunk.
Neither flow has completed a routed repair.

The layout picture is runs/flow_1_2_fourth_final.png. No sign-off ran on this layout.
