Flow run main of release 1.2, second layout of the gated RTL
=============================================================

This run rebuilds the gated RTL of commit d0490ba from global placement, in
``build/flow/main`` of the working checkout on twelve threads, with the scan chains
stitched by clock branch (commit 72e93bb), the port margins of design review G4 held in
repair (commit d5e8d39) and the port balance stage (commit 285cea0). Synthesis and the
floorplan were those of the first layout (runs/flow_1_2.rst), whose inputs had not
changed. Placement ran as ``make flow-clone``, the rest as ``make signoff`` up to the
routed repair, and the port balance stage and the final stage as ``make flow-final``,
since the stage was written while the routed repair ran. It is a development run: its
views and base-layer digest are not committed, because the flow is changed after it
(section Time below).

Stages
------

==================  ========  =============================================================
Stage               Time (s)  Result
==================  ========  =============================================================
placement to clone  about 480 utilization 51.68%; 318 to 325 links between clock branches
                              in the eight chains (first layout: 4,648)
clock tree          314       2 trunk delay buffers, register mean 272.3 ps at SS; 4,805
                              hold buffers (first layout: 9,524); setup +95.0 ps SS
global route        333       no overflow; setup +70.0 ps SS; hold +10.0 ps FF in func,
                              +8.9 ps in shift
detailed route      5,058     0 violations
routed repair       13,158    four rounds, below
port balance        2,741     row_ready's inverter and output buffer resized, 24 nets
                              routed again, 0 violations
final               288       54,591 cells, SLVT 3,143 (5.8%), setup +95.8 ps SS, hold
                              +10.0 ps FF, static drop 2.10% at the flow's default activity
==================  ========  =============================================================

The routed repair:

=====  ===========================================  ============================  ========
Round  Judged                                       Repaired                      Time (s)
=====  ===========================================  ============================  ========
1      setup +94.8 ps; hold -13.2 ps at one         225 function and 26 shift     5,704
       endpoint; row_ready hold 85.1 ps against     hold buffers, 8 scan port
       its floor of 98.1                            buffers
2      hold +9.6 ps FF; row_ready setup 239.5 ps    3 cells resized for setup     3,957
       against 240.5, result outputs 280.9 ps
       against 280.0
3      row_ready hold 96.9 ps against 98.1          15 hold buffers (row_ready    3,228
                                                    could not be held within its
                                                    setup floor)
4      setup +95.8 ps, hold +9.4 ps FF, +8.3 ps     judged only                   118
       in shift; row_ready hold 97.1 ps
=====  ===========================================  ============================  ========

Each route after a round took 40 to 95 minutes for 10 to 870 nets, as the router passes
over the whole die (pass 0 alone left 430 to 2,848 violations to clear). Rounds 2 and 3
chased one port: setup and hold repair traded row_ready's setup and hold. The port
balance stage timed 152 choices of one or two cells on row_ready's chain (flop, hold
buffer, inverter, output buffer) and kept INVx1 SLVT and BUFx4 SLVT for the inverter and
the output buffer: +2.8 ps of setup and +4.3 ps of hold above the floors on its own
extraction.

Clock and port margins
----------------------

The clock report on the final layout (runs/clock_1_2_second.txt) passes:

========================================  ==============  ==============
Figure                                    1.1             This run
========================================  ==============  ==============
insertion delay at SS                     297.7 ps        308.2 ps
skew at SS                                74.5 ps         56.5 ps
register mean at SS and FF                253.8, 175.5    258.4, 176.1
macro gate stage delay at SS              -               44.7 to 47.3 ps
macro gate output transition at SS        -               70.9 to 73.1 ps
macro clock pins at SS                    223.3 to 253.4  277.8 to 308.2 ps
worst hold at the 720 timed macro inputs  -               +10.0 ps at FF, both modes
========================================  ==============  ==============

=================  ======  ================  ==========  ======
Ports              Check   At the 1.1 mean   1.1         Result
=================  ======  ================  ==========  ======
row inputs         setup   156.3             123.8       pass
row inputs         hold    19.2              11.3        pass
row output         setup   241.6             245.5       pass
row output         hold    103.1             103.1       pass
result input       setup   123.1             102.4       pass
result input       hold    23.3              20.0        pass
result outputs     setup   283.4             285.0       pass
result outputs     hold    51.7              49.7        pass
=================  ======  ================  ==========  ======

The 1.1 figures are the clock report's own on the 1.1 release build with the SDC read
after the SPEF (runs/clock_1_1_reread.txt). The register mean is +4.6 ps from 1.1 at
SS, 0.4 ps inside its window. ``row_ready`` keeps its setup only 1.1 ps above the floor.

Timing
------

Setup reads +95.8 ps at SS against +88.5 ps of 1.1, hold +10.0 ps at FF in func and
+8.3 ps in shift on the last round's extraction (flow's figures; sign-off's are in
runs/signoff_1_2.rst).

Time
----

From global placement to the final stage the run took 6 h 6 min, of which 3 h 39 min in
the routed repair and 46 min in the port balance. With synthesis and the checks of
``make signoff`` a clean release run would take over eight hours. The flow after this
run therefore balances the ports in the routed repair round itself and at global
route, so that a round repairs and routes once, and drops the separate stage; that
flow has not yet run.

Layout
------

``runs/flow_1_2_second_final.png`` is the final layout.
