Mutant survivors
================

The mutants check of sign-off changes one bit of the RTL at a time and counts a
change as caught when a run of the top-level testbench fails or hangs. The
testbench judges only from the ports and registers, so a survivor either needs a
better test or changes nothing that the specification lets you see. This record
covers the survivors on the RTL after the lane restructuring, the two scenarios
that the testbench gained against them, and why the others stay. The RTL was not
changed.

Command
-------

Both runs drew the same mutants (default seed) and used the command below, the
first with ``--out build/signoff/mut_verif_before``.

.. code-block:: sh

   signoff run signoff/bosham_ppu.toml --only mutants -j 4 --out build/signoff/mut_verif

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 272 s

Score
-----

==================  =========  ==============  ==============
Draw                Bar        Before          After
==================  =========  ==============  ==============
All modules         26 of 30   28 of 30        28 of 30
Control logic       14 of 20   14 of 20        15 of 20
==================  =========  ==============  ==============

Survivors
---------

The numbers are those of the draw. The verdicts are explained below the table.

======  ===============================================================  =============================
Mutant  Change                                                           Verdict
======  ===============================================================  =============================
24      ``ppu_tree.v:709``, the core reset of ``line_end`` lost          Stays, flushed by any reset
                                                                         of the minimum length
29      ``ppu_tree.v:334``, bit 2 of ``own_slot_wide * OWN_WORDS``       Stays, level 23 only
        inverted for level 23
92      ``ppu_tree.v:790``, bit 3 of the start value of                  Stays, never reached at the
        ``child_reserve_slot`` inverted                                  ports
93      ``ppu_tree.v:728``, ``second_level_next_valid`` inverted         Stays, equivalent
94      ``ppu_tree.v:896``, ``~coef_valid`` stuck at 0 in ``coef_load``  Stays, moves idle cycles only
95      ``ppu_tree.v:870``, ``u_tree.busy`` stuck at 1                   Stays, equivalent
96      ``ppu_apb_bridge.v:68``, the sampled PSEL stuck at 1             Caught by ``+test=errors``
97      ``ppu_tree.v:370``, readiness of level 23 held in reset          Stays, level 23 only
======  ===============================================================  =============================

To tell a weak test from a change that cannot be seen, each survivor was also
simulated beside the unmutated RTL with the stimulus of all seven runs, comparing
every output port at every clk and pclk edge. That comparison was a copy of the
testbench in the build folder and is not kept in the repository. Before the new
scenarios only mutant 94 changed a port, and only the position of idle cycles on
the result stream.

Caught: transfers to other slaves
---------------------------------

In mutant 96 the bridge's registered PSEL reads 1 in every cycle, so the bridge
takes PENABLE alone for its access phase. On a shared APB bus PENABLE also rises
for the transfers of other slaves, with this slave's PSEL low. The testbench's
master never did that, so the mutant survived. The errors run now makes six
transfers to other slaves (writes of TEST_A, CONTROL, IRQ_ENABLE and LOG_ROWS and
a read of ID, with 0 to 3 wait states). apb_pready must stay low from the first
of them to 12 pclk cycles after the last, and TEST_A, LOG_ROWS, IRQ_ENABLE and
STATUS must read unchanged afterwards. With the mutant the run fails at once:

.. code-block:: text

   ERROR [1313.587 ns] apb_pready high while only other slaves were selected
   ERROR [1463.587 ns] TEST_A after another slave's write  read at 020: read 0fbfdb0a, expected 704024f5 under mask ffffffff
   ERROR [1498.587 ns] LOG_ROWS after another slave's writes  read at 010: read 0000000c, expected 00000008 under mask ffffffff

Added without a catch: a late core reset, then START
----------------------------------------------------

The resets_core run now resets the core three times late in an instance of 1024
rows, while the last rows issue, while the upper levels combine and while the
root is read. The last row is taken 1,662 cycles before c_0 is offered, and the
resets fall 1,450 to 1,674 cycles after it. Each reset is followed by a START
whose setup cycle ends at the 2nd or 3rd pclk edge after the release, on the
reset configuration, and that instance must return exact results. A fully
configured instance of 512 rows follows the three. This checks that a reset
clears the tree's nodes, slot states and tag pipelines (Bosham-PPU interface
guide, section Resets) in its busiest state. It catches none of the survivors,
for the reasons below.

Why the others stay
-------------------

**24.** Only stage 3 of the ``line_end`` tags loses its reset (the Yosys netlist
keeps it loading from stage 2). Stage 2 is still reset, so stage 3 is zero one
cycle into the reset, and the minimum core reset holds the logic for 32 cycles.
Even a stale tag would only push word 0 into a write queue that the same reset
clears.

**29 and 97.** Both change only level 23 of the tree engine, which works only at
n = 23 and 24. One instance of 2^23 rows takes about 25 million cycles, far beyond
the 40 seconds of all runs. The tree test (``tests/tree/run.sh``) runs n = 24
through the engine. Its case ``direct_n24``, with ``ppu_tree.v`` mutated the same
way, fails in 3 to 5 seconds, while the unmutated RTL passes:

.. code-block:: text

   29: TREE ERROR c_0 is 0 last 0, expected 349282374 last 0
   97: TREE ERROR instance 0 stopped after 0 coefficients at cycle 2641440

**92.** The level-1 reservations start at slot 8 while the writes start at slot
0. An even row then waits until the level-1 node 24 places before its own has
been read, instead of the one 32 places before. Level 1 holds at most 16 nodes
at n = 24 (tree test ``rows_n24``, and the schedule model), so the stricter wait
never comes. The RTL's own assertion that a level-1 write goes to a reserved
slot fires with this mutant in every run of ``make bench`` and in the tree test,
but the mutants check removes assertions.

**93.** ``second_beta`` is loaded in the mutant when stage 9 of the op tags does
not hold a middle op, instead of when it does. Every node issues op 0 before its
middle ops, and a gap between two middle ops carries the level of the head pair,
which is the same node. So the register is loaded with the node's own level
before its first middle op and holds it. BETA is closed to writes while BUSY is
high, so the value cannot change in between. The tree test ``rows_n24`` gives the
same results and the same 50,332,760 cycles with the mutant.

**94.** Without ``~coef_valid`` the egress sequencer waits for space in the
egress buffer before it loads the next word, instead of loading it and then
waiting. The words and their order are the same. Only the idle cycles on the
result stream move, by one cycle after the buffer was full (3 and 6 cycles
differ in the two random runs). The interface guide, section Result stream, lets
the unit leave idle cycles between words, so a testbench that judges from the
specification cannot reject this.

**95.** The tree's ``busy`` only gates ``root_ready`` together with the VALID bit
of the root slot. That bit is set only during an instance and clears at the edge
of the root release, where ``busy`` clears too.

Open points
-----------

The control draw passes with one mutant to spare. Five control survivors cannot
be caught from the ports, so a new draw with two more of that kind fails the bar.
The gate-level runs of the testbench (gatesim) were not repeated after these
changes. In the final check the seven runs took 5.6 s together, of the 40 s
allowed, with 0.9 s for resets_core (95 us simulated, 71 us before) and 1.3 s for
errors (124 us, 123 us before).
