Clean make signoff at commit 1ff6220: stopped in the routed repair
===================================================================

``make signoff SIGNOFF_RECORD=--record`` ran once in a clean clone of commit 1ff6220,
placed beside the locked limits, with ``build`` a link to an empty folder. The commit
holds the fixed pin plan, the shift hold repair with scan_en free at global route, the
routed repair in rounds with extraction in a session of its own, the 10 ps hold margin
with its 6 ps sign-off goal, and the new record scripts. The run reached the routed
repair and stopped there, so it wrote no GDS and ``signoff run`` did not start. It is
not a run of record.

Stages
------

==================  ========  =============================================================
Stage               Time (s)  Result
==================  ========  =============================================================
floorplan           -         397 pins fixed to the plan (west 258, east 35, north 83,
                              south 21), core 208.224 x 138.780 um, 53.0%
clock tree          152       setup +69.4 ps SS, hold +8.0 ps FF; 4,416 endpoints, 2,245
                              hold buffers; insertion 308.9 ps at SS, skew 59.7 ps
global route        296       setup +68.9 ps SS; function hold +10.0 ps FF (372 endpoints,
                              374 buffers); shift hold +9.8 ps FF (46 endpoints, 374
                              buffers); 58,473 cells, no overflow
detailed route      3,790     17,948, 2,406, 1,575, 65, 2, 2 and 0 violations
routed repair       7,628     stopped with 1,897 violations (below)
==================  ========  =============================================================

With scan_en free, the shift pass at global route found 46 endpoints behind the clock
gates, where the earlier flow (scan_en held high) had found 3 and added 20 buffers.

Routed repair
-------------

The first round extracted the routed database in a session of its own and read it::

   routed_function ss setup WNS    105.7 ps
   routed_function ff hold  WNS     -9.9 ps  TNS  -11.9 ps   (2 endpoints)
   routed_shift    ff hold  WNS      9.8 ps

Against the earlier build (runs/signoff_repair.rst: -14.2 ps at FF on 71 endpoints,
and the 43 shift endpoints at -77 ps that only sign-off had seen), hold before repair
was close to met. The round added 8 port buffers and 394 functional hold buffers on
386 endpoints below 10 ps, and none in shift (639 and 389 before). The incremental
global route rerouted 736 nets.

The route of the changed nets then failed three ways in one session:

1. At 40% of its first pass the router stopped with
   ``[ERROR DRT-1231] Pin u_challenges.entry\[20\].delta_value\[5\]$_DFF_P_/D does not
   have access point``. The stage cleared the nets on and beside that flop and routed
   again in the same session.
2. The second attempt ended its first two passes with 5,077 and 1,897 violations and
   stopped in the third with DRT-1231 on ``u_scheduler.lane0.s1_a\[25\]$_DFF_P_/SE``.
3. The third attempt read 5,827, 2,627, 2,519 and 1,911 violations, and then exactly
   1,897 in each of the remaining 60 passes. The stage printed its fallback and
   destroyed every signal wire, and the full reroute read 20,090, 4,405, 3,457, 2,012 and
   1,912 violations and then again exactly 1,897 until its last pass.

The count that no pass changed equals the second attempt's count when it stopped, and
it survived the removal of every signal wire. This points to state that the router kept
from the stopped attempt within the session: its markers (497 shorts, 769 metal spacing, 428
end-of-line keep-out and others, spread over the whole die, a third of them against
VDD or VSS) were never checked again. The extraction apart worked as intended. The
first pass of the incremental route read 5,077 violations, where the old stage, which
extracted in the routing session, had read hundreds of thousands.

Fix
---

Commit df22c1b routes each attempt in a child session that reads the repaired,
unrouted database. After a stop, the stage clears the nets on and beside the named pin
in that unrouted database and starts a new child, and the full reroute, if needed,
also starts from a fresh session. The clean run has to be repeated at a commit that
holds this fix.

Routed repair again at commit df22c1b
-------------------------------------

The same clone was brought to commit df22c1b and ``make signoff`` was started again,
so that only the routed repair and the stages after it were redone. This build is
made in steps and is not a run of record. The repair round read and added exactly
what the first run had (386 endpoints, 394 hold buffers). Each route attempt then ran
in a child session from the unrouted database:

1. The first attempt stopped with DRT-1231 on the same D pin of
   ``u_challenges.entry\[20\].delta_value\[5\]``, at 40% of its first pass.
2. The second, with the nets on and beside that flop cleared, read 3,910 and 730
   violations in its first two passes, and stopped in the third with DRT-1231 on the
   same SE pin of ``u_scheduler.lane0.s1_a\[25\]``.
3. The third, with the nets on and beside that flop cleared too, read 3,922, 730, 622,
   9, 1 and 1 violations in its first six passes, and was still routing when the
   session ended, so this rerun has no result of the repair round, no final layout and
   no sign-off verdict either.

A fresh session therefore converges where the session of the first run had stuck
(730 against 1,897 after two passes). The router still stops on a pin of a cell
beside a new hold buffer, where the old access point is no longer valid, and clearing
the wires there only moves on to the next such pin. Keeping new cells one site away
from their neighbours in the repair's legalization, or making the router compute
those cells' access again, is the next change to try. It has not been tried.
