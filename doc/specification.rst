========================
Bosham-PPU specification
========================

Bosham-PPU computes the perturbation polynomial F(X) of one folding step. It reads
the rows of an instance, evaluates the gate residue of each row, folds the residues
into a binary tree weighted by the challenges, and returns the coefficients of F(X).
The chip carries sixteen units, each placed between a witness streamer on its west
side and a transcript hash engine on its east side. The block is hardened flat in
ASAP7 with a core clock of 943 ps (1.06 GHz). The top module and the sign-off level
are both named ``bosham_ppu``.

What you see at the ports and registers, and each outcome that a testbench checks,
is given in the Bosham-PPU interface guide. How to place the block on the chip and
which views it hands over are in the Bosham-PPU integration guide.


Function
========

All values are elements of the BabyBear field, with p = 15 * 2^27 + 1 = 2013265921
(0x78000001). An instance has N = 2^n rows, where n is set in LOG_ROWS from 8 to 24.
Row i holds eight columns (a, b, c, qM, qL, qR, qO, qC), and its gate residue is::

    f_i = qM*a*b + qL*a + qR*b + qO*c + qC

With one challenge pair (beta_t, delta_t) for each t from 0 to n-1, the unit returns::

    F(X)     = sum over i of  f_i * pow_i(X)
    pow_i(X) = product over the set bits t of i of  (beta_t + X*delta_t)

F(X) has degree n, so the result is n+1 coefficients, lowest first. Row 5, for
example, has bits 0 and 2 set, and pow_5(X) = (beta_0 + X*delta_0)(beta_2 + X*delta_2).

The unit builds F(X) as a binary tree over the rows in index order. The residues are
the leaves at level 0. A node at level t combines its left child L and its right
child R, each with t coefficients, using the challenge pair (beta_(t-1), delta_(t-1))::

    node  = L + (beta_(t-1) + X*delta_(t-1)) * R
    out_k = L_k + beta*R_k + delta*R_(k-1)      for k = 0 .. t,  with L_t = R_t = R_(-1) = 0

A level-t node therefore has t+1 coefficients, and the single node at level n is F(X).
The result is exact for any 31-bit column or challenge, because each lane operation
reduces modulo p in full. The reference model (``model/ppu_model.py``) gives F(X) bit
for bit from the same inputs.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Unit
     - Module
     - Contents
   * - Row ingress
     - ``ppu_row_ingress``
     - Two-entry skid buffer on the row stream, column range check, bank write
       control, accepted-row count and row_ready
   * - Row buffer
     - ``ppu_row_buffer``
     - Eight ``ppu_sram_256x64`` in banks A and B, read mux, row read register
   * - Gate evaluator
     - ``ppu_gate_eval``
     - Row issue at phase 0, delay lines for a, b, qR and u, leaf registers, level-1
       issue
   * - Scheduler and lanes
     - ``ppu_scheduler``, ``ppu_mac_lane``
     - Four lanes computing (a*b + c) mod p, operand selection of each lane, the
       lane diagnostic
   * - Tree
     - ``ppu_tree``
     - Node selection, slot states, child fetch, pair queue, first-wave operations,
       R delay line, result pairing, egress sequencer
   * - Coefficient store
     - ``ppu_coef_store``
     - Two ``ppu_sram_256x64`` (C0 for even levels, C1 for odd levels), a write queue
       of depth 4 for each, port arbitration
   * - Challenge file
     - ``ppu_challenges``
     - 24 beta and 24 delta registers, each behind its own clock gate, and three
       registered 24-to-1 selections
   * - Result egress
     - ``ppu_res_egress``
     - Result output register with res_last
   * - Control and status
     - ``ppu_regs``
     - Register map, instance sequencing, interrupt sources, clk side of the APB
       crossing
   * - APB bridge
     - ``ppu_apb_bridge``
     - APB slave on pclk, pclk side of the crossing, irq register
   * - Revision
     - ``ppu_revision``
     - Eight pairs of tie cells that give REVISION in ID[23:16]
   * - Wrappers
     - ``ppu_sram_256x64``, ``ppu_clock_gate``, ``ppu_sync``, ``ppu_reset_sync``
     - Macro with registered inputs and pin-edge capture, ICG, two-flop
       synchronizer, reset synchronizer

The unit has four multiply-add lanes, which is the only count that sustains the
specification's row rate (section Sizing and lane count). LANES is a parameter of the
RTL, but any value other than 4 stops elaboration, because the static lane map below
is defined for four lanes. The row period is ceil(10/4) = 3 cycles.

Revision
--------

ID[23:16] holds REVISION, with the base revision in [23:20] and the metal revision in
[19:16]. It reads 0x20 from release 1.2, whose clock gating gives new base layers. Release
1.1 reads 0x10, and release 1.0 reads 0 in these bits. Every
bit comes from its own pair of tie cells in ``ppu_revision``, a ``TIEHIx1_ASAP7_75t_L``
and a ``TIELOx1_ASAP7_75t_L`` placed side by side. Only the cell that gives the bit's
value drives it, and the output of the other is left open. A change of metal can
therefore move the bit's wire to the other cell and flip it without touching the base
layers.

Both cells of every pair carry ``keep``, so that synthesis does not remove the open one.
The value is set by ``BASE_REVISION`` and ``METAL_REVISION`` in ``ppu_revision``. A metal
fix changes ``METAL_REVISION`` alone, and the RTL of that fix differs from the release by
that one line. The instances are ``u_revision.g_bit[i].u_high`` and
``u_revision.g_bit[i].u_low`` for bit i (bit 16 + i of ID). For simulation the two cells
have a model in ``tb/models/tie_cells.v``, beside the clock gate model.


Lanes
=====

A lane computes (a*b + c) mod p for any a, b and c below 2^31 and always returns a
canonical result. A non-canonical operand therefore still gives the right residue.
The largest sum is (2^31 - 1)^2 + (2^31 - 1) = 2^62 - 2^31, which fits the 62-bit
product.

An operation is issued in cycle c when its operands are selected. Its s1 register
loads at the end of c, and the result is in s10 during cycle c+10, so the lane
latency L is 10 cycles in all four lanes. An operation issued in cycle c can take the
s10 value of any lane in cycle c as an operand. This is how results chain from one
operation to the next without extra registers.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Stage
     - Register
     - Work
   * - 1
     - ``s1_``
     - Operand register, loaded from the selection of the row read register, the
       delay lines, the s10 results, the leaf registers and the challenge registers
   * - 2
     - ``s2_``
     - Radix-4 Booth partial products of a*b, with c and a sign offset as an extra
       row, compressed to four rows
   * - 3
     - ``s3_``
     - Compression to two rows, with the low bits added
   * - 4
     - ``s4_``
     - Upper adder, giving the 62-bit sum
   * - 5 to 10
     - ``s5_`` to ``s10_``
     - Reduction modulo p and correction into [0, p), then delay registers up to the
       result register s10, which is routed to its consumers

Each stage register is named by its stage, because the per-stage slack table and the
register cloning find the registers by name. The reduction follows the shift-add
reduction for primes of the form k * 2^m + 1 (Exact-KRED, in the overview of the
thesis on NTT and INTT hardware for CRYSTALS-Kyber on Intel Cyclone V, section
Theoretical basis and research method). The sum is split as high * 2^27 + low. With
high = 15q + r and 15 * 2^27 = -1 modulo p, the sum is congruent to r * 2^27 + low - q.
The quotient q comes from a short series of shifted copies of high and is exact or
one short, so a single correction step brings the result into [0, p). Stage balance
has to be reached inside the ten stages, since no extra pipeline stage is available.


Schedule
========

Row issue and the static lane map
---------------------------------

A free-running phase counter steps through 0, 1 and 2 from reset, and a row issues
only at phase 0. Each lane has a fixed use in each phase.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Lane
     - Phase 0
     - Phase 1
     - Phase 2
   * - 0
     - u of the row issuing now
     - w of the row issued 10 cycles ago
     - f of the row issued 20 cycles ago
   * - 1
     - v of the row issuing now
     - Level-1 out_0 of the odd row issued 31 cycles ago
     - Level-1 out_1 of the odd row issued 32 cycles ago
   * - 2
     - Tree first wave
     - Tree first wave
     - Tree first wave
   * - 3
     - Tree second wave
     - Tree second wave
     - Tree second wave

The four gate operations of a row issued in cycle c0 are:

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Operation
     - Lane
     - Issue
     - Operands
   * - u = qM*b + qL
     - 0
     - c0
     - Row read register
   * - v = qO*c + qC
     - 1
     - c0
     - Row read register
   * - w = qR*b + v
     - 0
     - c0+10
     - qR and b from stage 3 of their delay lines, v from the s10 of lane 1
   * - f = a*u + w
     - 0
     - c0+20
     - a from stage 6 of its delay line, u from stage 3 of its delay line, w from
       the s10 of lane 0

The residue f_i is in the s10 of lane 0 at c0+30 and is captured in the even or the
odd leaf register, chosen by the row index. Rows issue only at phase 0, and the
offsets on a lane differ by 10 or 20 on lane 0 and by 1, 31 or 32 on lane 1, which are
not multiples of 3. The operations of two rows therefore never meet on one lane in
one cycle, even when rows skip phase-0 slots.

Operand delay lines
-------------------

The delay lines are 31 bits a stage and shift once a row period, not every cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 24 32

   * - Line
     - Stages
     - Shifts at
     - Loaded with
     - Read by
   * - a
     - 7
     - Phase 0
     - Row read register at issue
     - f at c0+20, from stage 6
   * - b, qR
     - 4 each
     - Phase 0
     - Row read register at issue
     - w at c0+10, from stage 3
   * - u
     - 4
     - Phase 1
     - s10 of lane 0 at c0+10
     - f at c0+20, from stage 3

A row issued in cycle c0 enters stage 0 of the row lines at the end of c0 and moves
one stage a period, so stage k holds it from c0+3k+1 to c0+3k+3. The u value enters
its line at the end of c0+10 and shifts at c0+13, c0+16 and c0+19. After each issue
the row lines shift for six more periods, until the row has reached the last stage of
the a line, and the u line for three. This is needed because a value left short of
its stage in a gap between rows would give w or f the operand of another row. The a, b and qR lines share one clock gate and the u line has its own, each
enabled only in its shift cycles and during reset.

Level 1
-------

Lane 1 builds the level-1 nodes in its free phases. For each odd row i, node i>>1
issues out_0 = beta_0*f_i + f_(i-1) at c0+31 and out_1 = delta_0*f_i at c0+32, with
beta_0 and delta_0 taken straight from the challenge registers. The even leaf is
still valid at c0+31, because the next even residue arrives no earlier than c0+33.
The results return at c0+41 and c0+42 and are pushed into the C1 write queue as one
word (out_0 low, out_1 high) in slot (i>>1) mod 32 of level 1. An even row issues
only when the next level-1 slot is FREE, and its issue reserves the slot. The
scheduler sees a released level-1 slot as FREE two cycles after the release.

Tree engine
-----------

Levels 2 to n run on lanes 2 and 3. For a level-t node with children L and R and the
challenge pair (beta, delta) of level t, the first wave on lane 2 issues t+1
operations in order, at most one a cycle:

- op 0: out_0 = beta*R_0 + L_0
- op k, for k from 1 to t-1: T_k = delta*R_(k-1) + L_k, while R_k enters the
  10-stage R delay line together with the level of the node
- op t: out_t = delta*R_(t-1) + 0

The second wave on lane 3 finishes the middle coefficients. For each op k from 1 to
t-1 issued in cycle c_k, out_k = beta*R_k + T_k issues in cycle c_k+10. It takes R_k
from the end of the R delay line and T_k from the s10 of lane 2 in that cycle. The
first-wave cycles are distinct, so lane 3 is used at most once a cycle and needs no
arbitration. A stall between first-wave operations only spaces the second wave out.
A level-t node costs 2t lane operations, t+1 on lane 2 and t-1 on lane 3.

Challenge registers
-------------------

Each of the 48 challenge registers has its own clock gate, opened by a write to that
register and during reset. The write data is forced to zero during reset, so each
register clears through its open gate and needs no enable multiplexer or reset gate.

Three registered 24-to-1 selections feed the tree lanes. Each loads one cycle ahead
of its use.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Register
     - Feeds
     - Selected by
   * - ``pair_beta``
     - Lane 2, op 0
     - Level of the next first-wave operation
   * - ``pair_delta``
     - Lane 2, ops 1 to t
     - Level of the next first-wave operation
   * - ``second_beta``
     - Lane 3
     - Level at stage 9 of the R delay line

In one cycle the first wave of one node and the second wave of another node, at a
different level, can both issue. Each lane therefore reads its own register, and
each register fans out to one lane only. Level 1 uses beta_0 and delta_0 directly.
While the unit is idle, APB reads of BETA and DELTA go through ``pair_beta`` and
``pair_delta``, which is why those registers are closed to the APB while an instance
runs.

Node selection
--------------

The tree keeps a counter of the next node for each level from 2 to 24. Node j of
level t is ready when both children (t-1, 2j) and (t-1, 2j+1) are VALID and its own
slot (j mod S_t) is FREE. Readiness is registered, so a node becomes ready two cycles
after the push or release that completes its conditions. No node above level n
becomes ready, because level n completes only the root.

The engine selects the lowest ready level first, one node at a time. Selection
reserves the node's own slot and claims both children, which clears their VALID so
that the next node of the same level cannot see them. The selected node waits in a
selection register until the fetch takes it, which happens with the last read of the
node before, so fetches follow each other without a gap.

Lowest first keeps the level-1 slots turning over. Highest first lets level-1 nodes
pile up after each deep cascade, and the schedule model then gives 3.0083 cycles a
row at n = 24 with 16 level-1 slots and 3.0002 with 32 (section Coefficient store). A selected node never waits
for a slot, and its reads, lane operations and write pushes take no back-pressure
from other nodes, so the order cannot deadlock.

Fetch and completion
--------------------

A parent reads both children from C((t-1) mod 2) in the order Lw0, Rw0, Lw1, Rw1 and
so on, one word a cycle while that macro's write queue is empty. Read data is usable
three cycles after the request. The top coefficients L_(t-1) and R_(t-1) sit in word
0 of each child, so they arrive with the first two reads. A child slot becomes FREE
when the read of its last word is granted.

Each word pair goes into a pair queue, which is a head register in front of a
two-entry buffer. A left read takes one of four credits, and the credit returns when
the op generator has issued the last first-wave operation of that pair. The queue
holds three pairs although four credits are issued. This works because the head
issues every pair within four cycles, and a pair arrives at least five cycles after
the left read that took its credit.

