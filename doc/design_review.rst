=========================
Bosham-PPU design review
=========================

The Bosham-PPU block plan was reviewed against the specification before design work
began. Each finding was shown on a concrete case, and the plan was fixed before the
RTL. A second review covered the microarchitecture, and the architecture changes made
after the plan were worked through in the same way. Severity is high where the design
would compute a wrong result, hang, or miss a limit of the specification, and medium
otherwise.

The tests named below are the runs of the top-level testbench (``make bench``:
``+test=workload``, ``+test=random``, ``+test=case``, ``+test=errors``,
``+test=resets_core`` and ``+test=resets_apb``), the unit benches in ``tests/`` (lane,
scheduler, periphery and tree, ``make unit``), the reset structure check
(``make check-resets``), the cycle-level schedule model with its record Scheduler
cycle model runs in ``runs/``, and the flow runs recorded in ``runs/``. The layout
review at the end covers the hardened block.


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
       c_(2i)), so each word has one writer and is written whole (190 words in C1,
       198 in C0).
     - ``+test=random`` against the model, and the tree test, which checks the slot
       base, extent and overlap of every level up to 24
   * - R2
     - w = qR*b + v issues 10 cycles after its row, but only a, b and u were delayed.
       Row 0's w took qR from row 3.
     - high
     - qR runs in a delay line beside b.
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
     - Schedule model record (3.000 cycles a row at every n from 8 to 24), and
       ``FIGURE row_interval`` of ``+test=workload`` (3.000)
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
     - ``+test=resets_core`` with a result held at minimum reset length, gate-level
       runs from random start states, and the four-state simulation
   * - R7
     - A core reset alone hangs an APB access that starts during it, and repeats a
       write (such as START) whose acknowledge the reset cleared.
     - high
     - A synchronized core-in-reset level ends APB accesses with PSLVERR and drops
       the request. The core serves only a request that it has seen low since its
       reset ended, and the crossing's synchronizers carry no reset so that this view
       is current. The core reset lasts longer than three pclk cycles (32 clk and 5
       pclk cycles).
     - ``+test=resets_core`` with a core reset swept over an APB access and an
       access in the first cycle after the reset ends, and the periphery APB bench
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
     - ``check_power_grid`` in flow runs r1 to r3, and the sign-off grid and drop
       checks
   * - R10
     - The farthest sinks lie about 216 um of route from the clock pin at the south
       centre. A stock LVT tree of this size takes about 300 ps and a clock-gate level
       adds about 50 ps at SS, which reaches the 350 ps limit with no margin.
     - high
     - The tree is built from SLVT buffers and clock gates, counted in the SLVT
       share, and planned at 300 ps.
     - The project's insertion-delay script on the routed database at SS (no flow
       run has built a clock tree yet)
   * - R11
     - The row-rate limit was locked at 3.0 while the lane count could be set from 3
       to 5. At 3 lanes the specification's rate is 4 cycles, and at 5 lanes the
       coefficient store runs at 89% of its port. The cell table also counted scan as
       added cells and left out the gate evaluator, the challenge selection and the
       hold buffers.
     - medium
     - The plan made the limit follow LANES and corrected the cell table. The first
       synthesis came to 67,993 cells at four lanes, so by cell count alone three
       lanes (about 7,200 cells less) would have come nearer 50,000. The schedule
       model shows that three lanes cannot sustain their own rate of 4 cycles with
       the planned offsets (4.31 to 4.50), just as five cannot sustain 2 (2.13 to
       2.72). Four lanes are therefore the only count that meets the specification's
       throughput, LANES is fixed at 4 and the limit of 3.0 stands. After the area
       revisions the current RTL synthesizes to 51,452 cells (flow run main) with
       lanes of about 5,600, so four lanes are now also the count nearest 50,000.
     - Flow run r1 record (first synthesis), flow run r2 record (55,972 cells), the
       schedule model record, and ``FIGURE row_interval`` of ``+test=workload``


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
       instead of 3. Levels 2 and 3 also fall short.
     - high
     - Fixed. Slot counts of 32, 8, 4 and 4 for levels 1 to 4 and 2 from level 5 up,
       with the lowest ready level selected first (C1 190 words, C0 198). The
       schedule model gives 14.3 cycles a row with two slots per level and 3.000
       with these counts.
     - Schedule model record, the tree test's row-mode runs up to n = 24, and
       ``FIGURE row_interval`` of ``+test=workload`` (3.000)
   * - S2
     - ppu_reset_sync asserted its output asynchronously, so rst could rise anywhere
       in the cycle. rst is ORed into each clock-gate enable and reaches the D input
       of each flop. A rise just before a clock edge violates the setup of the gate
       latch and of the flops, so a gated clock can be cut short and flops can go
       metastable, including registers kept out of the reset such as the read-data
       crossing register.
     - high
     - Fixed by synchronous assertion. ppu_reset_sync samples the pin through three
       flops on the destination clock with no asynchronous clear, and a fourth
       register delays the reset of the logic behind the port registers by one edge.
     - ``make check-resets`` (``scripts/check_resets.ys``), which requires each reset
       pin to feed only its synchronizer's first stage and no register to have an
       asynchronous reset, and fails on a copy whose first stage has one. After
       layout, the crossing check of sign-off.
   * - S3
     - The plan gave no window for taking rows. With row_ready's next state made from
       the row count alone, row_ready is still high in the cycle after row N, so a row
       offered then is taken by no instance and lost, and the next instance starts a
       row short. Rows offered before START had no outcome either.
     - high
     - Fixed. Rows are taken only from START until row N, and row_ready's next state
       includes row_valid, so it falls in the cycle after row N. The row count is
       taken from the registered push.
     - ``+test=errors`` (rows before START and after row N are not taken, and the
       held row becomes row 0 of the next instance), and the periphery rows bench
   * - S4
     - The bridge samples the core's read-data register once it sees the
       acknowledge. A core reset in that window cleared the register, so PRDATA
       returned zero, or a mix of old and cleared bits, with PSLVERR low.
     - medium
     - Fixed by a read-data register outside the core reset, with its error bit. It
       changes only when a new request is served.
     - The periphery APB bench, which sweeps a minimum-length core reset over 280
       offsets of a transfer and finds no wrong data and no access performed twice,
       and ``+test=resets_core``


