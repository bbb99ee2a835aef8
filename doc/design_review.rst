=========================
Bosham-PPU design review
=========================

The Bosham-PPU block plan was reviewed against the specification before design work
began. Each finding was shown on a concrete case, and the plan was fixed before the
RTL. Severity is high where the design would compute a wrong result, hang, or miss a
limit of the specification, and medium otherwise. The tests named below are runs of
the top-level testbench (``+test=workload``, ``+test=random``, ``+test=case``,
``+test=errors`` and ``+test=resets``), the tree test in ``tests/tree``, the
cycle-level schedule model with its run record in ``runs/``, and the flow runs.


Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An even level has an odd coefficient count, so with packed slots the last
       coefficient of the left node shares a word with the first of the right node.
       At n = 8 the right level-2 node writes the word (L_2, R_0) without a write mask
       and destroys L_2 before the level-3 node reads it.
     - high
     - Every slot starts on a word boundary. The microarchitecture then changed the
       layout. Word 0 holds c_0 and c_t and each middle word holds (c_(2i-1),
       c_(2i)), so each word has one writer and is written whole (174 words in C1,
       198 in C0).
     - ``+test=random`` at n = 8 and n = 12 against the model, and ``tests/tree``,
       which checks the slot addresses of every level up to 24
   * - R2
     - w = qR*b + v issues 10 cycles after its row, but only a, b and u were delayed.
       Row 0's w took qR from row 3.
     - high
     - qR runs in a 10-stage delay line beside b.
     - ``+test=workload`` with qR changing from row to row, and ``+test=case`` with
       only qR non-zero
   * - R3
     - One active-pair register cannot serve levels whose operations overlap. Level-1
       nodes issue at 12m+57 and 12m+63, inside the level-2 window from 12m+54 to
       12m+64, and holding the pair for each node stretches the row interval to about
       6 cycles.
     - high
     - The plan reloaded the active pair every cycle and held T_k results in staging
       registers. The microarchitecture replaced this with three challenge registers
       (``pair_beta`` and ``pair_delta`` for the first wave on lane 2,
       ``second_beta`` for lane 3) and a second wave that issues exactly 10 cycles
       after its first-wave operation, so no staging register is needed. Level 1
       moved to lane 1 and reads beta_0 and delta_0 directly.
     - Schedule model run record, and ``FIGURE row_interval`` of ``+test=workload``
       at 3.0 or less
   * - R4
     - The kit's macro model ORs a write into the old word and drives X while the
       chip enable is low. Row 0 reads back as X, and a reused slot merges two nodes.
     - high
     - All simulations use the project's overwrite model, and the capture registers
       load only in the cycle after a read.
     - All testbench runs, the gate-level runs of sign-off, and the four-state
       reset simulation
   * - R5
     - With res_ready registered, the egress learns of a transfer one cycle late, so
       on the commonest backpressure pattern a word is sent twice or lost.
     - high
     - res_ready drives the load enable of the egress output register through one
       gate, inside a budget of about 400 ps.
     - ``+test=random`` with random res_ready, each coefficient checked once and in
       order, and sign-off timing of the res_ready path
   * - R6
     - Flops behind a closed clock gate get no edge during a synchronous reset. A
       reset asserted while res_valid is high and res_ready low leaves res_valid high
       through the reset.
     - high
     - Each ``ppu_clock_gate`` enable is ORed with the reset of its domain, and the
       minimum reset length counts the latch and one edge.
     - ``+test=resets`` with res_ready held low, gate-level runs from random start
       states, and the four-state simulation
   * - R7
     - A core reset alone hangs an APB access that starts during it, and repeats a
       write (such as START) whose acknowledge the reset cleared.
     - high
     - A synchronized core-in-reset level ends APB accesses with PSLVERR and drops
       the request. The core serves only a request that it has seen low since its
       reset ended, and the crossing's synchronizers carry no reset so that this view
       is current. The core reset lasts longer than three pclk cycles (32 clk and 5
       pclk cycles).
     - ``+test=resets`` with a core reset alone in each phase of an APB access, and
       an access in the first cycle after the reset ends
   * - R8
     - A lane diagnostic GO while busy finds no free lane slot at four lanes, and
       waiting until idle would let later writes change its operands.
     - medium
     - Diagnostic writes and GO are refused with PSLVERR while busy, and a diagnostic
       in flight counts as busy for START (TEST_BUSY).
     - ``+test=errors`` with GO and operand writes during an instance, PSLVERR and
       COMMAND_ERROR checked
   * - R9
     - M6 and M8 both run horizontally and M7 was kept for signals, so the M9 pins
       could not reach the M5 and M6 straps, the rails or the supply bars of the
       macros.
     - high
     - M7 straps, shared with signal routing, join M6 to M8.
     - ``check_power_grid`` in the flow runs, and the sign-off grid and drop checks
   * - R10
     - The farthest sinks lie about 216 um of route from the clock pin at the south
       centre. A stock LVT tree of this size takes about 300 ps and a clock-gate level
       adds about 50 ps at SS, which reaches the 350 ps limit with no margin.
     - high
     - The tree is built from SLVT buffers and clock gates, counted in the SLVT
       share, and planned at 300 ps.
     - Flow runs, with the project's insertion-delay script on the routed database
       at SS
   * - R11
     - The row-rate limit was locked at 3.0 while the lane count could be set from 3
       to 5. At 3 lanes the specification's rate is 4 cycles, and at 5 lanes the
       coefficient store runs at 89% of its port. The cell table also counted scan as
       added cells and left out the gate evaluator, the challenge selection and the
       hold buffers.
     - medium
     - The plan made the limit follow LANES and corrected the cell table. The
       microarchitecture then fixed LANES at 4 (any other value stops elaboration),
       so the limit of 3.0 stands and no relock arises.
     - First synthesis run record in ``runs/`` for the cell count, and
       ``FIGURE row_interval`` of ``+test=workload``


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With two slots per level, level-1 node m+2 needs the slot of node m twelve
       cycles after row 2m issues. That slot is released only when the level-2 node
       reads it, about 54 cycles after row 2m, so rows issue about every 13 cycles
       instead of 3. Levels 2 and 3 also fall short, by 14 and 4 cycles.
     - high
     - Slot counts of 16, 8, 4 and 4 for levels 1 to 4, and 2 from level 5 up.
       C1 then needs 174 words and C0 198.
     - Schedule model run record, which will give the row interval and the peak slot
       use of every level, and ``FIGURE row_interval`` of ``+test=workload``
   * - S2
     - ppu_reset_sync asserted its output asynchronously, so rst could rise anywhere
       in the cycle. rst is ORed into each clock-gate enable and reaches the D input
       of each flop. A rise just before a clock edge violates the setup of the gate
       latch and of the flops, so a gated clock can be cut short and flops can go
       metastable, including registers kept out of the reset such as the read-data
       crossing register.
     - high
     - Synchronous assertion. ppu_reset_sync is three flops on the destination clock
       with no asynchronous clear, so rst changes only just after a clock edge and
       the logic takes the reset at the next edge.
     - ``+test=resets`` from random start states and in each cycle of a transfer
       between the clocks, the four-state simulation, and the sign-off crossing
       check
   * - S3
     - The plan gave no window for taking rows. With row_ready's next state made from
       the row count alone, row_ready is still high in the cycle after row N, so a row
       offered then is taken by no instance and lost, and the next instance starts a
       row short. Rows offered before START had no outcome either.
     - high
     - Rows are taken only from START until row N, and row_ready's next state
       includes row_valid, so it falls in the cycle after row N.
     - ``+test=errors`` with rows offered before START and right after row N, and
       ``+test=workload``
   * - S4
     - The bridge samples the core's read-data register once it sees the
       acknowledge. A core reset in that window cleared the register, so PRDATA
       returned zero, or a mix of old and cleared bits, with PSLVERR low.
     - medium
     - The read-data crossing register and its error bit are kept out of the core
       reset and change only when a new request is served.
     - ``+test=resets`` with a core reset in each cycle of an APB read