A node is complete, and its slot VALID, when its last middle word is pushed into the
write queue. Word 0 was pushed nine cycles earlier, when op t returned. A level-1 node
is complete when its word is pushed. Queued writes reach the macro before any read of
it, so a parent never reads a word that is still queued.

When the root (node 0 of level n) is VALID, the egress sequencer reads it and sends
c_0 to c_n on the result stream. The root slot is not claimed, and it becomes FREE
when its last coefficient is taken.

Throughput
----------

A row needs eight lane operations: u, w and f on lane 0, v on lane 1, and four tree
operations on average, since there are N/2^t nodes at level t and each costs 2t::

    tree operations per row = sum over t >= 1 of 2t / 2^t = 4

.. list-table::
   :header-rows: 1
   :widths: 10 45 20 25

   * - Lane
     - Operations per row
     - Per 3 cycles
     - Use
   * - 0
     - u, w, f
     - 3
     - 100%
   * - 1
     - v, and 2 level-1 operations every 2 rows
     - 2
     - 67%
   * - 2
     - sum over t >= 2 of (t+1)/2^t
     - 2.0
     - 67%
   * - 3
     - sum over t >= 2 of (t-1)/2^t
     - 1.0
     - 33%

Eight of the twelve lane slots of a row period are used. Whether the tree keeps this
pace under its dependencies and slot counts is settled by the cycle-level schedule
model (``model/schedule_model.py``), which follows the tree engine of the RTL cycle
by cycle and agrees with the tree testbench's cycle counts and peaks.

.. list-table:: Schedule model at LANES = 4 (record Scheduler cycle model runs, in ``runs/``)
   :header-rows: 1
   :widths: 8 16 28 24 24

   * - n
     - Cycles a row
     - Peak slots, levels 1 to 5
     - Peak write queue, C0 and C1
     - Instance cycles
   * - 8
     - 3.000
     - 11, 5, 3, 2, 2
     - 2, 2
     - 1,348
   * - 12
     - 3.000
     - 12, 6, 4, 3, 2
     - 2, 3
     - 13,042
   * - 24
     - 3.000
     - 16, 8, 4, 4, 2
     - 2, 3
     - 50,333,020

Every n from 9 to 23 also gives 3.000. At n = 24 lanes 0 to 3 are busy in 1.000,
0.667, 0.667 and 0.333 of the cycles, as the table above predicts.


Memories
========

The ten macros are ``fakeram_256x64`` (256 words of 64 bits, 16.72 x 42.0 um), each
behind ``ppu_sram_256x64``. All macro inputs are driven from registers in the
wrapper, and the outputs are captured in a register at the macro's pin edge. A
request presented in cycle r-1 loads the input registers at the end of r-1, the macro
samples it at the end of r, and the capture register loads at the end of r+1 only if
the request was a read. The data is usable in r+2, three cycles after the request,
and holds until the next read is captured. The chip enable is the registered enable
while scan_en is low, and is held low while scan_en is high.

The kit's Verilog view of the macro ORs a write into the old word and drives X while
the chip enable is low. All simulations use the project's overwrite model
(``tb/models/fakeram_256x64.v``), built from the pins of the kit's LEF and Liberty
views, in which a write replaces the word and the output holds while the chip enable
is low.

Row buffer
----------

Bank A holds macros 0 to 3 and bank B macros 4 to 7. Macro j of a bank holds columns
2j (bits 30:0) and 2j+1 (bits 62:32) of row i at address i mod 256, so one row is one
write to the four macros of a bank. Ingress fills one bank at up to one row a cycle
while the gate evaluator reads the other at one row every 3 cycles. A bank is handed
over when full and refilled once drained. N is a power of two of at least 256, so
each fill is 256 rows.

The row read register (eight columns of 31 bits) feeds lanes 0 and 1 and the delay
lines. A read takes three cycles to the capture register and one more to the row read
register, so the row buffer reads ahead and keeps up to two rows between its read
request and the row read register. A row is then ready at every phase 0.

Coefficient store
-----------------

Level t lives in C(t mod 2), so a parent reads its children from one macro and writes
itself to the other. A level-t node fills W_t = ceil((t+1)/2) words of its slot::

    word 0   c_0 in bits 30:0,  c_t in bits 62:32
    word i   c_(2i-1) in bits 30:0,  c_(2i) in bits 62:32,  for i = 1 .. ceil((t-1)/2)
             (c_(2i) is a zero pad when 2i = t)

Bits 31 and 63 are zero. Coefficient 0 is the low half of word 0 and coefficient t
the high half. Any other coefficient k is in word (k+1)>>1, in the low half for odd k
and the high half for even k. A level-1 node is the single word (c_0, c_1). Word 0
takes both values from lane 2 (ops 0 and t) and the middle words take theirs from
lane 3, so no word has two writers. Each word is written whole, because the macro has
no write mask.

Node j of level t uses slot j mod S_t. The slots are packed in level order from word
0 of each macro, with C1 holding levels 1, 3, 5 and so on, and C0 levels 2, 4, 6 and
so on.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 18 26

   * - Level t
     - Slots S_t
     - Words W_t
     - Words used
     - Macro
   * - 1
     - 32
     - 1
     - 32
     - C1
   * - 2
     - 8
     - 2
     - 16
     - C0
   * - 3
     - 4
     - 2
     - 8
     - C1
   * - 4
     - 4
     - 3
     - 12
     - C0
   * - 5, 7 .. 23
     - 2
     - 3 to 12
     - 2 x 75 = 150
     - C1
   * - 6, 8 .. 24
     - 2
     - 4 to 13
     - 2 x 85 = 170
     - C0
   * - Total
     -
     -
     - 190 in C1, 198 in C0
     - of 256 each

A left child keeps its slot until its right sibling is complete and the parent has
read it, and at the full row rate the nodes of level t start 3 * 2^t cycles apart. The
slot counts were set with the schedule model. With S_1 = 32, S_2 = 8, S_3 = S_4 = 4
and 2 above, every n from 8 to 24 runs at 3.000 cycles a row. Level 1 then peaks at
16 slots and holds a slot for at most 92 of the 192 cycles in which it must turn over.
Levels 2, 3 and 5 fill their slots at n = 24, and a ready node there waits for its own
slot, but no row is lost to these waits (the instance takes as many cycles as with 256
slots per level).

.. list-table:: Slot counts in the schedule model (record Scheduler cycle model runs)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Slots and selection order
     - n = 8
     - n = 12
     - n = 24
   * - 32, 8, 4, 4, 2, lowest first
     - 3.000
     - 3.000
     - 3.000
   * - 16, 8, 4, 4, 2, lowest first
     - 3.000
     - 3.000
     - 3.000, level 1 full
   * - 16, 8, 4, 4, 2, highest first
     - 3.0000
     - 3.0023
     - 3.0083
   * - 2 at every level, lowest first
     - 14.141
     - 14.293
     - 14.303

Sixteen level-1 slots would also sustain the rate, but at n = 24 they are all in use
and a slot is held for 92 of its 96 cycles, so the count is doubled for margin.

Slot states
-----------

Each slot cycles through these states:

- FREE to RESERVED when its node is selected (for level 1, when the even row issues)
- RESERVED to VALID when the node's last word is pushed into the write queue
- VALID to RESERVED again when the parent is selected, which claims the child
- RESERVED to FREE when the parent's read of the last word is granted

A node is not selected while its own slot is not FREE.

Write queues and port load
--------------------------

Each macro of the coefficient store has a write queue of depth 4, which takes up to
three pushes a cycle (the word-0 writer, the middle-word writer and, for C1, the
level-1 writer) and writes one word a cycle. A pending write has priority over any
read of the same macro. The middle words are pushed as lane 3 returns each pair, and
the last one alone with its zero pad when t is even.

A level-t parent reads 2 * ceil(t/2) words and writes W_t words, and level 1 writes
one word every two rows. Per row, with three cycles and so three accesses available
on each macro:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Macro
     - Writes per row
     - Reads per row
     - Accesses per row
     - Use of the port
   * - C1 (odd levels)
     - 0.89
     - 0.89
     - 1.78
     - 59%
   * - C0 (even levels)
     - 0.78
     - 0.78
     - 1.56
     - 52%

In every run of the schedule model at LANES = 4 the C1 queue held at most 3 words and
the C0 queue at most 2, so a depth of 4 leaves one entry spare. An assertion stops
the tree test on an overflow.


Clocks, resets and test
=======================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Port
     - Function mode
     - Scan shift
     - Domain
   * - ``clk``
     - 943 ps
     - 10 ns
     - Everything but the APB slave
   * - ``pclk``
     - 5.0 ns, asynchronous to clk, at least twice the clk period
     - 10 ns
     - Slave side of ``ppu_apb_bridge`` only

All registers that the core reads are in the clk domain. The APB bridge reaches it
over a four-phase request/acknowledge handshake. The address, the write data and the
read data are held stable while the request or the acknowledge is high, so only
single levels cross, each through a ``ppu_sync``. These are the request into clk, and
the acknowledge, the core-in-reset level and the interrupt into pclk. Nothing else
crosses. The synchronizers carry no reset, so each side sees the current level of
the other as soon as its own reset ends.

The bridge registers PADDR, PWRITE and PWDATA in the same pclk edge as PSEL and
PENABLE, and holds them from there until the request falls. A request therefore
carries the values of the access phase that raised it, even when an APB master in
reset leaves the bus while the bridge is still running.

Function mode needs a pclk period of at least twice the clk period. An APB reset can
drop a request one pclk cycle after it rises, and the bridge reloads its held
direction, address and write data from the bus one pclk cycle after that, two pclk
periods after the rise. With a late first synchronizer flop the core captures the
request at the 4th clk edge after it rises, up to four clk periods after the rise,
which must come before the reload. The function clocks give 3.8 ns against 10 ns.
With clk slower than this, the core can perform the bus contents in place of an
abandoned access, and a refusal in reset can wait for the acknowledge of the previous
access. The cycle counts of the interface guide are those of the function clocks.

Resets
------

Each domain has its own active-low reset pin, rst_n for clk and prst_n for pclk, and
its own ``ppu_reset_sync``. The synchronizer is three flops in series on the
destination clock with no asynchronous clear. The inverse of the third flop
(``port_rst``) resets the port registers of the domain, and a fourth register delays
it into ``rst`` for the rest of the logic, so no transfer completes while the logic
behind a port is in reset. In the APB domain the whole bridge counts as port
registers and takes ``port_rst``. Assertion and release are both synchronous, so no
flop ever sees its reset change inside its setup window. Counting clock edges after
the pin changes, the port registers take the reset at the 4th edge after the fall and
the rest of the logic at the 5th. On release the port registers resume at the 4th edge
after the rise and the rest at the 5th. A first flop that resolves late adds one edge
to every count. Both clocks must run during any reset.

The logic flops take their reset synchronously, because ASAP7 has no scan flop with
an asynchronous reset. The enable of each ``ppu_clock_gate`` whose registers are reset
is ORed with the reset of its domain, so the reset reaches the flops behind a closed
gate at the first gated edge. The gates of groups with no reset (77 of the 143 in
release 1.2, all 60 of 1.1 had a reset term) take no reset term.
The read-data crossing register and its error bit are not reset. They change only
when a new request is served, so a core reset cannot change a read that the bridge
is completing. The SRAM contents are not cleared either, and are never read before
they are rewritten. ``make check-resets`` confirms on the elaborated RTL that each
reset pin feeds only the first stage of its synchronizer and that no register has an
asynchronous reset.

A core reset alone aborts any instance and returns the core registers to their reset
values. The APB side keeps working and refuses accesses to core registers while it
sees the core in reset. An APB reset alone clears the bridge and the irq output, and
an instance in progress keeps running. Both together clear both domains, in any order
of release, because the side that leaves reset first sees the current level of the
other through the synchronizers. The interface guide, section Resets, lists what each
case clears and which ports refuse transfers in which cycles.

The minimum lengths are derived from what each reset must clear.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Reset
     - What it must cover
     - Minimum low time
   * - rst_n
     - The core-in-reset level falls and rises with the core logic, at the 5th clk
       edge after each change of the pin, so it is low for as long as the pin to
       within one clk cycle. The bridge's two-flop synchronizer must catch it,
       because the core does not serve a request that was already high when its
       reset ended, and only the bridge can then release it. A level longer than
       one pclk period is caught for certain, which needs 1 pclk + 1 clk = 5.9 ns.
       The minimum is set well above this, and also covers the 32 cycles from a
       row's issue to its level-1 out_1, the deepest issue pipeline.
     - 32 clk cycles and 5 pclk cycles
   * - prst_n
     - The bridge takes the reset at the 4th pclk edge, so the last request it can
       raise rises at the 3rd edge. The core acknowledges that request at the 6th
       clk edge after it rises (7th if late). The bridge samples the acknowledge for
       its next request at the 3rd pclk edge after the release. A sample taken
       before the acknowledge rises would let it complete the next access with the
       old response, so the pin must stay low for 7 clk + 1 pclk, 11.6 ns at the
       function clocks, which 5 pclk cycles cover at any clock ratio that function
       mode allows. At the scan-shift clocks no APB access is made, since the
       handshake needs that ratio, and the 8 clk cycles stand as a floor above the
       4 pclk edges in which the bridge's synchronizer takes the reset.
     - 5 pclk cycles and 8 clk cycles

Both figures on a line apply. In function mode 32 clk cycles (30.2 ns) govern rst_n
and 5 pclk cycles (25 ns) govern prst_n. In scan shift, with both clocks at 10 ns, 32
clk cycles (320 ns) and 8 clk cycles (80 ns) govern.

Scan
----

Scan is full, in eight chains of equal length (``scan_in[7:0]``, ``scan_out[7:0]``)
that the flow stitches by placement after global placement. Within each chain the flops
behind one clock gate follow each other, so that few scan links join two gated branches
whose clocks arrive apart, which hold repair would pad. In the RTL, scan_out is tied
low. The pclk flops lead the chain that covers them and are followed by a lockup
latch on pclk, so every chain ends on a clk flop. Each chain end passes an AND gate
with test_mode on its way to scan_out, so scan_out is low outside test mode. In scan
shift both clocks run in phase at 100 MHz with scan_en and test_mode high. test_mode
has no other load. The ICG test enable is scan_en, and the SRAM chip enables
are held low while scan_en is high.

In the final layout of release 1.0 (commit 28df1ce) the 10,744 flops form eight
chains of 1,343 flops, so one load takes 1,343 cycles, or 13.4 us at 100 MHz. The scan
shift simulation of that layout passed on every chain, and the gated clock of each of
the 60 clock gates followed every shift edge.

