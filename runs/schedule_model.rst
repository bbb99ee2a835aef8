Scheduler cycle model runs
==========================

The cycle model (``model/schedule_model.py``) follows the scheduler cycle by
cycle at LANES = 4. It covers row issue at phase 0 on the static lane map, the
level-1 path on lane 1, and the tree engine of ``rtl/ppu_tree.v`` with its
first wave on lane 2 and its second wave on lane 3 ten cycles later. It also
models the slot states, one write queue per coefficient macro and the two
256-row banks of the row buffer. The row stream is always valid and res_ready
is always high. The schedule does not depend on data, so the model carries
none.

The engine selects the lowest ready level first, as the RTL does. The
highest-first order is kept as an option (``--policy highest``) only to
reproduce the runs that rejected it. The engine timing is taken from the RTL
and is listed below, so that you can check a model trace (``--trace``)
against a waveform.

=========================  ==========================================================
Event                      Cycle in the model and the RTL
=========================  ==========================================================
node ready                 two cycles after the push or release that completes it
node selection             while no other selected node waits for the fetch
first child read           two cycles after selection, or in the cycle after the
                           last granted read of the node before
left word read             only while fewer than 4 word pairs lie between their
                           left read and their last first-wave op
first-wave op              at least 5 cycles after the read of the right word of
                           its pair, one op a cycle in pair order
node complete              when its last word is pushed into the write queue
child slot free            when the read of its last word is granted
level-1 slot seen free     by the row issue two cycles after its release
write queue                pushed in cycle c, written from c+1, ahead of any read
                           of the same macro
row data                   3 cycles from acceptance to the bank, 4 from bank read
                           to the row read register
=========================  ==========================================================

For LANES = 3 and 5 there is no RTL. The model then uses a per-cycle
reservation table (``pooled`` mode): u and v at issue, w at +10, f at +20 and,
for an odd row, the level-1 ops at +31 and +32, each on any free lane. A row
issues at least ceil(10/LANES) cycles after the previous one. A first-wave op
may issue in cycle c only if a lane is free in c and, when it has a
second-wave op, also in c+10. The fetch and selection timing is the one above.

Check against the RTL
---------------------

The tree testbench was built as in ``tests/tree/run.sh`` with
FIRST_LEVEL = 2 and run in row mode with ``+seed=4 +ready=100``, with the
planned slot counts and write-queue depth 4. Its cycle count is 4 cycles above
the model's count from the first row issue at every n, which is the start
offset of the testbench. The peak slot use, the longest slot hold and the
cycles that a level waited for its own slot agree at every level, and so do
the first-wave and second-wave op counts and the write-queue and pair-queue
peaks.

==  ===================  ======================
n   Testbench cycles     Model, from first row
==  ===================  ======================
8   1,088                1,084
12  12,782               12,778
16  197,292              197,288
20  3,146,618            3,146,614
24  50,332,760           50,332,756
==  ===================  ======================

Commands
--------

The commands were run from the repository root, three at a time. Each
``schedule_model.py`` command also had ``--json build/model2/results.jsonl``.

