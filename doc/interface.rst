====================
Bosham-PPU interface
====================

Bosham-PPU takes the rows of an instance on a 256-bit stream at its west edge and
returns the coefficients of F(X) on a 32-bit stream at its east edge. Software sets it
up and starts it over APB at the north edge. Everything runs on the core clock clk
except the APB slave, which runs on pclk and reaches the core registers through a
request/acknowledge crossing. This guide gives what you see at the ports and
registers, in enough detail to write a testbench from it. The function and the
microarchitecture are in the Bosham-PPU specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 19 6 7 11 9 16 32

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Use
   * - ``clk``
     - in
     - 1
     -
     - south
     -
     - Core clock, 943 ps
   * - ``pclk``
     - in
     - 1
     -
     - south
     -
     - APB clock, 5.0 ns, asynchronous to clk, at least twice the clk period
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     -
     - Core reset, active low
   * - ``prst_n``
     - in
     - 1
     - asynchronous
     - north
     -
     - APB reset, active low
   * - ``scan_en``
     - in
     - 1
     - clk, pclk
     - south
     - 30% of the period
     - Scan shift enable, ICG test enable, holds the SRAM chip enables low
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 30% of the period
     - High in scan modes, held by case analysis, no load in the RTL
   * - ``scan_in``
     - in
     - 8
     - clk, pclk
     - south
     - 30% of the period
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk, pclk
     - south
     - 30% of the period
     - Chain outputs, tied low in the RTL until the flow stitches the chains
   * - ``row_valid``
     - in
     - 1
     - clk
     - west
     - 425 ps input
     - Row offered
   * - ``row_ready``
     - out
     - 1
     - clk
     - west
     - 425 ps output
     - Row taken, from a register
   * - ``row_data``
     - in
     - 256
     - clk
     - west
     - 425 ps input
     - Eight columns (section Row stream)
   * - ``res_valid``
     - out
     - 1
     - clk
     - east
     - 470 ps output
     - Result word offered, from a register
   * - ``res_ready``
     - in
     - 1
     - clk
     - east
     - 470 ps input
     - Result word taken. Drives the load enable of the output register through one
       gate.
   * - ``res_data``
     - out
     - 32
     - clk
     - east
     - 470 ps output
     - Coefficient in bits 30:0, bit 31 zero, from a register
   * - ``res_last``
     - out
     - 1
     - clk
     - east
     - 470 ps output
     - High with the last coefficient, from a register
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - north
     - 2.0 ns input
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - north
     - 2.0 ns input
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - north
     - 2.0 ns input
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - north
     - 2.0 ns output
     - Read data, from a register
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - north
     - 2.0 ns output
     - Transfer complete, from a register
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - north
     - 2.0 ns output
     - Transfer refused, from a register
   * - ``irq``
     - out
     - 1
     - pclk
     - north
     - 2.0 ns output
     - Interrupt level, from a register

The budget is the external delay in function mode, with a minimum of 0. Inputs are
driven by a ``BUFx2_ASAP7_75t_L``, and outputs see 4 fF (10 fF on the APB ports and
irq). In scan shift both clocks run at 10 ns, the scan ports keep 30% of the period
(3.0 ns), and the other ports have 3.0 ns in and out. rst_n and prst_n have no
delay, because each goes through a synchronizer.


Row stream
==========

A row is transferred at a rising clk edge at which row_valid and row_ready are both
high. Once row_valid is high it must stay high, with row_data unchanged, until the
row is transferred, and it must not wait for row_ready. row_ready comes from a
register.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - j
     - Bits of row_data
     - Column
   * - 0
     - 30:0
     - a
   * - 1
     - 62:32
     - b
   * - 2
     - 94:64
     - c
   * - 3
     - 126:96
     - qM
   * - 4
     - 158:128
     - qL
   * - 5
     - 190:160
     - qR
   * - 6
     - 222:192
     - qO
   * - 7
     - 254:224
     - qC

Column j is in bits 32j+30 to 32j. Bit 32j+31 of each column is ignored.