Architecture changes after the plan
===================================

The microarchitecture changed the plan in the ways listed below. Each change was
reviewed by working the case shown through the schedule cycle by cycle, with c0 the
issue cycle of a row.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Change
     - Case worked
     - Covered by
   * - Static lane map, rows only at phase 0
     - Two rows on one gate lane. The operations of a row sit at 0, 10 and 20 on
       lane 0 and at 0, 31 and 32 on lane 1. The offsets on a lane differ by 1, 10,
       20, 31 or 32, never by a multiple of 3, so two rows never meet on a lane, also
       when rows skip phase-0 slots. Holds.
     - Scheduler bench (row gaps of 1 to 7 periods, isolated rows, a reset with rows
       in flight), ``+test=random``, ``+test=workload``
   * - Operand lines shifting once a period
     - A row enters stage 0 at the end of c0 and stage k holds it from c0+3k+1 to
       c0+3k+3. w at c0+10 reads b and qR at stage 3 and f at c0+20 reads a at stage
       6. u enters its line at c0+10 and reaches stage 3 at c0+20. If the lines
       stopped with the last row, a row followed by a gap would sit short of its
       stage and w would read an older row. Each line therefore keeps shifting for
       six periods after an issue (three for u). Holds.
     - Scheduler bench with row gaps, ``+test=case`` with only qR non-zero
   * - Level 1 on the gate lanes
     - Lane 1 is free at phases 1 and 2. out_0 of odd row i issues at c0+31 and
       uses the even leaf of row i-1, and the next even residue arrives at c0+33 or
       later. The odd leaf is used at c0+31 and c0+32, and the next odd residue
       arrives at c0+36 or later. out_0 returns one cycle before out_1, so the word
       is paired without an enable. Holds.
     - Scheduler bench, the tree test's row-mode runs, ``+test=random``
   * - Three challenge registers
     - In one cycle the first wave of a level-t node and the second wave of a node
       of another level can both issue, so one active pair would give one of them the
       wrong beta. ``pair_beta`` and ``pair_delta`` follow the next first-wave level
       and ``second_beta`` follows stage 9 of the R delay line, each loaded a cycle
       ahead, and each feeds one lane. Holds.
     - Tree test with random challenges at every level up to 24, ``+test=random``
   * - Slot layout with word 0 holding c_0 and c_t
     - A level-3 parent of two level-2 children (words (c_0, c_2) and (c_1, 0))
       reads Lw0 and Rw0 first. They give L_0 and R_0 for op 0 and L_2 and R_2 for
       T_2 and op 3, and Lw1 and Rw1 give L_1 and R_1 for T_1. Word 0 has one writer
       (lane 2, ops 0 and t) and the middle words another (lane 3). Holds, with 190
       words in C1 and 198 in C0.
     - Tree test layout check of every level up to 24, and its corrupt-word runs,
       which must fail
   * - Lowest ready level first
     - After a deep cascade (row 255 completes levels 1 to 8 in a chain) highest
       first keeps lane 2 on the upper levels while a level-1 node arrives every 6
       cycles. With 16 level-1 slots the model then gives 3.0083 cycles a row at
       n = 24 against 3.000 for lowest first. A selected node already holds its own
       slot and both children and waits for nothing else, so no order deadlocks.
       Holds.
     - Schedule model record, the tree test's row-mode runs up to n = 24
   * - Claim at selection, completion at push
     - From level 6 up every node's children sit in slots 0 and 1 of the level
       below, so node j+1 would see node j's children VALID until their last read and
       be selected on them. Selection therefore clears their VALID. A node is
       complete when its last word is pushed, and its parent can be selected two
       cycles later and read soon after, while the word may still be queued. Queued writes go to the macro
       before any read of it, so the read finds the word. Holds.
     - Tree test, with slot assertions in the RTL
   * - Slot counts 32, 8, 4, 4, 2
     - A level-1 slot is reused every 6 x S_1 cycles (192 at S_1 = 32) and is held
       for up to 92 cycles at n = 24. Sixteen slots (96 cycles) keep 3.000 but fill completely. Two at
       every level give 14.3. Holds at 3.000 for every n from 8 to 24.
     - Schedule model record, ``FIGURE row_interval`` of ``+test=workload``
   * - Write queues of 4, pair buffer of 2 with 4 credits
     - Up to three words are pushed in one cycle and one is written. The model
       holds at most 3 words in a queue. The pair head issues each pair within four
       cycles and a pair arrives at least five cycles after the left read that took
       its credit, so three places serve four credits. Holds.
     - Schedule model record, and the overflow assertions of the queue and the pair
       buffer in the tree test