Architecture changes since the plan
===================================

The microarchitecture changed the plan in five ways. LANES is 4 only. The gate
operations run on a static lane map with a row at every phase 0 of a 3-cycle period.
Level 1 runs on the free phases of lane 1. Three challenge registers replace the
active pair. The slot layout and the slot counts changed. Later architecture work gets
the same review as the plan, and the cases below were worked for these changes by
following the schedule cycle by cycle. No run covers them yet. The schedule model and
the runs named above are to confirm them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Result
   * - Two rows on one gate lane
     - Holds. Rows issue only at phase 0, and the operations of a row sit at offsets
       0, 10 and 20 on lane 0 and 0, 31 and 32 on lane 1. The offsets on a lane
       differ by 1, 10, 20, 31 or 32, never by a multiple of 3, also when rows skip
       phase-0 slots.
   * - Operand alignment of w and f
     - Holds. v is in the s10 of lane 1 at c0+10 when w issues, and w is in the s10
       of lane 0 at c0+20 when f issues. u, captured at c0+10, leaves its 10-stage
       line at c0+20.
   * - Leaf registers under level 1
     - Holds. The even leaf of row i-1 is used at c0+31, and the next even residue
       arrives at c0+33 or later. The odd leaf is used at c0+31 and c0+32, and the
       next odd residue arrives at c0+36 or later.
   * - Second-wave lane conflicts
     - Holds. Lane 3 issues only at c_k+10, and the first-wave cycles c_k are
       distinct, so it issues at most once a cycle. T_k is in the s10 of lane 2 in
       that cycle and R_k at the end of its 10-stage line. A stall in the first wave
       spaces the second wave out without reordering it.
   * - Middle-word pairing across nodes
     - Holds if the R delay line carries the node's slot and coefficient index along
       with its level, because the middle-word writer needs them for the address.
       Lane 3 returns results in node order and k order, and the last word of an
       even level goes alone with its pad.
   * - Challenge registers when two levels issue in one cycle
     - Holds. The first wave of one node uses ``pair_beta`` and ``pair_delta`` and
       the second wave of another uses ``second_beta``, each selected one cycle
       ahead, the last from stage 9 of the R delay line. Level 1 reads beta_0 and
       delta_0 directly, and the APB reads the pair only while idle.
   * - Slot reuse at levels 1 to 3
     - Holds at the full row rate, with 42, 58 and 44 cycles of slack at 16, 8 and 4
       slots (specification, section Coefficient store). Two slots would fall short
       by 42, 14 and 4 cycles. Level 4 keeps four slots because two would leave 18
       cycles.
   * - Write-queue depth
     - Holds. A queue receives at most about 0.83 pushes a cycle in C0 and 0.92 in
       C1, counting level 1, against one pop a cycle that has priority over reads.
       The backlog stays at a few words against a depth of 8.
   * - Slot layout
     - Holds. Word 0 comes only from lane 2 (ops 0 and t) and the middle words only
       from lane 3, so no word has two writers or needs a mask. The top coefficient
       of a child is in word 0, so the first two reads serve op 0 and the top of both
       children. C1 needs 174 words and C0 198, both within 256.
   * - Deadlock with readiness on a FREE slot
     - Holds. A node waits for its own slot only while an older node of its level
       holds it, and that node waits only for its parent one level up. The chain ends
       at the root, whose slot is not reused within an instance, and the engine
       starts the highest ready level first.
   * - Coefficient-store port load
     - Holds. C1 needs 1.78 and C0 1.56 accesses per row of the 3 that each offers.
   * - LANES other than 4
     - Holds. Elaboration stops, so the locked row interval of 3.0 stays and the
       relock of R11 does not arise.
   * - A row read for every phase 0
     - Holds only if the row buffer reads the next row before the current one
       issues, because a read takes 3 cycles to the capture register and one more to
       the row read register. This is a requirement on ``ppu_row_buffer``
       (specification, section Row buffer).
