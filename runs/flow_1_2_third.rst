Flow run main of release 1.2, third layout of the gated RTL
============================================================

This run rebuilds the gated RTL from global placement in ``build/flow/main`` of the
working checkout on twelve threads, with the flow of commit d659c72: the port groups are
balanced inside the routed repair round and at global route, and the scan stitch keeps a
synchronizer's first stage off the end of the mixed chain's pclk segment. Synthesis and
the floorplan are those of the earlier 1.2 layouts, whose inputs had not changed. It ran
as ``make signoff NUM_CORES=12``, which stopped at the clock report on the final layout
(below). The hand-off and the checks then ran with ``make -o
build/flow/main/6_final_clock.ok signoff NUM_CORES=12``.

Stages
------

==================  ========  =============================================================
Stage               Time (s)  Result
==================  ========  =============================================================
placement to clone  469       53% utilization; chain 3's pclk segment ends on a spare flop
                              ahead of the lockup latch ("1 chain ends moved off
                              synchronizer first stages")
clock tree          316       2 trunk delay buffers (BUFx4 and BUFx16f SLVT), register mean
                              272.3 ps at SS against 271.9 ps of 1.1 at this stage; 4,811
                              hold buffers; setup +95.0 ps SS
global route        329       no overflow; setup +70.0 ps SS; hold +10.0 ps FF in func,
                              +8.9 ps in shift; no port group under its floor
detailed route      4,823     0 violations
routed repair       6,566     two rounds, below
final               238       54,572 cells, SLVT 3,139 (5.8%), setup +99.2 ps SS, hold
                              +9.3 ps FF, static drop 2.10% and 2.30% at the flow's default
                              activity
==================  ========  =============================================================

The routed repair:

=====  ===========================================  ============================  ========
Round  Judged                                       Repaired                      Time (s)
=====  ===========================================  ============================  ========
1      setup +99.1 ps; hold -12.4 ps at one         237 function and 10 shift     6,401
       endpoint (u_tree.line_parent_id[2][2] SI),   hold buffers, 8 scan port
       212 under the 10 ps margin; row_ready hold   buffers; row_ready's output
       91.2 ps against its floor of 98.1            buffer to BUFx4 LVT, its
                                                    inverter to INVx1 LVT
2      setup +99.2 ps, hold +9.3 ps FF in func,     judged only                   97
       +8.9 ps in shift; no port short
=====  ===========================================  ============================  ========

The port balance in round 1 timed 62 choices on row_ready's chain and left it +0.4 ps
above its setup floor and +0.6 ps above its hold floor. Round 1 routed 942 nets (442 of
them beside new or resized cells) and took 6,401 s, because the router stopped once, 44
minutes in, on a pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_scheduler.lane1.s8_result\[18\]$_DFF_P_/SI does not have access point
   Router stopped on 1 pins without an access point, cleared 9 more nets
   Detailed route violations by pass: 3482, 1144, 1076, 33, 0

The second attempt routed clean. From placement to the final stage the run took 3 h 44
min, against 6 h 6 min for the second layout, which needed four rounds and a port balance
stage.

Clock and port margins
----------------------

The clock report on the final layout (runs/clock_1_2_third.txt) **fails** on the register
mean at SS:

.. code-block:: text

   Register mean against release 1.1 (ps, within 5.0 ps)
   corner  this layout      1.1    shift result
   SS            258.9    253.8     +5.1   FAIL
   FF            176.4    175.5     +0.9   PASS
   FAIL: register mean 258.9 ps at SS is +5.1 ps from the 1.1 figure of 253.8 ps

Every other figure passes: insertion delay 310.2 ps at SS (limit 350 ps), skew 58.8 ps,
macro gate stage delay 44.7 to 47.2 ps with output transitions of 70.9 to 72.5 ps, worst
hold at the 720 timed macro inputs +9.6 ps at FF in both modes, and every port group at
or above its floor:

=================  ======  ================  ==========  ======
Ports              Check   At the 1.1 mean   1.1         Result
=================  ======  ================  ==========  ======
row inputs         setup   157.1             123.8       pass
row inputs         hold    15.5              11.3        pass
row output         setup   243.4             245.5       pass
row output         hold    99.6              103.1       pass
result input       setup   121.7             102.4       pass
result input       hold    23.2              20.0        pass
result outputs     setup   282.6             285.0       pass
result outputs     hold    52.6              49.7        pass
=================  ======  ================  ==========  ======

The trunk delay buffers are chosen at the clock tree stage against 1.1's mean at that
stage (271.9 ps). From there to the final layout, 1.1's mean fell by 18.1 ps, and the
gated tree's by 13.9 ps in the second layout (272.3 to 258.4 ps) and 13.4 ps here (272.3
to 258.9 ps), in the clock report's figures. The gated tree therefore ends 4.6 and 5.1 ps
late when its clock tree stage matches 1.1. The cause is in the flow, and no setting of this run was changed for it: the
mean is matched at the one stage where the tree is built, while the figure that counts is
the final one. A fix is to balance the mean again in the routed repair round, where the
port groups are already balanced on extracted parasitics, by resizing the two trunk delay
buffers toward 253.8 ps with the port floors held. That has not been written or run.

Timing
------

Setup reads +99.2 ps at SS against +88.5 ps of 1.1, and hold +9.3 ps at FF in func and
+8.9 ps in shift, on the last round's extraction (the flow's figures; sign-off's are in
runs/signoff_1_2_third.rst).

Layout
------

``runs/flow_1_2_third_final.png`` is the final layout.