Layout review
=============

The layout of flow run main, which passed sign-off as a build made in steps, was
reviewed for what a chip team needs before it places the block sixteen times. Each
finding below was shown on a figure of that build. Results come from the run of
record, a clean ``make signoff`` at commit 376c022 (runs/signoff_record.rst), unless a
row names another run. The release run at commit 28df1ce (runs/release_1_0.rst)
reproduced that layout and its reports byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, and result
   * - P1
     - The build that passed sign-off was made at four commits in two checkouts, each
       step redoing only the stages whose inputs had changed, so no single
       ``make signoff`` from an empty build had passed.
     - high
     - One ``make signoff`` from an empty build in a clean clone at one commit, with
       the lock compared.
     - Run of record at commit 376c022: SIGNOFF PASS with the lock compared, every project script passed.
       Two clean runs before it did not finish: the one at 1ff6220 stopped in the
       routed repair (P3), and the one at d84350a was stopped in its detailed route once
       sign-off of the layout it would rebuild had failed on a clock slew of 72.0 ps
       at TT (runs/signoff_clean.rst).
   * - P2
     - The shift hold repair at global route held scan_en high, so OpenSTA passed no
       clock through the clock gates and left every gated register untimed there.
       The routed repair then found 43 endpoints at -77 ps.
     - medium
     - The shared procedure reads shift with scan_en free, as the routed repair
       does.
     - Run of record: the global-route shift repair found 46 endpoints and added 374
       hold buffers there (3 endpoints and 20 buffers with scan_en held high). The
       routed repair then read shift hold at +10.0 ps at FF before repair and added
       no shift buffer (389 before), and functional hold at -9.9 ps at FF on 2
       endpoints (-14.2 ps on 71 before).
   * - P3
     - The routed repair sized hold buffers on one route, destroyed every signal
       wire and routed the block again (3,893 s), and only reported the new timing.
       Extraction in the same session had turned the router's patches into short
       segments, which a detailed route over the old wires read as hundreds of
       thousands of violations.
     - high
     - Extraction runs in a session of its own. The repair routes only the changed
       nets and those of the cells beside them, then extracts and judges again, in
       up to three rounds. A full reroute stays as a printed fallback.
     - Run of record: round 1 added 8 port buffers and 382 function hold buffers (639
       and 389 before), rerouted 1,483 nets in a session of its own and read 3,621,
       749, 602, 11 and 0 violations. Round 2 read hold at +6.8 ps at FF, added 44
       buffers and rerouted 181 nets (701, 312, 308, 5 and 0). Round 3 judged the
       saved database clean at +9.6 ps. No full reroute. Each route took 40 to 50
       minutes, however few the nets, which stays open. At 1ff6220 the router had
       stopped with DRT-1231 and the same-session retries stuck at 1,897 violations,
       fixed by a child session per attempt at df22c1b.
   * - P4
     - Hold at FF was +3.6 ps in func and +2.9 ps in shift, while a chip's flat
       timing reads hold inside a block 4 to 6 ps worse than the block alone.
     - medium
     - Every hold repair aims at 10 ps, the routed repair accepts 8 ps on its own
       extraction, and a goal in the sign-off configuration holds 6 ps at every
       corner in both modes.
     - Run of record: sign-off reads hold at FF of +9.6 ps in func and
       +9.6 ps in shift, and the goal of 6 ps passed, at TT +16.8 ps and at SS +30.4 ps.
   * - P5
     - The lane slack table covered lane 0 only, while lanes 1 and 3 are clocked
       about 20 ps later than lanes 0 and 2.
     - medium
     - ``scripts/lane_slack.tcl`` reports all four lanes, each stage s1 to s10, setup
       at SS and hold at FF, with each lane's mean clock arrival.
     - ``runs/lane_slack_record.txt``: on the run of record every stage keeps at least
       225.9 ps of setup at SS (s7 of lane 0) and 10.1 ps of hold at FF (s10 of lane
       0). Lane 1 is clocked 10 to 18 ps later than the others at SS. The script fails
       where a lane or stage has no timed register.
   * - P6
     - The west and east pins followed the cell placement, so any netlist change
       moved them while the streamer and the hash engine are built against them.
     - high
     - An ordered pin plan, fixed in the floorplan before placement and never moved.
       ``scripts/check_floorplan.tcl`` holds every pin to the plan and its order.
     - ``check_floorplan.tcl`` passed the plan on a placed database (397 pins, four
       edges in order), and failed on a copy with one pin moved by six tracks. The
       run of record fixed all 397 pins to the plan, and the check passed on its
       placed and final databases. At the clone stage the plan read +108.1 ps of
       setup at SS against +120.1 ps with the placement-driven pins. The plan put the
       core reset synchronizer's first stage at the south edge, 105 um from the clock
       tree, which ``flow/cts.tcl`` now serves with a repeater.
   * - P7
     - The hand-off Liberty was written under the functional SDC with derates and
       uncertainty, so ``scan_out`` had no arc and the chip would derate twice, and
       the hand-off SDCs sourced a script that a chip team does not have.
     - high
     - A late and an early model per mode at SS and FF without derates, uncertainty
       or drivers, standalone SDCs with the reference arrival as numbers, and a
       check of the models against the flat layout.
     - ``scripts/compare_model.tcl`` on the run of record
       (runs/compare_model_record.txt): every one of 16 port groups within 0.5 ps of the flat layout. It failed on models with a cut arc,
       a late model as the early one and a missing ``scan_out`` arc. The views of that
       run are committed in ``views/`` with ``[[rebuilt]]`` entries, and sign-off's
       rebuilt check passed 13 of 13 on its build.
   * - P8
     - The integration guide quoted 350, 300 and 307.8 ps and no FF figure, while the
       port budgets count from a mean arrival of 261 ps at SS, so a streamer built to
       350 ps would take 89 ps from the row inputs.
     - high
     - One clock arrival per corner for the neighbours to match, with its tolerance,
       from ``scripts/clock_report.tcl`` at SS and FF.
     - ``runs/clock_record.txt`` and the integration guide: on the run of record the
       register mean is 249.0 ps at SS and 172.9 ps at FF.
   * - P9
     - Two IR drop figures (0.45% at 66 mW and 2.43% at 206 mW) stood unexplained, and
       the chip's share of the drop was not stated.
     - low
     - The integration guide says what each assumes and what share the chip's grid
       keeps.
     - The integration guide, section Power, gives both analyses, their current and
       supply points, and leaves the chip's grid about 2.5% of 0.63 V at the
       workload's power.
   * - P10
     - The pending row ``limit_cells`` treated sign-off's size ceiling, set at twice
       the planned size, as a miss.
     - low
     - The row is removed, and the README states the sizing rule.
     - The pending list is removed, and the README's section Sizing gives the rule.