.. code-block:: sh

   python3 model/schedule_model.py --lanes 4 --log-rows 8 12 24
   python3 model/schedule_model.py --lanes 4 --log-rows 9 10 11 13 14 15 16 17 18 19 20 21 22 23 --expect-interval 3
   python3 model/schedule_model.py --lanes 4 --slots 256 --log-rows 8 12 24
   python3 model/schedule_model.py --lanes 4 --slots 256 --log-rows 16 20
   python3 model/schedule_model.py --lanes 4 --slots 16,8,4,4,2 --log-rows 8 12 16 24
   python3 model/schedule_model.py --lanes 4 --slots 2 --log-rows 8 12 24
   python3 model/schedule_model.py --lanes 4 --policy highest --slots 16,8,4,4,2 --log-rows 8 12 24
   python3 model/schedule_model.py --lanes 4 --policy highest --log-rows 8 12 24
   python3 model/schedule_model.py --lanes 4 --policy highest --slots 256 --log-rows 8 12 24
   python3 model/schedule_model.py --lanes 3 5 --log-rows 8 12 24
   python3 model/schedule_model.py --lanes 3 --mode reserved --level1-offsets 31,33 --log-rows 8 12 24
   python3 model/schedule_model.py --lanes 5 --slots 256 --first-wave-width 2 --log-rows 8 12
   verilator --binary --timing --assert -j 2 -O3 -Wno-fatal -Wno-lint -Wno-style \
       --top-module tree_tb -GFIRST_LEVEL=2 -Mdir build/model2/rtl_tree/obj -o tree_tb \
       tb/models/fakeram_256x64.v tb/models/icg_cell.v rtl/ppu_sram_256x64.v \
       rtl/ppu_clock_gate.v rtl/ppu_mac_lane.v rtl/ppu_challenges.v rtl/ppu_coef_store.v \
       rtl/ppu_tree.v tests/tree/tree_glue.sv tests/tree/tree_tb.sv
   for n in 8 12 16 20 24; do build/model2/rtl_tree/obj/tree_tb +levels=$n +seed=4 +ready=100; done

Every instance was simulated whole, from the first row to the last
coefficient, and each run checked that every node, op and coefficient word
passed through exactly once. An n = 24 run takes 4 to 6 minutes in Python.

Results at LANES = 4
--------------------

The row interval is the issue interval from row 256 to the last row (from
row 0 at n = 8). The accepted-row interval, measured between the first rows
of the third and last bank fills, agrees with it to within 0.001 at n = 24
and within 0.01 at n = 12. The first-wave share is the share of cycles in which lane 2 issues
an op between those two rows, followed by the most ops issued in any 96
cycles.

==========  ==  ========  ================  =============  ===========  ==============
Slots       n   Interval  Peak slots 1-5    Level-1 hold   Queue C0/C1  First-wave
==========  ==  ========  ================  =============  ===========  ==============
32,8,4,4,2  8   3.000     11, 5, 3, 2, 2    66 of 192      2, 2         0.538, 71
32,8,4,4,2  12  3.000     12, 6, 4, 3, 2    71 of 192      2, 3         0.662, 83
32,8,4,4,2  24  3.000     16, 8, 4, 4, 2    92 of 192      2, 3         0.667, 87
16,8,4,4,2  16  3.000     14, 8, 4, 3, 2    83 of 96       2, 3         0.666, 83
16,8,4,4,2  24  3.000     16, 8, 4, 4, 2    92 of 96       2, 3         0.667, 87
256         8   3.000     11, 5, 3, 2, 2    66             2, 2         0.538, 71
256         12  3.000     12, 6, 4, 3, 2    71             2, 3         0.662, 83
256         16  3.000     13, 8, 5, 3, 2    77             2, 3         0.666, 83
256         20  3.000     15, 8, 5, 3, 3    86             2, 3         0.667, 84
256         24  3.000     18, 12, 7, 4, 5   103            2, 3         0.667, 86
==========  ==  ========  ================  =============  ===========  ==============

The level-1 hold runs from the even row's issue to the parent's read of the
slot, against the 6 S_1 cycles in which the slot must turn over. With the
planned counts every n from 9 to 23 also gives 3.000, with peaks at or below
those of n = 24. Levels 6 and up never hold more than 2 slots except with 256
slots at n = 20 and 24, where level 6 reaches 3. Lanes 0 to 3 are busy in
1.000, 0.667, 0.667 and 0.333 of the cycles at n = 24.

What the runs settle
--------------------

Selection order. The RTL selects the lowest ready level, and the model does
the same by default. Highest first is rejected, because after each deep
cascade it leaves level-1 nodes waiting and the level-1 slots fill up:

==============================  =======  =======  =======  ======================
Highest first, slots            n = 8    n = 12   n = 24   Peak slots 1-5, n = 24
==============================  =======  =======  =======  ======================
16,8,4,4,2                      3.0000   3.0023   3.0083   16, 8, 4, 3, 2
32,8,4,4,2                      3.0000   3.0000   3.0002   32, 8, 4, 4, 2
256                             3.0000   3.0000   3.0000   50, 13, 6, 4, 3
==============================  =======  =======  =======  ======================

An earlier version of the model selected a node only after the previous
fetch had ended, let an op issue 3 cycles after its read and marked a node
complete at the macro write. With highest first it gave 3.027 at n = 12 and
3.038 at n = 24 with 16 level-1 slots, and it needed 67 level-1 slots for
3.000. Those figures led to the change of order. They do not describe the RTL.

Slot counts. S_1 = 32, S_2 = 8, S_3 = S_4 = 4 and 2 above sustain 3.000 at
every n from 8 to 24. They take 190 words in C1 and 198 in C0. Level 1 peaks
at 16 and holds a slot at most 92 of its 192 cycles. Levels 2, 3 and 5 fill
their slots, so a ready node there waits for its own slot (4,779, 78,485 and
36,163 cycles at n = 24). No row is lost to these waits: the instance takes
50,333,020 cycles, exactly as with 256 slots per level. The 256-slot peaks
are therefore what lowest first takes when nothing limits it, not what it
needs. The former count S_1 = 16 also gives 3.000 at every n that was run, but
it reaches 16 of 16 at n = 24 and holds a slot 92 of its 96 cycles, so the
doubled count gives the margin.

Write-queue depth. No LANES = 4 run holds more than 3 words in the C1 queue
or 2 in the C0 queue, and at most 3 words are pushed in one cycle. A depth of
4 leaves one entry spare, and no run overflowed it. The pair queue holds at
most 3 of its 4 pairs in every LANES = 4 run.

Lane count. These runs use lowest first and the planned counts unless noted.

=========================================  =======  =======  =======
Setting                                    n = 8    n = 12   n = 24
=========================================  =======  =======  =======
LANES = 5, reservation rule                2.133    2.673    2.719
LANES = 5, two first-wave ops, 256 slots   2.161    2.265    not run
LANES = 3, reservation rule                4.314    4.496    4.490
LANES = 3, held row lanes, out1 at +33     4.000    4.000    4.000
=========================================  =======  =======  =======

Five lanes cannot sustain 2 cycles a row. At that period the 2.0 first-wave
ops a row need the single op generator in every cycle, so any fetch wait puts
the engine behind, and the level-1 slots fill (32 of 32 at n = 12). Even two
first-wave ops a cycle with 256 slots per level give 2.27 at n = 12. Three
lanes cannot sustain 4 cycles a row with the
planned offsets. With rows exactly 4 cycles apart, phase 0 holds u and v of
one row, f of the row five before it and, every other period, out1 of an odd
row at +32, which is 4 ops for 3 lanes. When the row pattern keeps its lanes
in every period (``--mode reserved``) and out1 moves to +33, 3 lanes give
4.000. The earlier model version, with highest first, gave 2.486, 2.897 and
2.905 for five lanes and 4.133, 4.155 and 4.154 for three. Four lanes remain
the only count that the RTL implements.

Two slots per level. With S_t = 2 at every level and lowest first, the row
interval is 14.141, 14.293 and 14.303 at n = 8, 12 and 24, because each even
row waits for one of two level-1 slots. The earlier version, with highest
first, gave 14.118, 14.252 and 14.262.

Not simulated
-------------

- Gaps in row_valid, res_ready held low, resets, APB traffic and the lane
  diagnostic.
- The ingress and the row buffer beyond the two latencies in the first table.
- The result egress past the tree. The cycle counts end when the tree hands
  c_n to the egress.
- The registered challenge selections, which are assumed to be loaded one
  cycle ahead.
- For LANES = 3 and 5, any difference between lanes. The pooled lanes have no
  forwarding limits, and the fetch and op generator are assumed to be those
  of the four-lane RTL.
- The model is compared with the RTL only through the runs above. A later
  change to the tree timing needs the comparison repeated.
