Mutants on the gated RTL of release 1.2
=======================================

Sign-off's mutants check on the gated RTL, at the draw that sign-off makes (default
seed), with the testbench of base revision 2 held unchanged. The RTL is that of the
commit that adds this record.

.. code-block:: sh

   signoff run signoff/bosham_ppu.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        11 of 11 items passed, 39 s
   PASS  coverage     3 of 3 items passed, 41 s
   PASS  mutants      2 of 2 items passed, 89 s

==================  =========  ==========  ==========
Draw                Bar        1.1         1.2 RTL
==================  =========  ==========  ==========
All modules         26 of 30   28 of 30    28 of 30
Control logic       14 of 20   15 of 20    15 of 20
==================  =========  ==========  ==========

Coverage is 99.77% of lines (861 of 863) and 99.42% of branches (341 of 343), against
bars of 90%. The two lines and two branches missed are those of 1.1 in the result
stream's idle case of u_tree. The branch share is lower than the 99.47% of 1.1 because
the exact gates removed their feedback multiplexers, and with them covered branches.

Sign-off could not try the survivors for equivalence, nor for changes that no output
uses: its prover cannot model the multi-clock arrays of u_tree (``$mem_v2``), whose
words now load on gates of their own. In 1.1 that analysis ran. Each survivor below
therefore stands as a survivor, whether or not it can change an output.

Survivors
---------

The numbers are those of the draw. Five are the survivors of 1.1 at their new lines,
and two are new.

======  =============================================================  ==============================================
Mutant  Change                                                         Run that would catch it
======  =============================================================  ==============================================
24      ``ppu_tree.v:845``, the core reset of ``line_end`` lost        None within the specification: any reset of the
                                                                       minimum length flushes the line (1.1: 24)
29      ``ppu_tree.v:344``, bit 2 of ``own_slot_wide * OWN_WORDS``     An instance at n = 24 in the top bench, which
        inverted for level 23                                          takes about 50 million cycles (the tree unit
                                                                       bench runs one) (1.1: 29)
93      ``ppu_tree.v:1079``, ``~coef_valid`` stuck at 0 in             A run that checks the cycle of each result word
        ``coef_load``                                                  against a reference schedule; it moves idle
                                                                       cycles only (1.1: 94)
94      ``ppu_tree.v:1046``, ``u_tree.busy`` stuck at 1                None: equivalent on the reasoning of 1.1 (1.1:
                                                                       95)
96      ``ppu_tree.v:598``, ``tag_valid[3]`` stuck at 1 in the         None at the ports: the left word is followed by
        enable of ``left_hold_gate``                                   its right word in the next cycle, so the extra
                                                                       loads are never read. It raises the gate's open
                                                                       share, which the gate activity script reports
                                                                       but does not judge. New in 1.2.
97      ``ppu_tree.v:598``, ``~tag_egress[3]`` stuck at 1 in the       As 96: the extra loads on egress reads are never
        enable of ``left_hold_gate``                                   read. New in 1.2.
98      ``ppu_tree.v:400``, readiness of level 23 held in reset        An instance at n = 24, as 29 (1.1: 97)
======  =============================================================  ==============================================

Mutants 96 and 97 are the kind that the plan expected of superset and valid enables
(specification, section Register gates): an exact gate whose extra loads nothing reads.
They pass the bar, and they stand as listed misses of a held testbench. No enable was
withdrawn, and the draw was not moved.