Clock gating
------------

Clock gating is explicit in the RTL through ``ppu_clock_gate``, which instantiates
``ICGx1_ASAP7_75t_SL`` (pins CLK, ENA, SE and GCLK), and for the ten macro clock pins
through ``ppu_macro_clock_gate``, which instantiates ``ICGx4_ASAP7_75t_SL``. Release 1.1
has 60 gates. Release 1.2 has 143, built to the plan below, and 848 register bits stay
on the free clocks, each group with its reason in the plan's tables.

.. list-table:: Clock gates of release 1.2 by unit (gate activity script on the RTL)
   :header-rows: 1
   :widths: 22 8 10 60

   * - Unit
     - Gates
     - Bits
     - Enables, besides reset
   * - u_row_ingress
     - 3
     - 546
     - The row entry that ready and the write pointer select, and the row window counts
   * - u_row_buffer
     - 35
     - 1,360
     - Its address counters and row read register, and four gates in each of its eight
       SRAM wrappers (flags, request, capture and the macro clock pin)
   * - u_scheduler
     - 12
     - 4,078
     - The four lanes, the operand delay lines, the leaf and out0 registers and the
       diagnostic registers
   * - u_challenges
     - 49
     - 1,519
     - A write to each of the 48 challenge registers, and the level select of lane 3
   * - u_tree
     - 28
     - 1,464
     - Pair buffer entries, head, op generator and hold registers, the eleven line
       stages, slot counters, the fetch registers and the result word
   * - u_coef_store
     - 10
     - 834
     - A push into each write queue, and four gates in each of its two SRAM wrappers
   * - u_res_egress
     - 5
     - 161
     - A push into each of the four words, and the output register's load
   * - u_regs
     - 1
     - 180
     - Capture and perform of an APB access

The bits are register bits behind each unit's gates. Flow run r2 counted the 60 clock
gates of 1.1 in the synthesized netlist.

Clock gating plan of release 1.2
--------------------------------

Release 1.2 gates the clocks that run in 1.1 while nothing is loaded, with no change of
function, row rate, lane latency, outline, clock or pins. Its target is sign-off's
power_mw of at most 58.0 mW at SS with the macro allowance, on the same workload run
(66.4 mW in release 1.1). The plan below starts from the gate activity of the 1.1 RTL
(runs/gating_1_1.txt), the same script on the 1.1 layout with each register's setup
slack at SS (runs/gating_1_1_layout.txt) and the power report of the 1.1 layout
(runs/power_1_1.txt). The RTL of release 1.2 follows it, and where the RTL differs from
a table, the table says so with the reason.

Macro clock gates
~~~~~~~~~~~~~~~~~

The macros' Liberty charges 1.345 pJ for each clock transition whatever the chip
enable, so a macro on a free-running clock draws about 2.85 mW. In 1.1 each row bank
gate opens for the request, macro-edge and capture cycles of every access, and the two
coefficient macros sit on the free-running clock. On the workload run every macro clock
pin sees more rising edges than accesses, 99,888 extra edges in all.

Each ``ppu_sram_256x64`` gets a clock gate of its own for its macro clock pin
(``macro_clock_gate``, a ``ppu_macro_clock_gate``). It is opened by the registered
request ``macro_enable``, a register with nothing between it and the gate, so the pin
sees exactly one rising edge for each read or write. The wrapper's registers then load
as follows, each group behind a gate of its own (``flag_gate``, ``request_gate`` and
``capture_gate``).

.. list-table:: Wrapper registers in release 1.2
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Loads in the cycles in which
   * - ``macro_enable``, ``read_pending``
     - ``request_enable``, ``macro_enable`` or ``read_pending`` is high, so that each flag
       clears in the cycle after it was set (design review, G1). The plan named only the
       first two, but ``read_pending`` is set in the cycle in which ``macro_enable`` falls
       and would then keep its 1, and the capture gate with it.
   * - ``macro_write``, ``macro_address``, ``macro_data``
     - ``request_enable`` is high
   * - ``capture``
     - ``read_pending`` is high, the cycle after a read
   * - the macro clock pin
     - ``macro_enable`` is high

A flag that loaded on a request alone would keep its 1 after the last access, and the
macro would then repeat that access in every cycle at the full clock power. The gate
activity script counts an access in each cycle in which the wrapper's request gate is
enabled, which is the request itself, fails on any macro pin with more rising edges than
accesses outside scan shift, and runs in ``make ci`` on the RTL and in ``make signoff``
on the final netlist. It judges the run from the first rise of ``rst_n``. ``macro_enable``
has no reset, so a flag that powers up at 1 opens the macro gate for the first clock
edge, inside the reset, before the flag gate loads it (and a coefficient store whose
``busy`` powers up at 1 adds one request). The reset synchronizers act on clock edges
and cannot prevent that edge. The script prints the macro edges of the reset window
and does not judge them.

The macro clock pin is 25 fF and its transition limit at SS is 227 ps. An
``ICGx1_ASAP7_75t_SL`` on it takes 133 ps with a 281 ps transition at SS (Liberty, at a
40 ps input transition and 28 fF), so the macro gate instantiates the flow's clock gate
master, ``ICGx4_ASAP7_75t_SL``, in the RTL, placed beside the macro's clock pin: 51 ps with a 75 ps
transition. That is the stage's budget of about 50 ps at SS, and it puts the macro pins
at about 270 to 305 ps against the insertion delay limit of 350 ps. The macro clock
then arrives later at FF as well, so hold at the 740 macro inputs is judged again on
the 1.2 layout. In scan shift every gate is open through its test enable on
``scan_en`` while the chip enable stays low, as in 1.1. The two row bank gates of 1.1
gate only the four wrappers of their bank, so they go.

Register gates
~~~~~~~~~~~~~~

Every register group with a load condition is placed behind a ``ppu_clock_gate``, and
groups with the same condition share one. The gate's enable is ORed with the reset of
its domain where the group is reset, so that the reset reaches it at the first gated
edge. A group takes one of four decisions.

- **exact.** The enable is the group's own load condition and the feedback multiplexer
  goes, so that any change of the enable is seen at the ports. A gate's clock pin is
  earlier than its sinks by the gate-to-sink latency, which is 59 to 146 ps on the
  clock gates of the 1.1 layout, so the condition must arrive that much earlier than
  at the register. The plan takes an exact enable where the group's worst setup slack
  at its D pins on the 1.1 layout is at least 150 ps.
- **superset.** Where the condition cannot meet that, the gate opens on a registered
  superset of it, and the register keeps its own multiplexer. The table names the path
  that rules the exact condition out.
- **valid.** A data group that loads in every cycle, but whose value is read only with a
  valid, is gated by that valid.
- **ungated.** Synchronizer and reset stages, groups of one to three bits, groups whose
  condition is true in more than 75% of the cycles, and the spare flops stay on the
  free clock.

A valid-gated data register keeps its value from reset until its first valid load, so
in a four-state simulation it stays unknown until then. Every reader of such a register
is qualified by the same valid, and a gate enable depends on it only behind a reset
register that masks it in every cycle: ``middle_hold_gate`` of u_tree takes
``wave_high[20]``, a copy of ``line_high[10]``, under ``wave_valid[20]``, and the queue
gates of u_coef_store take ``word0_macro`` and ``middle_macro``, from ``line_level[10]``,
under ``word0_push`` and ``middle_push``.

A stuck-open mutant of a superset or valid enable changes only power, and the control
draw of 1.1 passes with one mutant to spare (design review, G3). Such an enable is
therefore used only where it saves at least 40 uW on the estimate below, and the
mutants check runs on the gated RTL before any layout of it. A mutant that survives is
answered by a better test. No enable is withdrawn to remove one, and the draw is never
moved.

The saving of a gated register is estimated at 1.8 uW for every cycle in which its
gate stays closed. That is 1.12 uW for the clock pin (the 57 spare flops, which never
change, draw 0.064 mW) and 0.7 uW for the leaf branch below the gate, 80% of the
0.89 uW per sink of the clock branches that reach no gate (3.25 mW). A new gate costs
about 1.6 uW (the 60 gates of 1.1 draw 0.096 mW). These figures come from
runs/power_1_1.txt and are estimates.

Plan by register group
~~~~~~~~~~~~~~~~~~~~~~

The tables list every register group that reaches no gate in 1.1, by RTL name within
its unit. Bits and load shares are those of runs/gating_1_1.txt (RTL bits, after
constant bits are removed), and "every cycle" marks a group with no load condition.
The D slacks quoted are the worst setup slack at the group's D pins at SS in mode func
on the 1.1 layout. A group of a generate loop is listed once for all its instances.

.. list-table:: u_row_ingress
   :header-rows: 1
   :widths: 24 6 30 9 31

   * - Register group
     - Bits
     - Load condition
     - Load share
     - Gate in 1.2
   * - ``accepted``
     - 25
     - ``start`` or ``pushed`` (the registered push, so ``row_valid`` is not on the path), reset by ``rst``
     - 27.0%
     - exact: ``rst | start | pushed``
   * - ``accepting``
     - 1
     - none, ``accepting_next`` every cycle
     - every cycle
     - ungated: one bit, D path from the port row_valid
   * - ``count``
     - 2
     - none, ``count_next`` from ``push`` and ``pop``
     - every cycle
     - ungated: two bits, D path from row_valid
   * - ``entry0``
     - 248
     - ``ready & ~write_pointer``: loads ``columns_in`` in every cycle in which row_ready is high and the write pointer selects it, whether or not ``row_valid`` is high; both terms are registers, so the row stream handshake is not in it
     - 13.4%
     - exact: ``ready & ~write_pointer`` (group not reset); the 256.4 ps path is row_data[240] to D, not the condition
   * - ``entry1``
     - 248
     - ``ready & write_pointer``, as ``entry0``, not the handshake
     - 13.4%
     - exact: ``ready & write_pointer`` (group not reset); the 253.6 ps path is row_data[23] to D
   * - ``pushed``
     - 1
     - none, ``push & ~start`` every cycle, where ``push = row_valid & ready``
     - every cycle
     - ungated: one bit, D path from row_valid
   * - ``range_flag``
     - 1
     - none, ``pop & (|column_over)`` every cycle
     - every cycle
     - ungated: one bit
   * - ``read_pointer``
     - 1
     - ``pop = write_valid & write_ready``, reset by ``rst``
     - 27.0%
     - ungated: one bit, same condition as u_row_buffer.write_address
   * - ``ready``
     - 1
     - none, ``accepting_next & (count_next != 2)`` every cycle, reset by ``port_rst``
     - every cycle
     - ungated: one bit, the row_ready port register, D path from row_valid
   * - ``remaining``
     - 25
     - ``start`` or ``pushed``, reset by ``rst``
     - 27.0%
     - exact: ``rst | start | pushed``
   * - ``write_pointer``
     - 1
     - ``push = row_valid & ready``, reset by ``rst``
     - 27.0%
     - ungated: one bit, and the condition is the port row_valid

.. list-table:: u_row_buffer
   :header-rows: 1
   :widths: 24 6 30 9 31

   * - Register group
     - Bits
     - Load condition
     - Load share
     - Gate in 1.2
   * - ``bank_full``
     - 2
     - none, set after the last write and cleared after the last read of a bank
     - every cycle
     - ungated: two bits
   * - ``captured``
     - 1
     - ``read_second[0] | read_second[1]`` or ``move``, reset by ``rst``
     - 53.7%
     - ungated: one bit
   * - ``captured_bank``
     - 1
     - ``read_second[0] | read_second[1]``, reset by ``rst``
     - 27.0%
     - ungated: one bit
   * - ``read_address``
     - 8
     - ``read_fire = bank_full[read_bank] & (stored - row_take != 2)``, reset by ``rst``; registers only, the worst path is this condition from ``row_valid``
     - 27.0%
     - exact: ``read_fire | rst``
   * - ``read_bank``
     - 1
     - ``read_fire & (read_address == 255)``, reset by ``rst``
     - 0.3%
     - ungated: one bit
   * - ``read_first``
     - 2
     - none, ``bank_request & ~bank_write`` every cycle
     - every cycle
     - ungated: two bits
   * - ``read_second``
     - 2
     - none, delays ``read_first``
     - every cycle
     - ungated: two bits
   * - ``request_delayed``
     - 2
     - none, delays ``bank_request``
     - every cycle
     - removed: it only held a row bank gate open for the macro edge, and those gates go with the wrapper gates
   * - ``row_register``
     - 248
     - ``move = captured & (~row_valid | row_take)``, with ``row_take = phase[0] & row_valid & (row_odd | level1_slot_free)``; five registers (``captured``, ``row_valid``, gate evaluator ``phase`` and ``row_odd``, u_tree ``child_slot_free``), no port; the worst path is this condition from ``row_valid``
     - 26.8%
     - exact: ``move`` (group not reset); about 90 ps remain with the gate's clock 146 ps ahead
   * - ``row_valid``
     - 1
     - ``move`` or ``row_take``, reset by ``rst``
     - 27.0%
     - ungated: one bit
   * - ``stored``
     - 2
     - none, ``stored_after_take + read_fire`` every cycle
     - every cycle
     - ungated: two bits
   * - ``write_address``
     - 8
     - ``write_fire = write_valid & ~bank_full[write_bank]``, where ``write_valid`` is ingress ``count != 0``, reset by ``rst``
     - 27.0%
     - exact: ``write_fire | rst``
   * - ``write_bank``
     - 1
     - ``write_fire & (write_address == 255)``, reset by ``rst``
     - 0.3%
     - ungated: one bit