The unit takes rows only during an instance, from the START write until row N =
2^LOG_ROWS is transferred. row_ready rises at the clk edge after the START perform
edge at the earliest, so the first row is transferred at the 2nd edge after it or
later. Its next state includes row_valid, so it is low in the cycle after row N
is transferred, and it stays low through the drain and until the next START. Rows
offered before START wait until row_ready rises. ROW_COUNT counts the rows
transferred since the last START. The count loads at the clk edge after a row's
transfer, so an access performed at that edge still reads the count before it, and
one performed at the next edge includes the row.

Within an instance row_ready also falls while both row banks are full. With rows
offered every cycle, the first 512 rows are taken at one a cycle. After that the unit
takes 256 rows at one a cycle about every 768 cycles, which is one row every 3 cycles
on average. The exact cycles depend on the read pipeline, so a sender must follow
row_ready rather than this pattern.


Result stream
=============

After the last row the unit sends the n+1 coefficients of F(X), c_0 first, one word
per transfer. res_data holds the canonical coefficient in bits 30:0 and 0 in bit 31,
and res_last is high with c_n. A word is transferred at a rising clk edge at which
res_valid and res_ready are both high. res_valid, res_data and res_last come from
registers, and res_valid does not wait for res_ready.

res_ready drives the load enable of the output register (res_ready or not res_valid)
through one gate. A word taken at one edge can therefore be followed by the next word
in the next cycle. While res_ready is low the word is held, and nothing is lost or
repeated. The unit may leave idle cycles between words. BUSY clears and DONE sets at
the clk edge after the one that transfers the res_last word. res_valid falls without a
transfer only when a core reset takes effect.


APB access
==========

The slave follows APB3 with PSEL, PENABLE, PWRITE, PADDR, PWDATA, PRDATA, PREADY and
PSLVERR. It has no PSTRB or PPROT, so all writes are 32 bits. PRDATA and PSLVERR are
valid in the cycle in which PREADY is high. A refused access completes with PSLVERR
high and PRDATA zero.

All registers are in the clk domain, so each access crosses to the core and back.
The counts below are in pclk cycles of the access phase, numbered from 1 for the first
cycle with PSEL and PENABLE high, at the function clocks (943 ps and 5.0 ns). Function
mode needs a pclk period of at least twice the clk period (Bosham-PPU specification,
section Clocks), and the counts and the reset rules of this guide hold only then.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Step
     - Event
     - When
   * - 1
     - The bridge registers PSEL, PENABLE, PADDR, PWRITE and PWDATA at the end of
       cycle 1, sees the access phase and raises its request.
     - End of cycle 2
   * - 2
     - The core's synchronizer shows the request after 2 clk edges (3 if its first
       flop resolves late).
     - Within 1.9 ns (2.8 ns if late)
   * - 3
     - The core captures the request with its address, direction and write data.
       For a BETA or DELTA access it also samples BUSY here.
     - 3rd clk edge after step 1 (4th if late), 1.9 to 2.8 ns (3.8 ns if late)
   * - 4
     - The core performs the access three cycles later, which gives the registered
       challenge selection time for a BETA or DELTA read. It loads the read data and
       the error bit and raises its acknowledge.
     - 6th clk edge after step 1 (7th if late), 4.7 to 5.7 ns (6.6 ns if late)
   * - 5
     - The acknowledge reaches the bridge through two flops.
     - Ends of cycles 3 and 4, or of cycles 4 and 5, by the phase of the clocks
   * - 6
     - The bridge loads PREADY, PRDATA and PSLVERR and drops its request.
     - End of cycle 5 or 6
   * - 7
     - PREADY is high and the transfer completes.
     - Cycle 6 or 7

The clk edges of steps 3 and 4 are counted from the first clk edge after the request
rises at step 1, which is the 1st. The first synchronizer flop can resolve late only
when the request rises just before a clk edge, so the phase of the two clocks decides
between the 3rd and the 4th edge for the capture. The perform edge is always three
edges after the capture edge. A register's value at an edge means the value that it
holds just before that edge, which is the one that the previous edge left. A write
takes effect at the perform edge. A read returns the values at the perform edge, and
whether an access is refused is decided by the values at that edge, so a change that
the core makes at the perform edge itself is not seen by the access. For example, a
STATUS read performed at the 6th edge returns DONE set only if DONE was set at the
5th edge or earlier. The one exception is the BUSY check of a BETA or DELTA access,
which also takes BUSY at the capture edge (section Outcomes).

