Flow run main of release 1.2, fifth layout of the gated RTL
============================================================

This run rebuilds the third layout's routed database (runs/flow_1_2_third.rst) from the
routed repair on, in ``build/flow/main`` of the working checkout on twelve threads, with
the flow of commit d3d58ae. Synthesis, placement, the clock tree, global and detailed
route are the third layout's, whose inputs had not changed. It ran as ``make flow-final
NUM_CORES=12``; the hand-off views, the base-layer digest and ``make signoff`` followed
on the same build (runs/signoff_1_2_fifth.rst).

Against the fourth layout (runs/flow_1_2_fourth.rst) the routed repair now:

- balances the port groups before and after it sizes the trunk delay buffers (commit
  197249e), and sizes the trunk for the lesser of the worst port group's headroom above
  its floor and the register mean's headroom inside the clock report's 5 ps window
  (commit 7908d3c);
- times every buffer and inverter size that the flow allows on a single-port chain, where
  the placement stage takes sizes 1 to 4, and balances a group that stands less than the
  route allowance of 1.0 ps above either floor (commit d3d58ae).

The reason for the last change: on the fourth layout's final database the chain of
row_ready stood at its slowest choice of sizes 1 to 4 (INVx1 and BUFx4 LVT) with its hold
0.7 ps under its floor and 6.5 ps of setup to spare. A probe of that database timed
every size: a BUFx24 SLVT after the INVx1 LVT stood +8.3 and +0.8 ps above the setup and
hold floors. The larger input of the BUFx24 loads the inverter and slows both corners,
while the BUFx24 drives the port faster at SS.

Stages
------

==================  ========  =============================================================
Stage               Time (s)  Result
==================  ========  =============================================================
routed repair       7,320     two rounds, below
final               276       54,572 cells, SLVT 3,140 (5.8%), setup +99.2 ps SS, hold
                              +9.3 ps FF, static drop 2.10% and 2.30% at the flow's default
                              activity
clock report        82        PASS, below
==================  ========  =============================================================

The routed repair (from build/flow/main/reports/5_3_eco_r1.rpt and 5_3_eco_r2.rpt):

=====  ===========================================  ============================  ========
Round  Judged                                       Repaired                      Time (s)
=====  ===========================================  ============================  ========
1      setup +99.1 ps; hold -12.4 ps at one         237 function and 10 shift     7,074
       endpoint; row_ready hold 91.2 ps against     hold buffers, 8 scan port
       its floor of 98.1                            buffers; row_ready's output
                                                    buffer BUFx2 LVT to BUFx24
                                                    SLVT, its inverter INVx1
                                                    SLVT to LVT;
                                                    clock_mean_delay_0 BUFx4 to
                                                    BUFx12 (SLVT)
2      setup +99.2 ps, hold +9.3 ps FF in func and  judged only: both headrooms   183
       shift; register mean 257.7 and 176.0 ps;     above the route allowance
       worst port group +1.7 ps above its floor
=====  ===========================================  ============================  ========

Round 1's port balance took row_ready from +20.5 and -7.9 ps to +1.3 and +1.0 ps above its
setup and hold floors raised by the route allowance (474 choices timed). Its trunk search
then kept clock_mean_delay_1 (BUFx16f) and moved clock_mean_delay_0, for an estimated
mean of 257.2 and 175.6 ps and the worst port group 1.8 ps above its floor; the balance
after it had nothing to do. Round 1's router stopped once more on
``u_scheduler.lane1.s8_result[18]`` SI (DRT-1231), as in the third and fourth layouts,
and routed clean after the nets around that pin were cleared (passes 3525, 1141, 1073,
31, 0). That stop and its restart took most of the round's time; it is not yet avoided.

Clock report on the final layout
--------------------------------

From runs/clock_1_2_fifth.txt (``scripts/clock_report.tcl``, extracted parasitics):

========================================  ============  ===========  ======
Figure                                    This run      Limit        Result
========================================  ============  ===========  ======
insertion delay at SS                     308.9 ps      350.0 ps     PASS
skew at SS                                58.7 ps       -            -
register mean at SS                       257.7 ps      253.8 +/-5   PASS
register mean at FF                       176.0 ps      175.5 +/-5   PASS
row inputs setup / hold at the 1.1 mean   156.1/16.0    118.8/11.3   PASS
row output setup / hold at the 1.1 mean   242.2/103.3   240.5/98.1   PASS
result input setup / hold                 120.9/23.6    97.4/15.0    PASS
result outputs setup / hold               283.7/52.2    280.0/44.7   PASS
macro gate stage delay at SS              44.7-47.2     -            -
macro gate output transition at SS        70.9-72.5     227 ps       -
hold at the macro inputs at FF            9.6 ps min    6.0 ps       PASS
========================================  ============  ===========  ======

The floors are the 1.1 figures less 5 ps, the row inputs' hold its 1.1 figure (the
clock report's rule). The row output's setup keeps 1.7 ps above its floor and is the
group nearest to it; the mean at SS is 3.9 ps late, 1.1 ps inside the window. A later
repair of this layout has little room on either.

The macro gates' output transition is printed by the clock report and not judged there;
every one is under the macro's 227 ps limit of the specification.

Setup against 1.1: +99.2 ps at SS against +88.5 ps, a gain of 10.7 ps; no loss over
20 ps calls for a list of paths.

The layout picture is runs/flow_1_2_fifth_final.png.

Rebuild from a clean clone
--------------------------

A clean clone of commit bd4fa34 with an empty build ran ``make
build/flow/main/5_1_grt.odb NUM_CORES=12``, synthesis to global route. Its netlist
equals this run's but for the source paths in the attributes, and the DEFs written from
its register-clone, clock-tree and global-route databases equal those of this run's
byte for byte (the databases themselves hold the checkout's paths). The detailed route,
the routed repair and the final stage were not rebuilt there; the release run does that.