.. list-table:: u_scheduler
   :header-rows: 1
   :widths: 24 6 30 9 31

   * - Register group
     - Bits
     - Load condition
     - Load share
     - Gate in 1.2
   * - ``gate.leaf_even``
     - 31
     - ``f_return & ~leaf_odd_next``, with ``f_return = lane0_valid & phase[0]`` and ``lane0_valid`` the lane 0 result valid masked by ``test_active & test_select[0]``; registers only
     - 13.4%
     - exact: ``f_return & ~leaf_odd_next`` (group not reset)
   * - ``gate.leaf_odd``
     - 31
     - ``f_return & leaf_odd_next``
     - 13.4%
     - exact: ``f_return & leaf_odd_next`` (group not reset)
   * - ``gate.leaf_odd_next``
     - 1
     - ``f_return``, reset by ``rst``
     - 27.0%
     - ungated: one bit
   * - ``gate.out0_issue``
     - 1
     - none, ``f_return & leaf_odd_next`` every cycle
     - every cycle
     - ungated: one bit
   * - ``gate.out0_result``
     - 31
     - none, ``lane1_result`` every cycle; read only in ``level1_word`` when out1 returns (``level1_write``), one cycle after out0 returns at phase 2
     - every cycle
     - valid: ``lane1_valid & phase[2]`` (out0 return, about 13.4% of cycles, the pulse share of ``out0_issue``), where ``lane1_valid`` is lane 1's ``s10_valid`` masked by the diagnostic, the valid that the gate evaluator already has and that ``level1_write`` uses; ``s10_valid`` alone is high about 54%
   * - ``gate.out1_issue``
     - 1
     - none, delays ``out0_issue``
     - every cycle
     - ungated: one bit
   * - ``gate.phase``
     - 3
     - none, rotates every cycle, reset by ``rst``
     - every cycle
     - ungated: three bits, changes in every cycle
   * - ``gate.row_odd``
     - 1
     - ``row_take``, reset by ``rst``
     - 27.0%
     - ungated: one bit
   * - ``test_active``
     - 1
     - ``test_go`` or ``test_return``, reset by ``rst``
     - 0.3%
     - ungated: one bit
   * - ``test_count``
     - 8
     - ``|test_issue`` or ``test_active``
     - 0.3%
     - exact: ``test_active`` (group not reset); ``test_issue`` is nonzero only in the first cycle of ``test_active``, so a ``|test_issue`` term in the enable would be one that no port can see
   * - ``test_done``
     - 1
     - none, ``test_return`` every cycle
     - every cycle
     - ungated: one bit
   * - ``test_issue``
     - 4
     - none, ``{4{test_go}} & test_lane_decode`` every cycle, reset by ``rst``
     - every cycle
     - ungated: no load condition, and a control pulse, not a data group for a valid enable
   * - ``test_latency``
     - 8
     - ``test_return = test_active & |(lane_out_valid & test_select)``, reset by ``rst``
     - 0.2%
     - exact: ``test_return | rst``
   * - ``test_result``
     - 31
     - ``test_return``, reset by ``rst``
     - 0.2%
     - exact: ``test_return | rst``
   * - ``test_select``
     - 4
     - ``test_go`` (u_regs ``go_pulse``)
     - 0.0%
     - exact: ``test_go`` (group not reset), saves about 5.6 uW

.. list-table:: u_tree
   :header-rows: 1
   :widths: 24 6 30 9 31

   * - Register group
     - Bits
     - Load condition
     - Load share
     - Gate in 1.2
   * - ``buffer_count``
     - 2
     - every cycle (``rst``, else the count of buffered pairs)
     - every cycle
     - ungated: two bits
   * - ``buffer_first``
     - 2
     - entry ``buffer_write`` on ``pair_push`` (``tag_valid[3] & ~tag_egress[3] & tag_side[3]``)
     - 22.3%
     - exact: entry w opens on ``pair_push & (buffer_write == w)``, joins the entry gate
   * - ``buffer_index``
     - 8
     - entry ``buffer_write`` on ``pair_push`` (``tag_valid[3] & ~tag_egress[3] & tag_side[3]``)
     - 22.3%
     - exact: entry w opens on ``pair_push & (buffer_write == w)``
   * - ``buffer_last``
     - 2
     - entry ``buffer_write`` on ``pair_push`` (``tag_valid[3] & ~tag_egress[3] & tag_side[3]``)
     - 22.3%
     - exact: entry w opens on ``pair_push & (buffer_write == w)``, joins the entry gate
   * - ``buffer_left``
     - 124
     - entry ``buffer_write`` on ``pair_push`` (``tag_valid[3] & ~tag_egress[3] & tag_side[3]``)
     - 22.3%
     - exact: entry w opens on ``pair_push & (buffer_write == w)``
   * - ``buffer_level``
     - 10
     - entry ``buffer_write`` on ``pair_push`` (``tag_valid[3] & ~tag_egress[3] & tag_side[3]``)
     - 22.3%
     - exact: entry w opens on ``pair_push & (buffer_write == w)``
   * - ``buffer_parent_base``
     - 16
     - entry ``buffer_write`` on ``pair_push`` (``tag_valid[3] & ~tag_egress[3] & tag_side[3]``)
     - 22.3%
     - exact: entry w opens on ``pair_push & (buffer_write == w)``
   * - ``buffer_parent_id``
     - 14
     - entry ``buffer_write`` on ``pair_push`` (``tag_valid[3] & ~tag_egress[3] & tag_side[3]``)
     - 22.3%
     - exact: entry w opens on ``pair_push & (buffer_write == w)``
   * - ``buffer_read``
     - 1
     - ``rst`` or ``take_buffered``
     - 8.5%
     - ungated: one bit
   * - ``buffer_right``
     - 124
     - entry ``buffer_write`` on ``pair_push`` (``tag_valid[3] & ~tag_egress[3] & tag_side[3]``)
     - 22.3%
     - exact: entry w opens on ``pair_push & (buffer_write == w)``
   * - ``buffer_write``
     - 1
     - ``rst`` or ``pair_push & ~take_arriving``
     - 8.5%
     - ungated: one bit
   * - ``busy``
     - 1
     - ``rst``, ``start`` or ``root_release``
     - 0.2%
     - ungated: one bit
   * - ``child_reserve_slot``
     - 5
     - ``rst``, ``start`` or ``child_reserve`` (``level1_reserve``)
     - 13.6%
     - exact: ``rst | start | child_reserve``
   * - ``child_slot_free``
     - 1
     - every cycle
     - every cycle
     - ungated: one bit
   * - ``child_write_base``
     - 8
     - register ``child_write_base``, on ``rst``, ``start`` or ``child_done`` (``child_write``, which is ``level1_write``, with ``child_index`` tied to 0)
     - 13.6%
     - exact: ``rst | start | child_done``
   * - ``child_write_slot``
     - 5
     - ``rst``, ``start`` or ``child_done``
     - 13.6%
     - exact: ``rst | start | child_done``
   * - ``coef_data``
     - 31
     - ``coef_load`` (``~coef_valid | coef_ready``, where ``coef_ready`` is the egress register ``ready``) in ``EGRESS_LOW``, ``EGRESS_HIGH`` or ``EGRESS_TOP``
     - 0.0%
     - exact: ``coef_load & coef_emit``
   * - ``coef_last``
     - 1
     - ``rst``, ``start`` or ``coef_load``, which holds whenever ``coef_valid`` is low
     - 100.0%
     - ungated: one bit, loads in 100% of cycles
   * - ``coef_valid``
     - 1
     - ``rst``, ``start`` or ``coef_load``
     - 100.0%
     - ungated: one bit, loads in 100% of cycles
   * - ``credits_full``
     - 1
     - every cycle
     - every cycle
     - ungated: one bit
   * - ``credits_used``
     - 3
     - every cycle
     - every cycle
     - ungated: three bits
   * - ``egress_address``
     - 8
     - ``egress_state == EGRESS_IDLE`` (reloads ``root_base`` in every idle cycle) or ``egress_next_word``
     - 99.9%
     - ungated: loads in 99.9% of cycles
   * - ``egress_state``
     - 3
     - ``rst``, ``start`` or a change of state
     - 0.3%
     - ungated: three bits
   * - ``egress_top``
     - 31
     - ``egress_return & (egress_word == 0)``, where ``egress_return`` is ``tag_valid[3] & tag_egress[3]``
     - 0.0%
     - exact: ``egress_return & (egress_word == 0)``
   * - ``egress_word``
     - 4
     - ``egress_state == EGRESS_IDLE`` (reloads 0) or ``egress_next_word``
     - 99.9%
     - ungated: loads in 99.9% of cycles
   * - ``fetch_active``
     - 1
     - ``rst``, ``start``, ``fetch_load`` or ``fetch_granted``
     - 49.2%
     - ungated: one bit
   * - ``fetch_address``
     - 8
     - ``fetch_load`` or ``fetch_granted``
     - 48.9%
     - ungated: the exact condition has 149.7 ps from ``egress_state[2]``, and its superset ``fetch_active | sel_valid`` (about 63%) saves under 40 uW
   * - ``fetch_last_pair``
     - 4
     - ``fetch_load`` (``sel_valid & (~fetch_active | fetch_granted & fetch_side & fetch_final)``)
     - 13.4%
     - superset: ``sel_valid`` (set in 33.8% of cycles), the path from ``egress_state[2]`` at 127.2 ps (``fetch_step``) rules out ``fetch_load``
   * - ``fetch_left_id``
     - 7
     - ``fetch_load`` (``sel_valid & (~fetch_active | fetch_granted & fetch_side & fetch_final)``)
     - 13.4%
     - superset: ``sel_valid``, its own 168.6 ps would allow ``fetch_load`` but the shared gate is ruled by ``fetch_step`` at 127.2 ps
   * - ``fetch_level``
     - 5
     - ``fetch_load`` (``sel_valid & (~fetch_active | fetch_granted & fetch_side & fetch_final)``)
     - 13.4%
     - superset: ``sel_valid`` (set in 33.8% of cycles), the path from ``egress_state[2]`` at 127.2 ps (``fetch_step``) rules out ``fetch_load``
   * - ``fetch_pair``
     - 4
     - ``fetch_load`` or ``fetch_granted & fetch_side``
     - 26.7%
     - exact: ``fetch_load | fetch_granted & fetch_side``
   * - ``fetch_parent_base``
     - 8
     - ``fetch_load`` (``sel_valid & (~fetch_active | fetch_granted & fetch_side & fetch_final)``)
     - 13.4%
     - superset: ``sel_valid`` (set in 33.8% of cycles), the path from ``egress_state[2]`` at 127.2 ps (``fetch_step``) rules out ``fetch_load``
   * - ``fetch_parent_id``
     - 7
     - ``fetch_load`` (``sel_valid & (~fetch_active | fetch_granted & fetch_side & fetch_final)``)
     - 13.4%
     - superset: ``sel_valid`` (set in 33.8% of cycles), the path from ``egress_state[2]`` at 127.2 ps (``fetch_step``) rules out ``fetch_load``
   * - ``fetch_side``
     - 1
     - ``rst``, ``start``, ``fetch_load`` or ``fetch_granted``
     - 49.2%
     - ungated: one bit
   * - ``fetch_step``
     - 8
     - ``fetch_load`` (``sel_valid & (~fetch_active | fetch_granted & fetch_side & fetch_final)``)
     - 13.4%
     - superset: ``sel_valid`` (33.8%), the path from ``egress_state[2]`` at 127.2 ps rules out ``fetch_load``
   * - ``first_b``
     - 31
     - every cycle (``op_b``), read by lane 2 only with ``first_valid``
     - every cycle
     - exact: ``head_valid``, on the gate of ``previous_right`` (read only with ``first_valid``); as it loaded in every cycle in 1.1, the gate acts as a valid gate here, and the register is unknown from reset to the first ``head_valid``, as are ``first_c`` and ``first_use_beta``
   * - ``first_c``
     - 31
     - every cycle (``op_c``), read by lane 2 only with ``first_valid``
     - every cycle
     - exact: ``head_valid``, on the gate of ``previous_right``
   * - ``first_use_beta``
     - 1
     - every cycle (``op_is_first``), read by lane 2 only with ``first_valid``
     - every cycle
     - exact: ``head_valid``, on the gate of ``previous_right``
   * - ``gen_level[2..24].ready``
     - 23
     - every cycle (``ready_next``)
     - every cycle
     - ungated: one bit each
   * - ``gen_level[2].node_index``
     - 4
     - ``rst``, ``start`` or ``select_level[0]`` (``gen_level[2].ready & ~sel_valid``)
     - 6.9%
     - exact: ``rst | start | gen_level[2].ready & ~sel_valid``
   * - ``gen_level[3..4].node_index``
     - 4
     - ``rst``, ``start`` or the level's ``select_level``
     - 1.9% to 3.6%
     - ungated: two bits each
   * - ``gen_level[5..24].node_index``
     - 20
     - ``rst``, ``start`` or the level's ``select_level``
     - 0.2% to 1.1%
     - ungated: one bit each
   * - ``head_first``
     - 1
     - ``head_load`` (``head_free & (~buffer_empty | pair_push)``)
     - 22.3%
     - exact: ``head_load``, joins the head gate
   * - ``head_index``
     - 4
     - ``head_load`` (``head_free & (~buffer_empty | pair_push)``)
     - 22.3%
     - exact: ``head_load``
   * - ``head_last``
     - 1
     - ``head_load`` (``head_free & (~buffer_empty | pair_push)``)
     - 22.3%
     - exact: ``head_load``, joins the head gate
   * - ``head_left``
     - 62
     - ``head_load`` (``head_free & (~buffer_empty | pair_push)``)
     - 22.3%
     - exact: ``head_load``
   * - ``head_level``
     - 5
     - ``head_load`` (``head_free & (~buffer_empty | pair_push)``)
     - 22.3%
     - exact: ``head_load``
   * - ``head_parent_base``
     - 8
     - ``head_load`` (``head_free & (~buffer_empty | pair_push)``)
     - 22.3%
     - exact: ``head_load``
   * - ``head_parent_id``
     - 7
     - ``head_load`` (``head_free & (~buffer_empty | pair_push)``)
     - 22.3%
     - exact: ``head_load``
   * - ``head_right``
     - 62
     - ``head_load`` (``head_free & (~buffer_empty | pair_push)``)
     - 22.3%
     - exact: ``head_load``
   * - ``head_valid``
     - 1
     - ``rst`` or ``head_free``
     - 68.8%
     - ungated: one bit
   * - ``instance_levels``
     - 5
     - ``rst`` or ``start``
     - 0.2%
     - exact: ``rst | start``
   * - ``left_hold``
     - 62
     - ``tag_valid[3] & ~tag_egress[3] & ~tag_side[3]`` (a left word returns)
     - 22.3%
     - exact: ``tag_valid[3] & ~tag_egress[3] & ~tag_side[3]``
   * - ``line_address``
     - 88
     - every cycle, stages 0 to 9, read at stage 10 by a middle op (``wave_address[11]``) or an end op (``word0_address``)
     - every cycle
     - valid: stage k: ``line_middle[k-1] | line_end[k-1]``, stage 0: ``head_valid & ~op_is_first``, one gate a stage for the whole line (40.1%)
   * - ``line_end``
     - 11
     - stages 0 to 9, ``rst`` or shift in every cycle
     - 100.0%
     - ungated: valid line, loads in every cycle
   * - ``line_first``
     - 11
     - stages 0 to 10, ``rst`` or shift in every cycle
     - 100.0%
     - ungated: valid line, loads in every cycle
   * - ``line_high``
     - 11
     - every cycle, stages 0 to 10, read only at stage 10 by a middle op (``wave_high[11]``)
     - every cycle
     - valid: stage k: ``line_middle[k-1] | line_end[k-1]``, stage 0: ``head_valid & ~op_is_first``, one gate a stage for the whole line (40.1%)
   * - ``line_last``
     - 11
     - every cycle, stages 0 to 10, read only at stage 10 by a middle op (``wave_last[11]``)
     - every cycle
     - valid: stage k: ``line_middle[k-1] | line_end[k-1]``, stage 0: ``head_valid & ~op_is_first``, one gate a stage for the whole line (40.1%)
   * - ``line_level``
     - 55
     - every cycle, stages 0 to 9 and ``line_level[10][4:1]`` (no reader), read at stage 9 by a middle op (``second_level_next``) and at stage 10 bit 0 by a middle or end op
     - every cycle
     - valid: stage k: ``line_middle[k-1] | line_end[k-1]``, stage 0: ``head_valid & ~op_is_first``, one gate a stage for the whole line (40.1%)
   * - ``line_middle``
     - 11
     - stages 0 to 9, ``rst`` or shift in every cycle
     - 100.0%
     - ungated: valid line, loads in every cycle
   * - ``line_parent_id``
     - 77
     - every cycle, stages 0 to 10, read at stage 10 by a middle op (``wave_parent_id[11]``) and by the check on ``word0_push``
     - every cycle
     - valid: stage k: ``line_middle[k-1] | line_end[k-1]``, stage 0: ``head_valid & ~op_is_first``, one gate a stage for the whole line (40.1%)
   * - ``line_right``
     - 341
     - every cycle, stages 0 to 9, read only as ``second_b`` with ``second_valid``
     - every cycle
     - valid: stage k: ``line_middle[k-1] | line_end[k-1]``, stage 0: ``head_valid & ~op_is_first``, one gate a stage for the whole line (40.1%)
   * - ``middle_hold``
     - 31
     - ``wave_valid[20] & ~wave_high[20]``
     - 17.8%
     - exact: ``wave_valid[20] & ~wave_high[20]``
   * - ``op_state``
     - 2
     - ``rst`` or ``head_valid``
     - 53.7%
     - ungated: two bits
   * - ``previous_right``
     - 31
     - ``head_valid``
     - 53.5%
     - exact: ``head_valid``
   * - ``root_base``
     - 8
     - ``start``
     - 0.0%
     - exact: ``start``
   * - ``root_id``
     - 7
     - ``start``
     - 0.0%
     - exact: ``start``
   * - ``root_last_word``
     - 4
     - ``start``
     - 0.0%
     - exact: ``start``
   * - ``root_ready``
     - 1
     - every cycle
     - every cycle
     - ungated: one bit
   * - ``sel_left_base``
     - 8
     - ``|select_level`` (lowest ready level while ``sel_valid`` is low)
     - 13.4%
     - ungated: the exact condition has 88.5 ps from ``gen_level[5].ready``, and the superset ``~sel_valid`` (66.2%) saves about 20 uW, under 40 uW
   * - ``sel_left_id``
     - 7
     - ``|select_level`` (lowest ready level while ``sel_valid`` is low)
     - 13.4%
     - ungated: the exact condition has 88.5 ps from ``gen_level[5].ready``, and the superset ``~sel_valid`` (66.2%) saves about 20 uW, under 40 uW
   * - ``sel_level``
     - 5
     - ``|select_level`` (lowest ready level while ``sel_valid`` is low)
     - 13.4%
     - ungated: the exact condition has 88.5 ps from ``gen_level[5].ready``, and the superset ``~sel_valid`` (66.2%) saves about 20 uW, under 40 uW
   * - ``sel_parent_base``
     - 8
     - ``|select_level`` (lowest ready level while ``sel_valid`` is low)
     - 13.4%
     - ungated: the exact condition has 88.5 ps from ``gen_level[5].ready``, and the superset ``~sel_valid`` (66.2%) saves about 20 uW, under 40 uW
   * - ``sel_parent_id``
     - 7
     - ``|select_level`` (lowest ready level while ``sel_valid`` is low)
     - 13.4%
     - ungated: the exact condition has 88.5 ps from ``gen_level[5].ready``, and the superset ``~sel_valid`` (66.2%) saves about 20 uW, under 40 uW
   * - ``sel_valid``
     - 1
     - ``rst``, ``start``, ``|select_level`` or ``fetch_load``
     - 27.0%
     - ungated: one bit
   * - ``slot_reserved``
     - 88
     - every cycle, each bit set by ``reserve_hit`` and cleared by ``release_hit``
     - every cycle
     - ungated: no registered superset under 75%, ``~sel_valid | fetch_active`` is high in about 96% of cycles
   * - ``slot_valid``
     - 88
     - every cycle, each bit set by ``valid_hit`` and cleared by ``release_hit`` or ``claim_hit``
     - every cycle
     - ungated: no registered superset under 75%, ``~sel_valid | fetch_active`` is high in about 96% of cycles
   * - ``tag_egress``
     - 3
     - every cycle, stages 1 to 3, read only with ``tag_valid[3]`` (``pair_push``, ``left_hold``, ``egress_return``)
     - every cycle
     - ungated: read only with ``tag_valid[3]``, but a valid gate a stage saves about 26 uW, under 40 uW
   * - ``tag_first``
     - 3
     - every cycle, stages 1 to 3, read only with ``tag_valid[3]`` (``pair_push``, ``left_hold``, ``egress_return``)
     - every cycle
     - ungated: read only with ``tag_valid[3]``, but a valid gate a stage saves about 26 uW, under 40 uW
   * - ``tag_last``
     - 3
     - every cycle, stages 1 to 3, read only with ``tag_valid[3]`` (``pair_push``, ``left_hold``, ``egress_return``)
     - every cycle
     - ungated: read only with ``tag_valid[3]``, but a valid gate a stage saves about 26 uW, under 40 uW
   * - ``tag_level``
     - 15
     - every cycle, stages 1 to 3, read only with ``tag_valid[3]`` (``pair_push``, ``left_hold``, ``egress_return``)
     - every cycle
     - ungated: read only with ``tag_valid[3]``, but a valid gate a stage saves about 26 uW, under 40 uW
   * - ``tag_pair``
     - 12
     - every cycle, stages 1 to 3, read only with ``tag_valid[3]`` (``pair_push``, ``left_hold``, ``egress_return``)
     - every cycle
     - ungated: read only with ``tag_valid[3]``, but a valid gate a stage saves about 26 uW, under 40 uW
   * - ``tag_parent_base``
     - 24
     - every cycle, stages 1 to 3, read only with ``tag_valid[3]`` (``pair_push``, ``left_hold``, ``egress_return``)
     - every cycle
     - ungated: read only with ``tag_valid[3]``, but a valid gate a stage saves about 26 uW, under 40 uW
   * - ``tag_parent_id``
     - 21
     - every cycle, stages 1 to 3, read only with ``tag_valid[3]`` (``pair_push``, ``left_hold``, ``egress_return``)
     - every cycle
     - ungated: read only with ``tag_valid[3]``, but a valid gate a stage saves about 26 uW, under 40 uW
   * - ``tag_side``
     - 3
     - every cycle, stages 1 to 3, read only with ``tag_valid[3]`` (``pair_push``, ``left_hold``, ``egress_return``)
     - every cycle
     - ungated: read only with ``tag_valid[3]``, but a valid gate a stage saves about 26 uW, under 40 uW
   * - ``tag_valid``
     - 3
     - stages 1 to 3, ``rst`` or shift in every cycle
     - 100.0%
     - ungated: three bits, valid line
   * - ``top_left``
     - 31
     - ``head_valid & op_is_first``
     - 13.4%
     - exact: ``head_valid & op_is_first``
   * - ``top_right``
     - 31
     - ``head_valid & op_is_first``
     - 13.4%
     - exact: ``head_valid & op_is_first``
   * - ``wave_address``
     - 80
     - every cycle, stages 11 to 19, read only at stage 20 with ``wave_valid[20]``
     - every cycle
     - ungated: read only with ``wave_valid``, but a valid gate a stage saves about 22 uW, under 40 uW
   * - ``wave_high``
     - 10
     - every cycle, stages 11 to 20, read only at stage 20 with ``wave_valid[20]``
     - every cycle
     - ungated: read only with ``wave_valid``, but a valid gate a stage saves about 22 uW, under 40 uW
   * - ``wave_last``
     - 10
     - every cycle, stages 11 to 20, read only at stage 20 with ``wave_valid[20]``
     - every cycle
     - ungated: read only with ``wave_valid``, but a valid gate a stage saves about 22 uW, under 40 uW
   * - ``wave_macro``
     - 10
     - every cycle, stages 11 to 19, read only at stage 20 with ``wave_valid[20]``
     - every cycle
     - ungated: read only with ``wave_valid``, but a valid gate a stage saves about 22 uW, under 40 uW
   * - ``wave_parent_id``
     - 70
     - every cycle, stages 11 to 20, read only at stage 20 with ``wave_valid[20]``
     - every cycle
     - ungated: read only with ``wave_valid``, but a valid gate a stage saves about 22 uW, under 40 uW
   * - ``wave_valid``
     - 10
     - stages 11 to 20, ``rst`` or shift in every cycle
     - 100.0%
     - ungated: valid line, loads in every cycle
   * - ``word0_hold``
     - 31
     - register ``word0_hold``, on ``line_first[10]``
     - 13.4%
     - exact: ``line_first[10]``