An access to a core register therefore completes in cycle 6 or 7 of its access phase
(five or six wait states), whatever the register and whether it is refused or not.
The core drops its acknowledge within 2.8 ns (3.8 ns if late) of the request falling,
and the bridge sees it low before it looks at the next transfer, so back-to-back
accesses see the same latency. If the bridge sees the core in reset in cycle 2 of an
access, it completes the access in cycle 3 with PSLVERR, without crossing (section
Resets).

The bridge keeps the address, direction and write data that it registered with the
access phase until its request falls, so the core always performs an access with the
values of its own access phase.

The core serves a request only after it has seen the request low since its own reset
ended. The synchronizers of the crossing carry no reset, so this view is current from
the first cycle after a reset. An access is never performed twice across a core
reset.


Registers
=========

Offsets are byte addresses. Bits not listed read as 0 and are ignored on write, except
in LOG_ROWS, where the whole written value is checked.

.. list-table::
   :header-rows: 1
   :widths: 13 16 13 12 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x00200A04
     - [7:0] LANES (4), [15:8] LATENCY (10), [23:16] REVISION (0x20)
   * - 0x004
     - CONTROL
     - WO
     -
     - [0] START. Writing 1 starts an instance. Reads return 0.
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - [0] BUSY, [1] TEST_BUSY, [2] DONE, [3] RANGE_ERROR, [4] COMMAND_ERROR,
       [5] TEST_DONE
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - [5:2] enable for STATUS[5:2]
   * - 0x010
     - LOG_ROWS
     - RW
     - 8
     - [4:0] n, from 8 to 24
   * - 0x014
     - ROW_COUNT
     - RO
     - 0
     - [24:0] rows transferred since the last START
   * - 0x020
     - TEST_A
     - RW
     - 0
     - [30:0] diagnostic operand a
   * - 0x024
     - TEST_B
     - RW
     - 0
     - [30:0] diagnostic operand b
   * - 0x028
     - TEST_C
     - RW
     - 0
     - [30:0] diagnostic operand c
   * - 0x02C
     - TEST_LANE
     - RW
     - 0
     - [1:0] lane of the diagnostic operation
   * - 0x030
     - TEST_GO
     - WO
     -
     - [0] Writing 1 issues (TEST_A * TEST_B + TEST_C) mod p. Reads return 0.
   * - 0x034
     - TEST_RESULT
     - RO
     - 0
     - [30:0] result of the last diagnostic operation
   * - 0x038
     - TEST_LATENCY
     - RO
     - 0
     - [7:0] cycles from issue to result
   * - 0x100 + 4t
     - BETA[t]
     - RW
     - 0
     - [30:0] beta_t, for t from 0 to 23
   * - 0x180 + 4t
     - DELTA[t]
     - RW
     - 0
     - [30:0] delta_t, for t from 0 to 23

All other offsets are unmapped (0x018, 0x01C, 0x03C to 0x0FC, 0x160 to 0x17C and 0x1E0
to 0xFFC).