Release 1.1 review
==================

The plan for release 1.1 (spare cells, a metal-programmable revision and a metal-only
ECO path) was reviewed against the flow scripts, the testbench and sign-off's notes on
the frozen check before any of it was built. Each finding below was shown on a
concrete case, and the plan was fixed before the work. Results come from the flow run
of release 1.1 at commit 63a73ad (runs/flow_1_1.rst) and the rehearsal of a metal fix
on its layout (runs/eco_rehearsal.rst), unless a row names another run. The release
run at fc62b34 (runs/release_1_1.rst) rebuilt the same layout byte for byte and made
the rehearsal again with the same result.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, and result
   * - E1
     - The floorplan's tie repair gives every tie load a new tie cell of its own and
       deletes the original, and synthesis drops a tie cell that drives nothing. The
       revision pairs would end as eight loose tie cells, and no bit could be flipped
       in metal.
     - high
     - Both cells of every pair carry ``keep``. The floorplan sets the sixteen cells and
       their nets ``dont_touch`` before the tie repair and places them as one fixed
       group beside ``u_regs``.
     - ``scripts/check_floorplan.tcl`` on the placed and the final layout: eight
       adjacent pairs, fixed, 11.4 um from the centre of ``u_regs``. The fault
       ``revision_pair_split`` moves one cell away, and the check then fails with
       ``FAIL revision group: bit 0 split``. The rehearsal moved bit 16 from its
       TIELO to its TIEHI cell with no gate.
   * - E2
     - Making a sticky bit readable in STATUS[6] changes the next state of a read data
       register whose cone is the read multiplexer over 54 sources, about a hundred
       gates, against fourteen spare gates a cluster. Copying the cone cannot fit.
     - high
     - The patch is the smallest correction at the changed register's input. It keeps
       the base cone, reuses base nets that already carry a needed term and puts only
       the new term on spare gates (``flow/metal_eco/functional_patch.py``).
       Equivalence with the patched RTL proves the result.
     - The rehearsal corrected ``read_register[6]`` with three spare gates and built
       RESULT_STALL on one spare flop and four gates, reusing seven base nets. Its
       sign-off passed equivalence with the patched RTL (6 of 6) and gave SIGNOFF PASS.
   * - E3
     - An ECO configuration that changes only ``files.synth`` compares the patched
       layout with the old RTL, and gatesim runs the old bench, which checks ID with a
       full mask. The rehearsal could never pass.
     - high
     - ``make eco`` writes a design description of the patched RTL and bench, and
       ``signoff/bosham_ppu_eco.toml`` names it as its design.
     - The rehearsal's sign-off judged the layout against the patched RTL and bench:
       rtl 6 of 6, bench 11 of 11 and gatesim 14 of 14 passed, and the verdict was
       SIGNOFF PASS (runs/eco_rehearsal.rst).
   * - E4
     - The frozen check starts from a rebuild. The route depends on the thread count
       and the tool version, so a later rebuild can differ from the taped-out base
       while the frozen check passes against it.
     - high
     - The release commits a digest of its base layers with the tool versions and the
       thread count (``views/base_layers.digest``), and the ECO stage stops if the
       rebuilt start differs.
     - The fault ``base_digest_mismatch`` edits the committed thread count, and the
       check then stops with ``threads: committed 8, built 12``. Sign-off's faults
       check of the ECO configuration caught it. The rehearsal's base matched the
       digest. In the release run at fc62b34 the layout rebuilt from an empty build
       equalled the committed digest (``base_digest: PASS``), and the rehearsal made
       on it gave SIGNOFF PASS with the frozen check passing (runs/release_1_1.rst).
   * - E5
     - One tie that ties every spare input holds the spare flops' SE low, so in shift
       they load 0 and break all eight chains. With every spare flop on clk, a fix in
       the pclk domain would change the tree, which the frozen check forbids.
     - high
     - Spare flops take SE from ``scan_en`` and only D is tied. The cluster nearest the
       pclk registers carries a flop on pclk.
     - The scan shift simulation of the 1.1 layout passed all eight chains with the 58
       spare flops in them, and all 60 clock gates. The cluster report
       (runs/spare_report_1_1.txt) lists the pclk flop of cluster c65.