.. list-table:: u_challenges
   :header-rows: 1
   :widths: 24 6 30 9 31

   * - Register group
     - Bits
     - Load condition
     - Load share
     - Gate in 1.2
   * - ``challenge_range_error``
     - 1
     - none, loads ``challenge_write & (challenge_data >= P)`` every cycle, reset by ``rst``
     - every cycle
     - ungated: one bit
   * - ``pair_beta``
     - 31
     - none, reloaded every cycle from the 24-to-1 selection (``pair_select``: the level ``first_level_next`` while ``first_level_next_valid``, else ``challenge_read_index`` for APB reads)
     - every cycle
     - ungated: does not pay as valid: ``first_level_next_valid`` (u_tree ``head_valid``) is high in about 53.7% of cycles, and APB challenge reads use the pair too
   * - ``pair_delta``
     - 31
     - none, as ``pair_beta``
     - every cycle
     - ungated: does not pay as valid: ``head_valid`` high in about 53.7% of cycles, APB reads use it
   * - ``second_beta``
     - 31
     - ``second_level_next_valid``, which is u_tree ``line_middle[9]``, a register
     - 26.7%
     - valid: ``second_level_next_valid`` (group not reset). Lane 3 reads the group only with ``second_valid`` (``line_middle[10]``, the next stage of the same line), so a stuck-open enable changes only power and the gate is not exact. The gate stays although it saves about 39 uW, just under 40 uW, because it replaces the load condition of 1.1, whose stuck-true mutant could not be seen at the ports either

.. list-table:: u_coef_store
   :header-rows: 1
   :widths: 24 6 30 9 31

   * - Register group
     - Bits
     - Load condition
     - Load share
     - Gate in 1.2
   * - ``gen_macro[0..1].busy``
     - 2
     - none, ``busy <= count_next != 0`` every cycle, reset by ``rst``
     - every cycle
     - ungated: one bit per macro
   * - ``gen_macro[0..1].count``
     - 6
     - none, ``count <= count + push_total - pop`` every cycle, reset by ``rst``
     - every cycle
     - ungated: three bits per macro
   * - ``gen_macro[0..1].read_pointer``
     - 4
     - none, ``read_pointer + pop`` every cycle (``pop`` is ``busy``), reset by ``rst``
     - every cycle
     - ungated: two bits per macro
   * - ``gen_macro[0..1].u_sram.capture``
     - 128
     - ``read_pending``
     - 20.8% to 23.8%
     - macro wrapper (G1): covered by the macro clock gates
   * - ``gen_macro[0..1].u_sram.macro_address``
     - 16
     - none, ``request_address`` every cycle
     - every cycle
     - macro wrapper (G1): covered by the macro clock gates
   * - ``gen_macro[0..1].u_sram.macro_data``
     - 124
     - none, ``request_data`` every cycle
     - every cycle
     - macro wrapper (G1): covered by the macro clock gates
   * - ``gen_macro[0..1].u_sram.macro_enable``
     - 2
     - none, ``request_enable`` every cycle
     - every cycle
     - macro wrapper (G1): covered by the macro clock gates
   * - ``gen_macro[0..1].u_sram.macro_write``
     - 2
     - none, ``request_write`` every cycle
     - every cycle
     - macro wrapper (G1): covered by the macro clock gates
   * - ``gen_macro[0..1].u_sram.read_pending``
     - 2
     - none, ``chip_enable & ~macro_write`` every cycle
     - every cycle
     - macro wrapper (G1): covered by the macro clock gates
   * - ``gen_macro[0..1].write_pointer``
     - 4
     - none, ``write_pointer + push_total`` every cycle, reset by ``rst``
     - every cycle
     - ungated: two bits per macro
   * - ``read_macro_1``
     - 1
     - none, delays ``read_macro`` by one cycle
     - every cycle
     - ungated: one bit
   * - ``read_macro_2``
     - 1
     - none, delays ``read_macro_1``
     - every cycle
     - ungated: one bit
   * - ``read_macro_3``
     - 1
     - none, delays ``read_macro_2``
     - every cycle
     - ungated: one bit

.. list-table:: u_res_egress
   :header-rows: 1
   :widths: 24 6 30 9 31

   * - Register group
     - Bits
     - Load condition
     - Load share
     - Gate in 1.2
   * - ``count``
     - 3
     - none, ``count_next`` from ``push`` and ``pop``, where ``pop`` carries ``res_ready``
     - every cycle
     - ungated: three bits, D path from the port res_ready
   * - ``done``
     - 1
     - none, ``output_valid & res_ready & output_last`` every cycle
     - every cycle
     - ungated: one bit, D path from res_ready
   * - ``entry``
     - 128
     - word i on ``push & (write_pointer == i)``, with ``push = coef_valid & ready`` (u_tree ``coef_valid`` and the egress ``ready``, both registers, so ``res_ready`` is not in it)
     - 0.0%
     - exact: ``coef_valid & ready & (write_pointer == i)``, one gate of 32 bits per word (``gen_entry[i].entry_gate``, group not reset). Each word becomes a register of its own, ``gen_entry[i].entry``, because one array cannot be written on four gated clocks
   * - ``read_pointer``
     - 2
     - ``pop = (res_ready | ~output_valid) & (count != 0)``, reset by ``rst``
     - 0.3%
     - ungated: two bits, and the condition comes from the port res_ready (143.5 ps), which would rule out an exact enable
   * - ``ready``
     - 1
     - none, ``count_next != DEPTH`` every cycle
     - every cycle
     - ungated: one bit, D path from res_ready
   * - ``write_pointer``
     - 2
     - ``push``, reset by ``rst``
     - 0.3%
     - ungated: two bits

