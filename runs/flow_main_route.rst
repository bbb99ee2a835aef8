Flow run main: detailed route
=============================

Detailed routing of run main ran from its global-route database with the stage
script of commit 22caf14. A first attempt on six threads was stopped by hand
after one pass, when the rest of the flow still looked out of reach in the
session. The clock-trunk driver was then renamed (commit 04c6f3b), which
rebuilt the clock tree and global route with the same figures, and the route
ran again on twelve threads to the end.

Commands
--------

::

   make FLOW_RUN=main NUM_CORES=12 flow-route

Result
------

The router converged in seven passes and 46 minutes (8 h of CPU, 26.8 GB at its
peak) to no violation, and the antenna check found none::

   pass 0   18288 violations
   pass 1    2680
   pass 2    1651
   pass 3      62
   pass 4       1
   pass 5       1
   pass 6       0
   Detailed route violations: 0
   Antenna violations: 0 nets

The first pass left 61% of its violations on M2 (end-of-line keep-out,
rechecks and shorts), where the standard-cell pins sit and the global router
had placed a third of its demand; the repair passes cleared them without a
change of settings. The routed wire length is 347,900 um: M2 28%, M3 40%,
M4 17%, M5 10%, M6 1%, M7 under 1%, nothing above M7.

Not run here: timing on extracted parasitics, fill, GDS and the sign-off
checks. The first attempt's pass-0 table is the same as this run's.
