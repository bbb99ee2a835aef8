Flow run main: clock tree and global route
==========================================

The clock tree and global route of run main were built from the placed
database of the same run (``runs/flow_main.rst``) with the stage scripts of
commit 22caf14. Parasitics are estimated from placement after the tree and
from the global routes after routing, with 5% derates.

Commands
--------

::

   make FLOW_RUN=main NUM_CORES=6 flow-route

Clock tree
----------

The tree is built from SLVT buffers with clock wires estimated on M5, and the
ten SRAM clock pins hang on the register tree. ``scripts/clock_report.tcl``
reads the insertion delay at SS to every register and SRAM clock pin::

   branch                                            sinks     min    mean     max
   SRAM macros                                          10   266.6   272.1   277.5
   u_challenges.entry gates                           1488   290.4   313.2   323.5
   u_row_buffer.g_gate\[1\].u_bank_gate                507   295.7   307.6   326.7
   u_scheduler.lane0.lane_clock_gate                   797   278.8   285.0   293.9
   ungated registers                                  3598   276.6   308.7   322.2
   all core clock pins                               10664   266.6           326.7
   Insertion delay 326.7 ps against a limit of 350.0 ps, skew 60.0 ps

The limit of 350 ps is met with 23.3 ps to spare, above the 300 ps that the
plan aimed at. The latest sinks sit behind the second row bank's gate and the
challenge gates, which lie in the north-west.

Timing after the tree and after global route
--------------------------------------------

===================  ==============  ==============  ===============  ===============
Step                 SS setup (ps)   SS hold (ps)    FF setup (ps)    FF hold (ps)
===================  ==============  ==============  ===============  ===============
tree built           81.1            -52.6           251.4            -45.1
after repair         57.9            9.0             238.6            -11.1
global routes        68.7            5.4             252.4            -15.6
after repair         68.7            18.4            250.6            2.4
===================  ==============  ==============  ===============  ===============

TNS is 0 at every corner after the last repair. The cell count rose from
50,195 to 55,907 (hold buffers, mostly at the SRAM inputs, and the tree),
with SLVT at 4.1% of cells.

Global route
------------

No overflow after the first pass or after repair. The final congestion
report gives 33.2% usage on M2, 31.5% on M3, 15.6% on M4 and 10.7% on M5; the
wire length is about 339,400 um, 71% of it on M2 and M3.

Not run here: detailed route, fill, GDS, extraction and the sign-off checks.