.. list-table:: u_regs
   :header-rows: 1
   :widths: 24 6 30 9 31

   * - Register group
     - Bits
     - Load condition
     - Load share
     - Gate in 1.2
   * - ``acknowledge``
     - 1
     - ``perform`` or ``~request_sync``, reset by ``rst``
     - 92.6%
     - ungated: one bit, load share above 75%
   * - ``active``
     - 1
     - none, ``~rst`` every cycle
     - every cycle
     - ungated: one bit, the core-in-reset level
   * - ``busy``
     - 1
     - ``do_start`` or ``result_done``, reset by ``rst``
     - 0.2%
     - ungated: one bit
   * - ``busy_at_capture``
     - 1
     - ``capture``, reset by ``rst``
     - 0.6%
     - ungated: one bit
   * - ``challenge_pulse``
     - 1
     - none, ``do_challenge`` every cycle
     - every cycle
     - ungated: one bit
   * - ``command_error``
     - 1
     - none, sticky set by ``perform & refuse_command``, cleared by a STATUS write
     - every cycle
     - ungated: one bit
   * - ``done``
     - 1
     - none, sticky set by ``result_done``
     - every cycle
     - ungated: one bit
   * - ``go_pulse``
     - 1
     - none, ``do_go`` every cycle
     - every cycle
     - ungated: one bit
   * - ``interrupt``
     - 1
     - none, ``|(irq_enable & status_bits[5:2])`` every cycle
     - every cycle
     - ungated: one bit
   * - ``range_error``
     - 1
     - none, sticky set by ``row_range_error | challenge_range_error``
     - every cycle
     - ungated: one bit
   * - ``request_seen_low``
     - 1
     - ``~request_sync`` or ``capture``, reset by ``rst``
     - 92.6%
     - ungated: one bit, load share above 75%
   * - ``stage``
     - 3
     - none, shifts ``capture`` every cycle
     - every cycle
     - ungated: three bits
   * - ``start_pulse``
     - 1
     - none, ``do_start`` every cycle
     - every cycle
     - ungated: one bit
   * - ``test_finished``
     - 1
     - none, sticky set by ``test_done``
     - every cycle
     - ungated: one bit
   * - ``u_request_sync.stage1``
     - 1
     - none, samples ``request`` (pclk)
     - every cycle
     - ungated: synchronizer
   * - ``u_request_sync.stage2``
     - 1
     - none, samples ``stage1``
     - every cycle
     - ungated: synchronizer

.. list-table:: u_core_reset
   :header-rows: 1
   :widths: 24 6 30 9 31

   * - Register group
     - Bits
     - Load condition
     - Load share
     - Gate in 1.2
   * - ``core_reset``
     - 1
     - none, ``~stage[2]`` every cycle
     - every cycle
     - ungated: reset stage, source of ``rst`` in every gate enable
   * - ``stage``
     - 3
     - none, shifts ``reset_n`` every cycle
     - every cycle
     - ungated: reset synchronizer

.. list-table:: u_apb_bridge
   :header-rows: 1
   :widths: 24 6 30 9 31

   * - Register group
     - Bits
     - Load condition
     - Load share
     - Gate in 1.2
   * - ``enable``
     - 1
     - none, samples ``apb_penable``
     - every cycle
     - ungated: one bit
   * - ``error``
     - 1
     - none, response error or zero every cycle
     - every cycle
     - ungated: one bit
   * - ``held_address``
     - 10
     - ``~pending & ~open_request``: follows the bus in every idle cycle and holds only while a request is open
     - 90.0%
     - ungated: load share above 75%
   * - ``held_wdata``
     - 32
     - ``~pending & ~open_request``
     - 90.0%
     - ungated: load share above 75%
   * - ``held_write``
     - 1
     - ``~pending & ~open_request``
     - 90.0%
     - ungated: one bit, load share above 75%
   * - ``interrupt``
     - 1
     - none, ``irq_sync`` every cycle
     - every cycle
     - ungated: one bit
   * - ``pending``
     - 1
     - ``open_request``, ``pending & ack_sync`` or ``(pending | access) & ~active_sync``, reset by ``prst``
     - 4.6%
     - ungated: one bit
   * - ``read_data``
     - 32
     - none, ``response_rdata`` on ``pending & ack_sync`` and zero in every other cycle, reset by ``prst``
     - every cycle
     - ungated: a valid enable (``pending | ready``) would save about 10 uW at 200 MHz, under 40 uW
   * - ``ready``
     - 1
     - none, every cycle
     - every cycle
     - ungated: one bit
   * - ``ready_delayed``
     - 1
     - none, delays ``ready``
     - every cycle
     - ungated: one bit
   * - ``select``
     - 1
     - none, samples ``apb_psel``
     - every cycle
     - ungated: one bit
   * - ``u_ack_sync.stage1``
     - 1
     - none, samples ``ack`` (clk)
     - every cycle
     - ungated: synchronizer
   * - ``u_ack_sync.stage2``
     - 1
     - none, samples ``stage1``
     - every cycle
     - ungated: synchronizer
   * - ``u_active_sync.stage1``
     - 1
     - none, samples ``core_active`` (clk)
     - every cycle
     - ungated: synchronizer
   * - ``u_active_sync.stage2``
     - 1
     - none, samples ``stage1``
     - every cycle
     - ungated: synchronizer
   * - ``u_irq_sync.stage1``
     - 1
     - none, samples ``irq_level`` (clk)
     - every cycle
     - ungated: synchronizer
   * - ``u_irq_sync.stage2``
     - 1
     - none, samples ``stage1``
     - every cycle
     - ungated: synchronizer

.. list-table:: u_apb_reset
   :header-rows: 1
   :widths: 24 6 30 9 31

   * - Register group
     - Bits
     - Load condition
     - Load share
     - Gate in 1.2
   * - ``stage``
     - 3
     - none, shifts ``prst_n`` every cycle
     - every cycle
     - ungated: reset synchronizer


Gate count and enables
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: New enables of release 1.2
   :header-rows: 1
   :widths: 34 12 12 42

   * - Kind
     - Gates
     - Bits
     - A stuck-open mutant
   * - Exact register gates
     - 31
     - 1,893
     - is seen at the ports
   * - Exact wrapper capture gates
     - 10
     - 640
     - is seen at the ports
   * - Macro clock pin gates (``macro_enable``)
     - 10
     - 10 macros
     - changes only power, and fails the gate activity script
   * - Wrapper flag and request gates
     - 20
     - 730
     - changes only power
   * - Superset gate (``sel_valid``, the fetch groups)
     - 1
     - 39
     - changes only power
   * - Valid gates (the line stages of u_tree, ``out0_result``, ``second_beta``)
     - 13
     - 645
     - changes only power

Three of the exact gates cannot show a stuck-open mutant either: ``root_*`` and
``instance_levels`` of u_tree load from LOG_ROWS, which cannot change while an instance
runs, and the high half of ``middle_hold`` always follows its low half in the next
cycle. ``second_beta`` of u_challenges was planned as an exact gate, but lane 3 reads it
only with ``second_valid``, one cycle after the load, so its enable is a valid one (its
table row gives the reason).

The gate count grows from 60 to 143: the 60 of 1.1 less the two row bank gates, and 85
new ones. ``request_delayed`` of u_row_buffer (2 bits) served only the row bank gates
and is removed. Of the 3,701 bits in the tables, 848 stay ungated: 167 in groups of one to
three bits, 15 in synchronizer and reset stages, 277 whose condition is true in most
cycles (the valid lines that shift in every cycle, ``egress_address``, ``egress_word``,
``slot_reserved``, ``slot_valid`` and the APB hold registers among them), and 389 where
a superset or valid gate would save less than 40 uW (the ``wave_*`` and ``tag_*`` lines,
``sel_*``, ``fetch_address``, ``pair_beta``, ``pair_delta`` and the APB read data). The
58 spare flops stay on the free clock as well.

Clock latency
~~~~~~~~~~~~~

The streamer and the hash engine are built to the block's clock latency, and the
integration guide gives the register mean of 1.1 (253.8 ps at SS, 175.5 ps at FF) with
a tolerance that rests on the row input's hold margin. Sign-off counts the port budgets
from each layout's own mean, so it cannot see a shift of the mean. The 1.2 tree keeps
the register mean within 5 ps of the figures of 1.1 at SS and FF, and the row and
result port registers keep their 1.1 margins against it, although the row data port
registers (``entry0`` and ``entry1`` of ``u_row_ingress``, 496 flops) move behind new
gates. The clock report prints both and fails otherwise (design review, G4).

Estimate
~~~~~~~~

.. list-table:: Saving of release 1.2 at SS on the workload run, estimated
   :header-rows: 1
   :widths: 40 14 46

   * - Part
     - mW
     - Basis
   * - Macro clock pins, one edge per access
     - 9.3
     - 99,888 extra edges x 2 x 1.345 pJ over 28.87 us, on the macros' Liberty
   * - Wrapper registers
     - 0.9
     - request share 26.8% (row banks) and 41.6 to 47.6% (coefficients), reads half
       of it, against the bank gate's 53.7% and the free clock
   * - Exact register gates
     - 2.8
     - 1,924 bits at their load shares, less 32 gates
   * - Superset gate
     - 0.04
     - 39 bits at 33.8%
   * - Valid gates
     - 0.66
     - 583 line bits at 40.1% and 31 bits at 13.4%, less 12 gates
   * - Total
     - 13.7
     - 66.4 mW less 13.7 mW gives about 52.7 mW against the target of 58.0 mW

The macro part is an estimate because it rests on the macros' Liberty, and so is the
rest, which rests on the per-bit figure above. The target holds with 5.3 mW to spare
on the estimate, and without the valid and superset gates with 4.6 mW.

The project's power report on the first layout of the gated RTL (flow run main of
release 1.2, runs/gating_1_2.rst) reads 54.1 mW, a saving of 12.3 mW. The macro part
came out as estimated (9.28 mW) and the registers saved 2.68 mW, but the clock network
rose by 0.58 mW where the estimate expected its leaf branches to save: each gate drives
a tree of its own, balanced to the free branches. The combinational logic, which the
estimate left out, saved 0.91 mW. Sign-off has not yet measured power on a 1.2 layout.


Floorplan
=========

Outline
-------

The outline is sized from the standard-cell area, with each flop counted as the scan
flop that replaces it, and 10 x 16.72 x 42.0 = 7,022 um2 of macros, at a starting
utilization of 53% with cells and macros counted over the core, and 1.5:1 wide in X.
Until RTL freeze the flow sized the core from its own netlist in each run. The RTL is
frozen at commit 53880a4, whose netlist gives a core of 208.224 x 138.780 um at 53.02%.
The flow now holds the core at that size (``core_size`` in ``flow/settings.tcl``) and
adds a 2.16 um margin, so the die is 212.544 x 143.100 um, or 30,415 um2. A later
netlist must fit this outline. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit.

The plan assumed about 7,000 um2 of cells, which gave a core of about 199 x 133 um.
The synthesized netlists need more.

.. list-table:: Outline by flow run (records in ``runs/``)
   :header-rows: 1
   :widths: 16 22 31 31

   * - Run
     - Cell area
     - Core
     - Die
   * - Plan
     - 7,000 um2
     - 199 x 133 um
     -
   * - r1
     - 10,000.8 um2
     - 219.510 x 146.340 um
     - 223.830 x 150.660 um
   * - r2
     - 8,385.3 um2
     - 209.034 x 139.320 um
     - 213.354 x 143.640 um
   * - main (frozen)
     - 8,280.1 um2
     - 208.224 x 138.780 um
     - 212.544 x 143.100 um

After detailed placement and cloning, r2 stands at 52.83% utilization
(``scripts/check_floorplan.tcl``).

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Place
   * - Row bank A
     - Four macros along the south edge in the west half, in two pairs placed back
       to back so that the pin edges of a pair face each other across a 10 um
       channel
   * - Row bank B
     - The same along the north edge, mirrored
   * - Row datapath
     - The band between the two banks, beside the row_data pins: ingress registers,
       write data, read mux, row read register
   * - Lanes
     - The centre, two by two, with the scheduler and the operand delay lines
       between them
   * - Tree and coefficient store
     - East of the lanes, with C0 in the south-east and C1 in the north-east, pins
       facing west
   * - Result egress
     - East centre, between C0 and C1, beside the ``res_*`` pins
   * - APB bridge, registers, challenge file
     - North centre, under the APB pins

The macro pins lie on one 42 um edge. A pair across its channel is 16.72 + 10 + 16.72
= 43.4 um wide, so a bank of two pairs takes 86.9 um of the 104.5 um west half of the
r2 core. Banks A and B are 42 um tall at the south and north edges, which leaves a
band of 139.3 - 2 x 42 = 55.3 um for the row datapath. Each macro has a 1 um halo,
covered by a placement blockage. The macro clock pin is at one corner of the pin edge,
and the orientations turn it toward the centre of the core.

Pins
----

Every pin is fixed by the pin plan (``flow/pins.tcl``) in the floorplan, before
placement, so a netlist change never moves one. Each group runs in bit order, and the
integration guide gives the coordinates.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - Edge
     - Pins
     - Layer
     - Use
   * - West
     - 258
     - M4
     - Row stream, in the band between the banks (52.8 um after the halos), at a
       pitch of 0.192 um. The eight 32-bit columns of ``row_data`` follow in order,
       with ``row_valid`` and ``row_ready`` between columns 3 and 4 and one pitch
       between groups.
   * - East
     - 35
     - M4
     - Result stream, centred in the same band: ``res_data[15:0]``, then
       ``res_valid``, ``res_last`` and ``res_ready``, then ``res_data[31:16]``
   * - North
     - 83
     - M5
     - ``prst_n``, APB and ``irq``, at a pitch of 0.384 um, centred on the die
   * - South
     - 21
     - M5
     - ``scan_in``, ``test_mode``, ``scan_en`` and ``rst_n`` west of ``clk``, which
       stands on the centre line, and ``pclk`` and ``scan_out`` east of it, at a
       pitch of 1.44 um

Clock tree
----------