Release 1.2 review
==================

The plan for release 1.2 (clock gating of the macro clocks and of every register group
with a load condition, with no change of function, row rate, lane latency, outline,
clock or pins) was reviewed against the 1.1 layout, the macros' Liberty and the
mutants check before any gating RTL was written. Each finding was shown on a concrete
case. The findings are open: the fixes are part of the gating work, and the tests and
runs named below are planned and have not been run on a gated design.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Planned test or run, and status
   * - G1
     - If the macro's request, address and data registers all load only on a request
       and the macro gate opens on the registered request, one write in cycle k with
       none in k+1 leaves the request flag at 1. The gate and the chip enable stay open
       and the macro repeats its last access in every cycle, so all ten macros see a
       free-running clock (28.5 mW against 18.0 mW in 1.1) and the block draws about
       74 mW. The testbench cannot see it, because a repeated write of the same word
       changes nothing.
     - high
     - The request and read flags load in every cycle in which a request is made or
       was made in the cycle before. Only the write flag, the address and the data load
       on a request alone, and the capture register only in the cycle after a read.
     - ``scripts/gate_activity.sh`` on the workload run fails where a macro clock pin
       sees more rising edges than accesses outside scan shift. It fails on the 1.1
       RTL, where every macro clock pin does (runs/gating_1_1.txt). On the gated RTL it
       passes, with edges equal to requests at all ten macros, and with
       ``macro_enable`` loading on a request alone (fault ``sticky_macro_enable``) it
       fails at all ten; it counts an access as a cycle with the wrapper's request gate
       enabled, since a repeated access raises the chip enable too. The flag rule of
       the fix also covers ``read_pending``, which the plan had left out. Open until
       the netlist form passes on the 1.2 layout. The netlist form on the first 1.2 layout
       counted one edge more than requests at every macro: a VCD showed it at the first
       clock edge, inside the reset, from a ``macro_enable`` that powers up at 1. Both
       forms now judge the run from the first rise of ``rst_n`` and print the reset
       window's edges; on the second 1.2 layout the netlist form passes, with 12 edges
       in the reset window (runs/gating_1_2_second_layout.txt), and so it does on the
       fifth 1.2 layout (runs/gating_1_2_fifth_layout.txt). Open until the release
       layout.
   * - G2
     - An ``ICGx1_ASAP7_75t_SL`` driving a macro clock pin (25 fF) takes about 125 ps
       at SS with a 265 ps output transition, over the macro's limit of 227 ps, and
       puts the macro pins at about 355 to 385 ps against the 350 ps insertion limit.
       At FF the macro clock moves about 60 ps later, while hold at the 740 macro
       inputs relies on the macro pins arriving 20 to 35 ps before their registers.
     - high
     - The macro gate is a larger ICG or drives one clock buffer, budgeted at about
       50 ps at SS, and hold at the macro inputs is judged again with the later macro
       clock.
     - The clock report (insertion by branch and at the macro pins) and sign-off's slew
       and hold checks at FF on the 1.2 layout. On the first 1.2 layout the macro gates
       (ICGx4 beside the pin) take 44.5 to 47.2 ps with 70.8 to 72.5 ps transitions at
       SS, the macro pins arrive at 277.0 to 304.8 ps, hold at the 720 timed macro
       inputs keeps +10.1 ps at FF in both modes, and sign-off's clocks and hold pass
       (runs/clock_1_2.txt, runs/signoff_1_2.rst). On the second 1.2 layout the gates
       take 44.7 to 47.3 ps with 70.9 to 73.1 ps transitions, the macro pins arrive at
       277.8 to 308.2 ps and macro input hold keeps +10.0 ps at FF in both modes
       (runs/clock_1_2_second.txt). On the fifth 1.2 layout the gates take 44.7 to
       47.2 ps with 70.9 to 72.5 ps transitions, the macro pins arrive at 276.6 to
       308.2 ps, macro input hold keeps +9.6 ps at FF in both modes, and sign-off's
       clocks and hold pass (runs/clock_1_2_fifth.txt, runs/signoff_1_2_fifth.rst).
       Open until the release layout.
   * - G3
     - A stuck-open mutant of a superset enable, or of a valid enable on a register that
       loaded in every cycle in 1.1, changes only power. The control draw of 1.1
       catches 15 of 20 against a bar of 14, and 1.2 edits every unit, so a draw that
       lands on two such enables fails the mutants check on every landing.
     - medium
     - Exact enables wherever they meet the gate's setup, with the feedback multiplexer
       removed, so that an enable mutant is seen at the ports. Superset and valid
       enables only where the power estimate shows that they pay, and counted. The
       mutants check runs on the gated RTL before any layout of it, and the draw is
       never moved to avoid a survivor.
     - The mutants check in CI on the gated RTL: 28 of 30 and 15 of 20, as in 1.1,
       with two new survivors in the exact ``left_hold_gate`` enable that change only
       power (runs/mutants_1_2.rst). Closed on the RTL.
   * - G4
     - The streamer and the hash engine are built to the block's clock latency, and the
       integration guide's tolerance at the row input rests on 25.3 ps of hold margin
       at a register mean of 175.5 ps at FF. A gate stage of 12 to 30 ps under the port
       registers moves the mean. Sign-off counts the port budgets from each layout's
       own mean, so it passes while the chip loses that margin in all sixteen
       instances.
     - high
     - The 1.2 tree keeps the register mean within 5 ps of 1.1 (253.8 ps at SS,
       175.5 ps at FF), and the row and result port registers keep their 1.1 margins.
       The clock report prints both and fails otherwise.
     - The clock report on the 1.2 layout, seen to fail once on a shifted mean (fault
       ``clock_mean_shift``, a weak trunk driver, on a copy of the 1.1 layout: +18.5 ps
       at SS). On the first 1.2 layout the mean keeps +3.4 and -0.3 ps, but row_ready's
       hold (89.2 against 104.8 ps) and the result outputs' setup (279.4 against 286.2
       ps) miss their 1.1 margins (runs/flow_1_2.rst). Those margins were timed
       against a reference register picked before the parasitics were read; read after
       them, as sign-off reads them, the 1.1 figures are row_ready hold 103.1 ps and the
       result outputs' setup 285.0 ps (runs/clock_1_1_reread.txt). On the second 1.2
       layout the mean keeps +4.6 and +0.6 ps and every port margin is at or above its
       floor, row_ready at 103.1 ps hold and 241.6 ps setup after the port balance
       (runs/flow_1_2_second.rst). On the third 1.2 layout every port margin holds, but
       the mean is +5.1 ps at SS and the clock report fails it, because the trunk delay
       is matched only at the clock tree stage (runs/flow_1_2_third.rst). The fourth
       sized the trunk on the route for the nearest mean: the mean passes and row_ready's
       hold misses by 0.7 ps, since this tree runs later at SS against FF than 1.1's
       (runs/flow_1_2_fourth.rst). The fifth sizes the trunk and row_ready's chain for
       both: the mean keeps +3.9 and +0.5 ps, every port margin is above its floor, the
       nearest row_ready's setup at +1.7 ps, and the clock report passes
       (runs/flow_1_2_fifth.rst). Open until the release layout.
