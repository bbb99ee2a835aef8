Flow run main: first detailed route, stopped
============================================

Detailed routing of run main started from its global-route database with the
stage script of commit 22caf14 and six threads. The first pass took 21.6
minutes (2 h 6 min of CPU, 22.4 GB at its peak) and left 18,288 violations::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    153      0    124      0      6      0
   EOL                  0    883      0    160      0    105      0      2      0      1
   Metal Spacing      102    405      0   1900      0    291      0     82      0     12
   Recheck              6   3368      0   1961      0    300      0     36      0      4
   Short                0   1550     42    275     26    181     15     89      4     10
   eolKeepOut           0   5022      0    573      0    573      0     24      0      3
   Total wire length = 350092 um.

The first repair pass had brought them to 13,792 at 30% after eight minutes
when the run was stopped by hand, because the remaining passes, the GDS and a
whole sign-off run could not finish inside the session. No routed database was
written, so no routed figure exists yet.

Diagnosis so far: 61% of the violations are on M2 (end-of-line keep-out,
rechecks and shorts), where the global router had placed 33% of its demand and
the standard-cell pins sit. M4 to M7 carry little (M5 10.8%, M6 2.5%, M7 0.9%).
The next run should lower the global router's M2 capacity so that more of the
demand moves to M4 and M5 before detailed routing, and judge the change at
global route by the M2 usage and at the first detailed pass by its count, with
more threads for this stage alone.
