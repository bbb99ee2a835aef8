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

The routed repair finished
--------------------------

The third attempt of that rerun ended with 0 violations in its seventh pass and
wrote the repaired database just before the session closed. In the next session the
stage's second round was run by hand on it, with the stage's own extraction and
judgement scripts: function hold +8.8 ps at FF and +28.3 ps at SS, shift hold +8.8 ps
at FF, setup +83.8 ps at SS, so the round would have ended ``clean`` and the stage
would have taken the database as it was. The same clone was then brought to commit
d84350a (flow inputs unchanged since df22c1b), ``make handoff`` wrote the views, and
those views were committed in d84350a with ``[[rebuilt]]`` entries. A clean
``make signoff`` at d84350a was started, and ``make signoff`` ran on this build at the
same time to judge the layout it would reproduce.

Every project script passed on that layout (floorplan checks, scan shift, four-state,
worst paths, and all 16 port groups of the model check within 5 ps), and sign-off
failed on two checks::

   FAIL  clocks   14 of 16 items passed
         fail slew/func/TT: 71.995 ps (at most 60), u_core_reset.stage[0]$_DFF_P_/CLK; 1 of 10745 pins over
         fail slew/shift/TT: 71.995 ps (at most 60), u_core_reset.stage[0]$_DFF_P_/CLK; 1 of 10745 pins over
   FAIL  record   19 of 20 items passed
         fail setup_slack_ns: 0.08388, recorded as 0.063196 (within 0.0189)
   SIGNOFF FAIL bosham_ppu (not signed off): 29 passed; failed: clocks, record

The record miss is the expected one of a layout whose setup moved by more than 2% of
the period (+83.9 ps against +63.2 ps), which the run of record renews with
``--record``. Hold read +8.8 ps at FF in both modes, so the 6 ps goal passed, and so
did ``rebuilt`` with the committed views and the two faults planted outside a release.

The clock slew miss is a cause of the pin plan. The first stage of the core reset
synchronizer now sits beside the reset pins on the south edge, far from every other
register, and the tree builder left it on a net of the trunk's fourth level, 105.4 um
from its BUFx16f driver. Its clock pin read 102.6 ps at SS on the clock tree stage's
placement parasitics. Because the clean run at d84350a would have built the same
layout, it was stopped in its detailed route. Commit 376c022 gives every clock sink
farther than 60 um from its driver a BUFx8 buffer halfway along its wire. On the same
placement that sink then read 32.4 ps at SS, and the worst clock pin of the tree
51.5 ps. The same commit lets the routed repair fall back to a full reroute after a
third router stop, rather than fail, and removes the views of d84350a until a run at
376c022 writes them again.