REVISION identifies the layout. Its upper nibble [23:20] is the base revision and its
lower nibble [19:16] the metal revision. From release 1.2 they give base revision 2 and
metal revision 0 (0x20). Release 1.1 reads 0x10 (ID 0x00100A04), and release 1.0 has no
such field, so bits 23:16 of ID read 0 there.
Every bit is set by a pair of tie cells, so a fix made in metal alone can flip it. Such
a fix raises the metal revision and leaves the base revision as it is.

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 62

   * - Bit
     - STATUS field
     - Type
     - Set and cleared
   * - 0
     - BUSY
     - RO
     - Set by START. Cleared at the clk edge at which DONE sets.
   * - 1
     - TEST_BUSY
     - RO
     - Set by TEST_GO. Cleared as TEST_RESULT loads (section Lane diagnostic).
   * - 2
     - DONE
     - W1C
     - Set at the clk edge after the one that transfers the res_last word.
   * - 3
     - RANGE_ERROR
     - W1C
     - Set by a transferred row with a column at or above p, and by a BETA or DELTA
       write at or above p. A row sets it at the 2nd clk edge after its transfer, or,
       if it is taken while both row banks are full, when it is written to a bank,
       before DONE sets. A BETA or DELTA write sets it at the 2nd clk edge after the
       perform edge.
   * - 4
     - COMMAND_ERROR
     - W1C
     - Set by a refused START, LOG_ROWS, BETA, DELTA or diagnostic access (section
       Outcomes).
   * - 5
     - TEST_DONE
     - W1C
     - Set at the clk edge after the one at which TEST_RESULT and TEST_LATENCY load.

Writing 1 to a W1C bit clears it, and writing 0 leaves it. A STATUS write is never
refused, and its bits 0 and 1 are ignored. A read clears nothing. START leaves the
STATUS bits as they are.


Running an instance
===================

To run an instance:

1. Check that BUSY and TEST_BUSY are low.
2. Write LOG_ROWS with n, and BETA[t] and DELTA[t] for t from 0 to n-1. Write
   IRQ_ENABLE if you use irq. The challenges above n-1 are not used.
3. Write 1 to CONTROL. BUSY sets and ROW_COUNT clears.
4. Send N = 2^n rows on the row stream. Rows offered earlier are taken once row_ready
   rises.
5. Take the n+1 result words. BUSY clears and DONE sets at the clk edge after the one
   that transfers the res_last word.
6. Clear DONE, and any error bit you have handled, by writing 1 to it in STATUS.

While BUSY is high the unit refuses START, LOG_ROWS writes, all BETA and DELTA
accesses and diagnostic writes (section Outcomes). STATUS, IRQ_ENABLE, ROW_COUNT, reads
of the diagnostic registers and the other read-only registers stay open.


Lane diagnostic
===============

While BUSY and TEST_BUSY are low you can run one lane operation from the APB. Write
TEST_A, TEST_B, TEST_C and TEST_LANE, then write 1 to TEST_GO. With the TEST_GO write
performed at clk edge X, TEST_BUSY sets at X+1, and the scheduler issues (TEST_A *
TEST_B + TEST_C) mod p on lane TEST_LANE in the cycle after. TEST_RESULT and
TEST_LATENCY load and TEST_BUSY clears at X+12, and TEST_DONE sets at X+13. TEST_LATENCY
counts the cycles from issue to result and reads 10 on each lane. The operands are
used as written, bit 31 aside. A value at or above p is reduced like any lane operand
and does not set RANGE_ERROR.


Interrupt
=========

irq is a level. It is high while any STATUS bit k, for k from 2 to 5, is set together
with IRQ_ENABLE bit k. It comes from a pclk register behind a synchronizer and follows
STATUS and IRQ_ENABLE within 5 pclk cycles. After a write that clears the last
enabled bit, irq is low no later than the cycle after that write completes.


Outcomes
========

The table gives the outcome of each refused or unusual request, and of each case in
which two requests meet on one register at one clk edge. Two register accesses never
meet, because the bridge has one access in flight at a time. The perform edge and the
capture edge are those of steps 4 and 3 in section APB access, and BUSY and TEST_BUSY
are taken at an edge as that section describes. A dash means no.