The clock enters at the south centre. A trunk on M5 and M6 takes it to the middle of
the core, and the tree fans out from there. The SRAMs hang on the register tree
rather than on a tree of their own. The farthest sinks, in the outer channels of the
corner banks, lie about 216 um of route from the clock pin (plan outline). The tree
is built from SLVT buffers and clock gates, counted in the SLVT share, and aims at an
insertion delay of 300 ps against the specification's limit of 350 ps (section
Insertion delay). In the final layout of release 1.0 (commit 28df1ce) the tree
reaches the 10,664 core clock pins between 230.1 and 293.2 ps at SS on extracted
parasitics, a skew of 63.1 ps (``scripts/clock_report.tcl``).

Spare cells and the revision group
----------------------------------

From release 1.1 the base layers carry spare cells, so that a late change of function
can be made in metal alone. The flow adds them after global placement
(``flow/spares.tcl``) in clusters of 16 cells on a grid of about 20 um (20.8 um in x,
19.8 um in y) over every standard-cell region. A grid point that falls on a macro or
its halo moves by up to half a pitch, so the channels between the row macros get
clusters too. Each cluster holds two each of NAND2x1, NOR2x1, AOI22x1, OAI22x1,
XOR2x1, INVx2 and BUFx4, one SDFHx1 scan flop and one TIELOx1, all LVT, in two
abutting rows clear of the taps. The tie cell holds every gate input and the flop's D
low. The outputs of the gates are open.

The flow run of release 1.1 at commit 63a73ad (runs/flow_1_1.rst) and the release run
at fc62b34, whose layout is the same (runs/release_1_1.rst), placed 58 clusters and
928 spare cells, 1.5% of the 60,442 cells of the final layout and about 116 um2. A
20 um grid gives a cluster within about 15 um of every register, and in that layout the
farthest register lies 15.5 um from its nearest cluster. The
cluster count follows from the grid, so the share of cells is higher than the 1%
that the plan estimated, while the area is the plan's.

The spare flops are scan flops like any other. SE is on ``scan_en``, and the chains
are stitched after the spares are placed, so every spare flop sits in a chain by
place and is counted in the chain lengths. Each flop is clocked like its nearest
register, on ``clk``, except that the cluster nearest the pclk registers has its flop
on ``pclk``. A fix in either clock domain then finds a flop already on its tree, and
the clock tree stays as it is.

Every spare is placed and then fixed. The gates, the tie cells and the tie nets are
``dont_touch``, so no repair sizes or removes them. The flops are not ``dont_touch``,
because the tree builder takes no ``dont_touch`` sink (ODB-0370) and hold repair stops
on a scan link whose only load is a ``dont_touch`` flop (RSZ-3009). The clock tree
stage fails if a repair has changed a spare flop, and ``scripts/spare_report.tcl``
lists every cluster and fails if any spare is missing, moved or resized.

The sixteen tie cells of ``ppu_revision`` (section Revision) are set ``dont_touch`` in
the floorplan before the tie repair, which would otherwise give each load a tie cell
of its own and delete the original. They stand as one fixed group of eight abutting
TIEHI and TIELO pairs beside the register file. The floorplan stands the group 30 um
below the north core edge under the APB pins, where the register file of 1.1 was
placed. From release 1.2 the group moves after global placement to the centre of the
register file's cells, in the same order and spacing, since the gated netlist draws
the register file about 26 um south. ``scripts/check_floorplan.tcl`` finds the eight
pairs, and fails if a pair is split or the group lies more than 25 um from the centre
of ``u_regs``.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps that also reach the M4 supply bars of
each macro, M7 straps that join M6 to M8, and an M8 and M9 mesh whose M9 straps are
the supply pins of the block. M7 is shared with signals, which route on M1 to M7. M8
and M9 carry power only. The flow checks the grid with ``check_power_grid`` when it
builds it.


Budgets
=======

Each figure in this section is an estimate unless a run is named.

Stage timing
------------

Setup is checked at SS (0.63 V, 100 C) with 5% OCV. The register figures are for a
scan flop such as ``SDFHx1_ASAP7_75t_L``, which each register becomes, at SS with 40 ps
slews and a 2.9 fF load, from the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 943
   * - Setup uncertainty
     - -30
   * - Clock skew between the registers of a lane (planned)
     - -25
   * - OCV on the clock paths that launch and capture do not share (5% of about
       100 ps on each side)
     - -10
   * - Setup of the capturing flop
     - -30
   * - Left for clock-to-Q, logic and wire, before the 5% data derate
     - 848
   * - The same after the derate (848 / 1.05)
     - 808
   * - Clock-to-Q
     - -77
   * - Logic and wire of one stage
     - 731

In placed timing with ideal clocks, flow run r2 gave every lane stage a positive
setup slack at SS except s4 of lane 0 (-15.0 ps). Both that stage and s5 were carry
chains, so the lane now spreads its adders over the stages that only delayed the
result. Flow run main then gave every lane stage at least 228.6 ps of setup slack at SS
(s4 of lane 0), with the same ideal clocks.

On the final layout of release 1.0, ``make signoff`` at commit 28df1ce
(runs/release_1_0.rst), with extracted parasitics, every stage of every lane keeps
at least 225.9 ps of setup slack at SS (s7 of lane 0) and 10.1 ps of hold slack at FF
(s10 of lane 0) (``make lane-slack``, ``scripts/lane_slack.tcl``,
runs/lane_slack_record.txt). The table gives the worst slack of the paths that end at
each stage's registers. Lane 1 is clocked about 10 to 18 ps later than the other lanes
at SS, which the last row shows as each lane's mean late clock arrival.

.. list-table:: Lane stage slack, setup at SS / hold at FF, final layout of release 1.0 (ps)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Stage
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - s1
     - 249.7 / 22.8
     - 374.4 / 10.8
     - 329.4 / 21.9
     - 383.6 / 28.0
   * - s2
     - 262.6 / 13.4
     - 248.8 / 14.6
     - 234.1 / 11.8
     - 250.4 / 16.2
   * - s3
     - 285.1 / 25.4
     - 268.5 / 19.4
     - 294.3 / 22.4
     - 266.6 / 20.7
   * - s4
     - 255.1 / 14.7
     - 244.5 / 15.3
     - 260.0 / 10.4
     - 243.2 / 13.2
   * - s5
     - 396.7 / 11.2
     - 373.7 / 10.2
     - 360.4 / 10.3
     - 371.0 / 11.3
   * - s6
     - 250.9 / 10.6
     - 262.7 / 14.3
     - 258.0 / 13.6
     - 280.9 / 12.9
   * - s7
     - 225.9 / 24.3
     - 263.9 / 26.6
     - 258.3 / 24.1
     - 234.8 / 25.5
   * - s8
     - 334.2 / 26.2
     - 375.6 / 25.9
     - 413.4 / 25.7
     - 351.4 / 26.0
   * - s9
     - 431.8 / 10.7
     - 456.2 / 10.3
     - 550.7 / 15.2
     - 534.2 / 11.0
   * - s10
     - 443.1 / 10.1
     - 456.0 / 13.9
     - 546.8 / 15.2
     - 526.6 / 10.8
   * - Clock
     - 256.4 / 177.9
     - 266.5 / 183.2
     - 255.2 / 175.8
     - 248.3 / 170.1

Ports
-----

The outside delays are the specification's (interface guide, section Ports). The
streamer and the hash engine are built to the same clock insertion delay, so the
inside of the block has the period less the outside delay.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Port
     - Inside budget
     - Design
   * - row_valid, row_data in
     - (943 - 425 - 30 - 30) / 1.05 = 436 ps
     - Skid-buffer registers at the west edge. row_valid also feeds the next state
       of row_ready through a few gates.
   * - row_ready out
     - (943 - 425 - 30) / 1.05 - 77 = 388 ps of wire
     - Register at the west edge
   * - res_ready in
     - (943 - 470 - 30 - 30) / 1.05 = 393 ps
     - One gate and its buffers to the load enable of the egress output register
   * - res_valid, res_data, res_last out
     - (943 - 470 - 30) / 1.05 - 77 = 345 ps of wire
     - Registers at the east edge
   * - APB in and out
     - About 2.9 ns of the 5 ns period
     - Bridge registers under the north pins

Flow runs r1 and r2 missed this budget on row_valid by 157.5 ps and 185.3 ps (placed
WNS at SS), on the path into the 25-bit accepted-row counter. The counters now take
the registered push, and the last row is decoded from a registered down-counter, so
row_valid reaches row_ready through a few gates only. On the final layout of the run
of record (commit 376c022) that path, into the register of row_ready, is still the
worst clk setup path, with 88.5 ps of slack at SS on extracted parasitics in the
flow's own timing (runs/worst_paths_record.txt).

SRAM paths
----------

The macro's Liberty view is typical-only (0.7 V, 25 C), so its figures are
estimates. Sign-off derates the read to 218 x 1.1 = 240 ps. Read data is captured at
the pin edge with 943 - 30 - 25 - 240 - 30 = 618 ps left for the wire. Each macro
input has a setup of 50 ps, which leaves (943 - 30 - 25 - 50) / 1.05 - 77 = 721 ps
from the wrapper's input register.

The macro inputs also need 50 ps of hold. At FF the input register's clock-to-Q is
about 38 ps, so each input needs about 50 + 10 + 10 - 38 = 32 ps more, counting the
10 ps hold uncertainty and 10 ps of skew. That is two to four small buffers for each
of the 740 macro inputs (8 address bits, write enable, chip enable and 64 data bits
on each of ten macros). Placed timing in r2 shows hold at FF short by up to 16.7 ps at
these inputs and on scan links, left to hold repair after the clock tree.

Insertion delay
---------------

The specification's limit is 350 ps at SS to every register and macro clock pin,
and the tree aims at 300 ps. The tree drives about 10,300 flops (r2), 10 macros and
60 clock gates. With about 16 sinks on each leaf buffer there are about 650 leaf
buffers, and four more levels of branching above them. Add about four repeaters along
the 216 um path and one clock gate, and the deepest path has about ten stages. An
SLVT ``BUFx12f`` at SS takes 20 to 36 ps into 6 to 46 fF, so ten stages of about
30 ps give 300 ps (estimate). The 50 ps left below the limit is about one more gate
level.

The clock-tree stage of flow run main measured 326.7 ps at SS and 60 ps of skew on
placement parasitics. On the final layout of release 1.0 (commit 28df1ce), with
extracted parasitics, the latest core clock pin is reached at 293.2 ps at SS and the
earliest at 230.1 ps (an SRAM clock pin), and at FF at 212.5 ps and 161.4 ps
(runs/clock_record.txt). The port budgets count from the mean of the registers'
arrivals, 249.0 ps at SS and 172.9 ps at FF, and the streamer and the hash engine are
built to that figure (integration guide, section Clocks).

IR drop
-------

The specification's limit is 3% of 0.63 V, or 18.9 mV, on each rail at SS. The block
and the chip grid share it, since their drops add, and the integration guide says
what share the chip keeps. The
ten macros draw 10 x 2.0 mW = 20 mW, which is 3.2 mA each. The logic is estimated at
about 20 mW. Of that, the clock network switches about 12 pF every cycle, which is
12 pF x 0.63^2 x 1.06 GHz = 5 mW, and flop internal power and data switching make up
the rest. About 40 mW in total is 63 mA on each rail, so the grid needs an effective
resistance below 18.9 mV / 63 mA = 0.30 ohm from the M9 pins to the worst cell.

On the final layout of release 1.0, ``make signoff`` at commit 28df1ce
(runs/release_1_0.rst), sign-off's power check, with the activity of the workload
run (``+test=workload``), gives 66.2 mW at the signed-off period, and its static
drop check gives 0.45% with the supplies ideal at the M9 pins. ``make power-report``
on the same layout puts 39.4 mW of the workload's power in the macros (section Power).
The flow's own grid analysis at SS (final stage, 207 mW from Liberty's default
activity) reads 2.52% on VDD and 2.59% on VSS.

Vt mix
------

Flops are LVT. The clock tree and the critical paths use SLVT, which the
specification limits to 28% of cells. In flow run r2 SLVT cells were 10.4% of the
synthesized netlist and 4.2% of the 54,128 placed cells. The clock tree will add
about 800 SLVT cells (the leaf buffers, the levels above and the repeaters).

On the final layout of release 1.0 (commit 28df1ce) SLVT cells are 2,276 of
59,002, or 3.9% (``scripts/check_floorplan.tcl``).

Power
-----