.. list-table::
   :header-rows: 1
   :widths: 38 10 14 38

   * - Case
     - PSLVERR
     - Sets COMMAND_ERROR
     - Effect
   * - START while BUSY and TEST_BUSY are low at the perform edge
     - \-
     - \-
     - Instance starts
   * - START while BUSY or TEST_BUSY is high at the perform edge. BUSY clears, and
       DONE sets, at the clk edge after the one that transfers the res_last word. A
       START is therefore refused if the res_last word is transferred at the 5th clk
       edge after step 1 or later (6th if late).
     - yes
     - yes
     - None
   * - CONTROL write with bit 0 clear
     - \-
     - \-
     - None
   * - LOG_ROWS write of 8 to 24 while BUSY is low at the perform edge
     - \-
     - \-
     - Stored
   * - LOG_ROWS write while BUSY is high at the perform edge, or of a value outside
       8 to 24
     - yes
     - yes
     - LOG_ROWS unchanged
   * - BETA or DELTA write while BUSY is low at the capture and the perform edge,
       bits 30:0 below p
     - \-
     - \-
     - Stored
   * - BETA or DELTA write while BUSY is low at the capture and the perform edge,
       bits 30:0 at or above p
     - \-
     - \-
     - Stored as written, used modulo p, RANGE_ERROR set
   * - BETA or DELTA read or write while BUSY is high at the capture or the perform
       edge. BUSY cannot rise in between, so BUSY at the capture edge decides. An
       access whose window overlaps the end of an instance is refused if the
       res_last word is transferred at the 2nd clk edge after step 1 or later (3rd
       if late), three edges earlier than for a START.
     - yes
     - yes
     - Register unchanged, PRDATA zero
   * - TEST_A, TEST_B, TEST_C or TEST_LANE write, or TEST_GO write with bit 0 set,
       while BUSY or TEST_BUSY is high at the perform edge, which includes a write
       performed at the edge at which TEST_BUSY clears
     - yes
     - yes
     - None
   * - TEST_GO write with bit 0 clear
     - \-
     - \-
     - None
   * - Write to ID, ROW_COUNT, TEST_RESULT or TEST_LATENCY
     - yes
     - \-
     - None
   * - Read or write of an unmapped offset
     - yes
     - \-
     - None, PRDATA zero
   * - Any access while the bridge sees the core in reset
     - yes
     - \-
     - None, PRDATA zero, completes in cycle 3
   * - Row with a column whose bits 30:0 are at or above p
     -
     -
     - Taken, used modulo p, RANGE_ERROR set
   * - Row offered before START, or after row N
     -
     -
     - Not taken while row_ready is low. The row becomes row 0 of the next instance.
   * - res_ready held low
     -
     -
     - Word held. Nothing is lost or repeated, and BUSY stays high.
   * - W1C clear performed at the clk edge at which the bit sets
     -
     -
     - The bit stays set
   * - Read performed at the clk edge at which the register changes (STATUS,
       ROW_COUNT, TEST_RESULT, TEST_LATENCY)
     -
     -
     - Returns the value held before the change
   * - IRQ_ENABLE write performed at the clk edge at which a STATUS bit sets
     -
     -
     - The bit is set, and irq follows the new enable
   * - Access in flight when a core reset takes effect
     -
     -
     - Completes once, either normally or with PSLVERR. The order is free. A write
       already performed is undone by the reset.
   * - Access in flight when an APB reset takes effect
     -
     -
     - Never completes. The core performs it once or not at all (section Resets),
       and never performs another access in its place, even if the master leaves
       the bus before the bridge takes the reset.

RANGE_ERROR does not refuse anything. Results use any non-canonical value modulo
p, so they match the reference model given the same inputs.


Resets
======

Each reset pin goes through a synchronizer on its own clock. Counting the rising
edges of that clock after the pin changes, the port registers of the domain take
their reset values at the 4th edge after the pin falls, and the rest of its logic at
the 5th. They keep them up to the 4th edge after the pin rises, which is the first
normal edge of the port registers, and the rest of the logic resumes at the 5th. The
port registers are row_ready, the result output register and the whole APB bridge. A
first synchronizer flop that resolves late moves each edge one later. Both clocks
must run during any reset. pclk may stop between APB transfers outside any reset; irq
then follows STATUS within 5 pclk cycles of the restart.

Core reset alone
----------------

.. list-table::
   :widths: 20 80

   * - Clears
     - The instance in progress, with its rows, nodes, slot states, write queues and
       pipelines. STATUS (all bits), IRQ_ENABLE (0), LOG_ROWS (8), ROW_COUNT (0), BETA
       and DELTA (0), TEST_A, TEST_B, TEST_C, TEST_LANE, TEST_RESULT and TEST_LATENCY
       (0). The fill state of the row banks and the egress output register. The core
       side of the crossing, whose acknowledge goes low.
   * - Leaves
     - The SRAM contents, which are not read before they are rewritten. The read-data
       crossing register and its error bit. Everything on pclk.
   * - Row stream
     - row_ready is low from the 4th clk edge after rst_n falls. It stays low after the
       reset until a START is performed. A row transferred up to that
       edge belongs to the aborted instance and is dropped.
   * - Result stream
     - res_valid, res_data and res_last are 0 from the 4th clk edge after rst_n falls.
       A waiting word is withdrawn without a transfer. A word transferred up to that
       edge counts as delivered.
   * - APB
     - The bridge sees the core in reset from the 2nd pclk edge after the core logic
       takes the reset, and out of reset from the 2nd pclk edge after the core logic
       resumes. At the function clocks these are the 2nd or 3rd pclk edge after
       rst_n falls or rises. If the bridge sees the core in reset in cycle 2 of an
       access, the access completes in cycle 3 with PSLVERR and PRDATA zero, and has
       no effect.
   * - First access
     - After rst_n rises, an access whose setup cycle ends before the core logic
       resumes, at the 5th clk edge after the rise, is still refused in this way.
       One whose setup cycle ends later is performed exactly once. At the function
       clocks that clk edge comes 3.8 to 4.7 ns after the rise. An access whose
       setup cycle ends at the first pclk edge after the rise is therefore either
       refused with PSLVERR or performed, depending on the phase of the two clocks.
       One whose setup cycle ends at a later pclk edge is performed.
   * - irq
     - Falls at the 3rd pclk edge after the core logic takes the reset, because
       STATUS and IRQ_ENABLE clear.

APB reset alone
---------------

.. list-table::
   :widths: 20 80

   * - Clears
     - The bridge, with its request dropped and PREADY, PSLVERR and PRDATA at 0. The
       irq register.
   * - Leaves
     - All core registers and the instance in progress, which runs on. Pending
       STATUS bits stay set.
   * - Row and result streams
     - Not affected.
   * - APB
     - PREADY is low from the 4th pclk edge after prst_n falls until at least the
       5th pclk edge after prst_n rises, so no access completes in between. An
       access in progress when the reset takes effect is abandoned, so the APB
       master must be reset together with the bridge. The bridge raises its request
       at the end of cycle 2 of an access if the access phase was still on the bus
       at the end of cycle 1. The core performs an abandoned access once if this
       happened by the 3rd pclk edge after prst_n falls, and otherwise not at all.
       An access phase that is under way at the 4th edge after prst_n rises, or
       starts later, is handled normally.
   * - irq
     - Low from the 4th pclk edge after prst_n falls. It shows the pending enabled
       STATUS bits again from the 4th pclk edge after prst_n rises.

Both resets
-----------

Together the two resets clear everything in both lists, and each port follows the
window of its own domain. They may be released in either order. If the core leaves
reset first, it sees the request low and serves the first access normally. If the
bridge leaves first, it refuses accesses to core registers in cycle 3 with PSLVERR
until it sees the core out of reset.

Minimum lengths
---------------

Each reset must stay low for both counts on its line, with both clocks running. The
lengths are derived in the Bosham-PPU specification, section Resets. A shorter core
reset can leave an APB access waiting for an acknowledge that never comes, and a
shorter APB reset can let the acknowledge of an abandoned access complete the next
one.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 29 29

   * - Reset
     - clk cycles
     - pclk cycles
     - Governs in function mode
     - Governs in scan shift
   * - rst_n
     - 32
     - 5
     - 32 clk cycles (30.2 ns)
     - 32 clk cycles (320 ns)
   * - prst_n
     - 8
     - 5
     - 5 pclk cycles (25 ns)
     - 8 clk cycles (80 ns)

When both resets are asserted together, each meets its own minimum. No order of
assertion or release is required.