The block draws 66.2 mW at SS (0.63 V, 100 C) on the workload run at 943 ps, 105 mA on
each rail. The figures in this section come from ``make power-report`` on the final
layout of release 1.0 at commit 28df1ce (runs/power_record.txt, the same
report as the run of record's), for which
sign-off's own power check reads 66.2 mW. The activity is that of the workload
run simulated on the final netlist (28,870 ns), which annotates every pin, and the
parasitics are the extracted ones. The ten macros take 39.4 mW, of which 20.0 mW is
the specification's allowance of 2.0 mW a macro and 19.4 mW comes from the macro's
Liberty, so the macro figures are estimates.

On the final layout of release 1.1 (commit fc62b34, runs/power_1_1.txt) the same report
reads 66.4 mW. Its units are those of the table below within 0.04 mW each, except the
clock network, 7.0 mW against 6.8 mW, and two new rows: the spare clusters take 0.09
mW (their 58 flops are clocked; the report counts 105 other cells with them by their
connections) and the revision tie cells nothing measurable. The table keeps the figures of
release 1.0.

Most gates and buffers carry no unit in their names in the flat netlist, so each is
counted with the unit that most of its loads belong to, and failing that, its
drivers. Logic between two units therefore counts with the unit that it feeds, for
example the lane operand multiplexers with the lanes.

.. list-table:: Power by unit at SS, workload run
   :header-rows: 1

   * - Unit
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - u_row_ingress
     - 3,528
     - 0.770
     - 0.143
     - 0.039
     - 0.951
     - 2.1%
   * - u_row_buffer (without macros)
     - 6,447
     - 1.277
     - 0.580
     - 0.069
     - 1.927
     - 4.2%
   * - u_scheduler (gate evaluator, operand select, diagnostic)
     - 2,452
     - 0.545
     - 0.165
     - 0.037
     - 0.746
     - 1.6%
   * - u_scheduler.lane0
     - 5,935
     - 2.136
     - 1.049
     - 0.075
     - 3.261
     - 7.1%
   * - u_scheduler.lane1
     - 6,007
     - 2.116
     - 1.004
     - 0.079
     - 3.199
     - 6.9%
   * - u_scheduler.lane2
     - 5,979
     - 1.735
     - 0.710
     - 0.075
     - 2.520
     - 5.5%
   * - u_scheduler.lane3
     - 5,759
     - 1.630
     - 0.636
     - 0.074
     - 2.339
     - 5.1%
   * - u_tree
     - 8,369
     - 2.684
     - 0.473
     - 0.115
     - 3.272
     - 7.1%
   * - u_coef_store (without macros)
     - 5,232
     - 0.734
     - 0.339
     - 0.061
     - 1.134
     - 2.5%
   * - u_challenges
     - 5,530
     - 0.169
     - 0.044
     - 0.122
     - 0.335
     - 0.7%
   * - u_regs
     - 1,425
     - 0.025
     - 0.004
     - 0.031
     - 0.060
     - 0.1%
   * - u_apb_bridge
     - 442
     - 0.018
     - 0.000
     - 0.006
     - 0.024
     - 0.1%
   * - u_res_egress
     - 842
     - 0.189
     - 0.000
     - 0.016
     - 0.205
     - 0.4%
   * - u_core_reset
     - 29
     - 0.005
     - 0.000
     - 0.000
     - 0.006
     - 0.0%
   * - u_apb_reset
     - 9
     - 0.001
     - 0.000
     - 0.000
     - 0.001
     - 0.0%
   * - SRAM macros (10), from Liberty
     - 10
     - 18.002
     - 0.088
     - 1.289
     - 19.379
     - 42.0%
   * - Clock network
     - 965
     - 3.679
     - 2.761
     - 0.389
     - 6.829
     - 14.8%
   * - Top level (scan ports, scan-out gates, lockup latch)
     - 52
     - 0.000
     - 0.000
     - 0.001
     - 0.001
     - 0.0%
   * - Total from Liberty
     - 59,012
     - 35.715
     - 7.996
     - 2.478
     - 46.189
     - 100%
   * - Macro allowance, 10 x 2.0 mW
     - 
     - 
     - 
     - 
     - 20.000
     - 
   * - Total
     - 
     - 
     - 
     - 
     - 66.189
     - 

Lanes 0 and 1 run the row operations of every row and draw more than lanes 2 and 3.
The two coefficient-store macros draw 2.86 mW each and the eight row-buffer macros
1.53 mW each, because the coefficient store clocks its macros on every edge while the
row buffer gates each bank's clock.

.. list-table:: Clock network
   :header-rows: 1

   * - Part
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - Trunk and branches to the clock gates
     - 24
     - 0.239
     - 0.121
     - 0.007
     - 0.367
   * - Clock gates (60)
     - 60
     - 0.061
     - 0.017
     - 0.017
     - 0.096
   * - Below the clock gates (7,064 sinks)
     - 682
     - 1.616
     - 1.242
     - 0.312
     - 3.170
   * - Branches that reach no gate (3,600 sinks)
     - 183
     - 1.742
     - 1.373
     - 0.050
     - 3.165
   * - pclk tree
     - 16
     - 0.021
     - 0.007
     - 0.003
     - 0.031
   * - Clock network
     - 965
     - 3.679
     - 2.761
     - 0.389
     - 6.829

Of the 10,654 core clock registers, 3,598 sit behind no clock gate. The RTL
instantiates every clock gate itself. The flow runs no clock-gating pass and keeps the
ICG cells off its cell list, so a register with a load enable becomes a flop with a
hold multiplexer. The column "with enable" counts those.

.. list-table:: Registers behind no clock gate
   :header-rows: 1

   * - Unit
     - clk registers
     - Ungated
     - With enable
     - Ungated power (mW)
   * - u_row_ingress
     - 554
     - 554
     - 548
     - 0.642
   * - u_row_buffer
     - 1,293
     - 279
     - 269
     - 0.362
   * - u_scheduler
     - 751
     - 157
     - 116
     - 0.205
   * - u_scheduler.lane0 to lane3
     - 4 x 797
     - 0
     - 0
     - 0
   * - u_tree
     - 2,064
     - 2,064
     - 902
     - 2.541
   * - u_coef_store
     - 849
     - 289
     - 124
     - 0.379
   * - u_challenges
     - 1,582
     - 94
     - 31
     - 0.119
   * - u_regs
     - 197
     - 18
     - 4
     - 0.020
   * - u_res_egress
     - 172
     - 139
     - 134
     - 0.156
   * - u_core_reset
     - 4
     - 4
     - 0
     - 0.005
   * - All units
     - 10,654
     - 3,598
     - 2,128
     - 4.428

.. list-table:: Reasons for the ungated groups
   :header-rows: 1

   * - Unit
     - Registers
     - Count
     - Reason
   * - u_row_ingress
     - ``entry0``, ``entry1``
     - 496
     - Enable not gated. Each entry loads whenever ``ready`` is high and the write pointer selects it, so that ``row_valid`` steers only the pointers.
   * - u_row_ingress
     - ``accepted``, ``remaining``, pointers, ``count``, ``ready``, ``accepting``, ``pushed``, ``range_flag``
     - 58
     - Window counters with an enable, and stream control that can change in any cycle. The module has no clock gate.
   * - u_row_buffer
     - ``row_register``
     - 248
     - Enable (``move``, once per row) not gated.
   * - u_row_buffer
     - addresses, banks, ``bank_full``, ``stored``, request and capture pipeline, ``captured``, ``row_valid``
     - 31
     - Bank control. The request pipeline (``request_delayed``, ``read_first``, ``read_second``) loads every cycle and drives the bank gates' enables. The eight macros' wrapper registers (1,014) are behind the two bank gates.
   * - u_scheduler
     - ``out0_result``
     - 31
     - Loads every cycle by design, since out0 returns exactly one cycle before out1.
   * - u_scheduler
     - ``leaf_even``, ``leaf_odd``
     - 62
     - Enable (``f_return`` and leaf parity) not gated.
   * - u_scheduler
     - ``phase``, ``row_odd``, ``leaf_odd_next``, ``out0_issue``, ``out1_issue``
     - 7
     - Issue control. ``phase`` rotates every cycle.
   * - u_scheduler
     - ``test_issue``, ``test_select``, ``test_active``, ``test_count``, ``test_result``, ``test_latency``, ``test_done``
     - 57
     - Lane diagnostic, with enables not gated. They hold still during a workload. The row and u lines (594) are behind their own gates.
   * - u_tree
     - pair buffer, head pair, ``left_hold``, ``top_left``, ``top_right``, ``previous_right``, ``word0_hold``, ``middle_hold``, node selection and fetch state, egress state, ``coef_data``, root, child slots, ``node_index``
     - 902
     - Enables not gated. The module has no clock gate.
   * - u_tree
     - op tag and operand delay lines ``line_*`` (stages 0 to 10) and ``wave_*`` (11 to 20), read tags ``tag_*`` (1 to 3), lane 2 operands ``first_b``, ``first_c``, ``first_use_beta``
     - 952
     - Load every cycle by design. They are fixed-length delay lines that follow the lane latency of 10, and only the stages whose valid bit is set carry an operation.
   * - u_tree
     - ``slot_reserved``, ``slot_valid``, level ``ready``, credits, ``op_state``, buffer count and a few flags
     - 210
     - Slot and flow state written with a new value every cycle.
   * - u_coef_store
     - SRAM wrapper request registers (``macro_address``, ``macro_data``, ``macro_enable``, ``macro_write``, ``read_pending``)
     - 146
     - Load every cycle by design, to register the request at the macro pins. The two macros sit on the free-running clock too, with only the chip enable to stop an access.
   * - u_coef_store
     - SRAM wrapper ``capture``
     - 124
     - Enable (``read_pending``) not gated.
   * - u_coef_store
     - queue pointers, counts, busy, ``read_macro_1`` to ``read_macro_3``
     - 19
     - Queue control that changes in any cycle. The queue entries (560) are behind the two queue gates.
   * - u_challenges
     - ``pair_beta``, ``pair_delta``
     - 62
     - Load every cycle by design, one cycle ahead of use.
   * - u_challenges
     - ``second_beta``, ``challenge_range_error``
     - 32
     - ``second_beta`` has an enable that is not gated. The 1,488 entries are behind their own gates.
   * - u_regs
     - handshake, request synchronizer, status and command pulses
     - 18
     - Synchronizer and handshake stages sample every cycle. The settings and access registers (179) are behind the register gate.
   * - u_res_egress
     - result queue ``entry``
     - 128
     - Enable (``push``) not gated.
   * - u_res_egress
     - pointers, ``count``, ``ready``, ``done``
     - 11
     - Queue control. The output register (33) is behind the output gate, whose enable includes ``res_ready`` and so stays open while the sink is ready.
   * - u_core_reset
     - ``stage``, ``core_reset``
     - 4
     - Reset synchronizer, which must sample every cycle.

A power-recovery change is a job of its own, with its enable paths timed again and the
gate-level benches, scan shift and equivalence run again. The savings below are
estimates, taken as 2.0 uW a flop for each cycle in which its new gate would be closed,
with load rates read from the workload's activity.

.. list-table:: Estimated power recovery
   :header-rows: 1

   * - Change
     - Registers
     - Estimated saving
   * - Gate each coefficient-store macro and its wrapper registers on the request, as the row buffer does (request high in 42% and 48% of the cycles). The Liberty model charges the macro for each clock edge.
     - 270 and 2 macros
     - 2.5 mW (estimate)
   * - Gate the u_tree registers that have an enable
     - 902
     - 1.3 mW (estimate)
   * - Gate each u_tree delay-line stage on the valid bit of the stage before it (line stages occupied in about 53% of the cycles)
     - 952
     - 0.9 mW (estimate)
   * - Gate ``entry0`` and ``entry1`` of u_row_ingress on ``ready`` and the write pointer (``ready`` is high in 27% of the cycles)
     - 496
     - 0.85 mW (estimate)
   * - Gate ``row_register`` of u_row_buffer on ``move`` (27% of the cycles)
     - 248
     - 0.35 mW (estimate)
   * - Gate the u_res_egress queue on ``push``, and open the output gate only while a word is queued or held
     - 161
     - 0.3 mW (estimate)
   * - Gate the u_tree slot state on its events
     - 175
     - 0.3 mW (estimate)
   * - Gate the u_scheduler leaves, ``out0_result`` and the diagnostic registers, and the u_challenges pair registers
     - 243
     - 0.4 mW (estimate)
   * - Total
     - about 3,450
     - about 7 mW, 15% of the 46 mW from Liberty or 11% of the 66 mW total (estimate)

Sizing and lane count
---------------------

The plan put the block at about 50,000 cells with four lanes, and allowed three to
five lanes, taking whichever count came nearest 50,000 cells. The first synthesis
came to 67,993 cells with 12,340 flops at LANES = 4 (flow run r1 record, on the RTL
before its last tree edits). A lane was then about 7,200 cells, so three lanes, at
about 60,800, would have come nearer 50,000 by cell count alone. On the current RTL
the flow's synthesis gives 51,452 cells (flow run main) and a lane about 5,600 (cell
estimate per unit in ``runs/``), so three lanes would come to about 45,800 and four
lanes are now the nearer count as well.

Three lanes cannot sustain their own row rate of four cycles, however. The schedule
model gives 4.31 to 4.50 cycles a row at three lanes with the planned offsets. With
rows four cycles apart, phase 0 then holds u and v of one row, f of the row five
before it and, every other period, out_1 of an odd row, which is four operations for
three lanes. Five lanes cannot sustain two cycles either (2.13 to 2.72), because the
single first-wave generator is then needed in every cycle. Four lanes are therefore
the only count that meets the specification's throughput. The model reaches 4.000 at
three lanes only with a different lane map (each row keeps its lanes in every period
and out_1 moves to +33), which the RTL does not implement. For three and five lanes
the model pools the lanes, since only the four-lane map exists in RTL.

.. list-table:: Cycles a row by lane count (record Scheduler cycle model runs)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Lanes
     - Target
     - n = 8
     - n = 12
     - n = 24
   * - 3
     - 4
     - 4.314
     - 4.496
     - 4.490
   * - 4
     - 3
     - 3.000
     - 3.000
     - 3.000
   * - 5
     - 2
     - 2.133
     - 2.673
     - 2.719

The first count was above the estimate because the tree engine, the coefficient store
and the challenge file were larger than the plan assumed. The figures below are Yosys
estimates of the current RTL with the hierarchy kept (the cell estimate per unit in
``runs/``), not flow results.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Unit
     - Plan (cells)
     - Now (cells)
   * - Lanes
     - 28,000
     - 22,520 (5,630 each)
   * - Tree engine
     - 5,000, with the scheduler
     - 6,575
   * - Coefficient store
     - Not counted apart
     - 4,138
   * - Challenge file
     - 3,000
     - 3,350
   * - Gate evaluator
     - 2,000
     - 884

Run r2, after per-register gating of the challenges, once-a-period delay lines and a
smaller tree state, came to 55,972 cells with 10,318 flops, and its core to 209.034 x
139.320 um (section Outline). The r1 record splits the flops as tree 2,567, gate
evaluator 1,650, challenge file 1,582, coefficient store 1,415, row buffer 1,293,
lanes 697 each, row ingress 528 and the rest 518. In r2 the gate evaluator holds 694
and the coefficient store 849. Scan swaps flops in place and adds no cells, apart
from the lockup latches.

Instance time
-------------

With rows offered every cycle, the first row issues once bank A holds 256 rows, and
the rows then issue every 3 cycles. After the last row each level waits for its last
node, and the root is then streamed. Counted at the ports, from the START perform edge
to the clk edge that transfers the res_last word, with rows offered and res_ready high
in every cycle, the schedule model gives 1,348, 13,042 and 50,333,020 cycles at n = 8,
12 and 24. The phase of the free-running row issue counter at START adds up to 2
cycles to these figures. At n = 24 that is 47.5 ms.


Verification figures
====================

The workload run of the testbench (``+test=workload``) prints ``FIGURE row_interval``
(cycles per accepted row in steady state, over at least 4096 rows),
``FIGURE lane_latency_min`` and ``FIGURE lane_latency_max``. The lane latencies come
from the lane diagnostic on each lane. The locked limits hold the row interval at
3.0 or less and both latencies at 10 or less and equal. Utilization, insertion delay,
Vt mix, the scan chains and the per-stage lane slack are measured by the project's
own scripts.

.. list-table:: Testbench figures (``make bench``, ``+test=workload``)
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Basis
   * - row_interval
     - 3.000
     - 7,678 rows in 23,034 cycles from the first push-back, n = 13
   * - lane_latency_min, lane_latency_max
     - 10, 10
     - Lane diagnostic on each of the four lanes
