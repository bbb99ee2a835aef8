# Bosham-PPU

Bosham-PPU is the perturbation-polynomial unit of a folding-prover accelerator. For
one folding step it takes 2^n rows of eight BabyBear columns (n from 8 to 24), evaluates
each row's gate residue qM*a*b + qL*a + qR*b + qO*c + qC, folds the residues into a
binary tree with the challenges (beta_t, delta_t), and streams the n+1 coefficients of
F(X) = sum_i f_i * prod_{t in i} (beta_t + X*delta_t). It is hardened as one flat ASAP7
block at 943 ps (1.06 GHz) with four pipelined multiply-add lanes, one row every three
cycles, and ten 256x64 SRAM macros. Rows enter on the west, results leave on the east,
and the registers sit behind an APB slave on its own clock.

<img src="runs/flow_1_1_final.png" width="420" alt="Final layout of release 1.1">

*Final layout of the release run of 1.1 at commit fc62b34 (byte for byte the picture of
the 1.1 flow run at 63a73ad): row banks A (south) and B (north) in the west half,
coefficient stores in the east corners, lanes in the centre, M2 to M7 signal routing,
row pins on the west edge and result pins on the east. The spare clusters are shown in
runs/spare_map_1_1.png.*

## Status

The outline is fixed: core 208.224 x 138.780 um, die 212.544 x 143.100 um (30,415 um2).
The RTL of release 1.0 was frozen at commit 53880a4. Release 1.1 changed it once, at
commit 05987c4, to add the metal-programmable REVISION field of ID, because no function
of 1.0 can be changed in metal, and the RTL is frozen again there. A later RTL change
needs a reason from a report, a review or a failing test, named in its commit. A late
fix of a released layout is made in metal as a patch in `eco/` (section Metal fixes).

**Main, on the way to 1.2.** Release 1.2 recovers power by clock gating, with no
change of function, row rate, lane latency, outline, clock or pins (specification,
section Clock gating). Main has the base revision 2 (ID reads 0x00200A04), the gate
activity script and the baseline of 1.1 (runs/gating_1_1.rst), the gating plan, and
the gated RTL: 143 clock gates (60 in 1.1), each macro clocked once per access, 848
register bits left on the free clocks with their reasons in the plan. On that RTL the
held testbench passes 7 of 7, the unit benches, the four-state run and the gate
activity script pass, and mutants and coverage pass (runs/mutants_1_2.rst).

The best routed layout is the fifth layout of the gated RTL (runs/flow_1_2_fifth.rst,
flow run 1_2e in the working checkout with the flow of commit d3d58ae), and the views and
the base-layer digest in `views/` are its own (commit 3a8191c). It repaired the routed
database of the third layout (runs/flow_1_2_third.rst) again, with the port chains timed
at every buffer size and balanced before and after the trunk delay buffers are sized
for the register mean. Its clock report passes (runs/clock_1_2_fifth.txt): insertion
delay 308.9 ps at SS (limit 350), register mean 257.7 and 176.0 ps against 253.8 and
175.5 ps (window 5 ps), every port margin of design review G4 above its floor.
`make signoff NUM_CORES=12` on it, at commit 3a8191c (runs/signoff_1_2_fifth.rst), passed
every project script; sign-off of the block passed 30 checks with setup +99.2 ps at SS
(+88.5 ps in 1.1), hold +9.3 ps at FF (goal 6 ps) and **53.95 mW** at SS on the workload
run against 66.45 mW for 1.1 and the goal of 58.0 mW; the rehearsal of a metal fix on it
routed clean in six rounds and passed 30 checks, frozen 18 of 18. The block's verdict
was SIGNOFF OPEN and the rehearsal's SIGNOFF FAIL, each on the record check alone, whose
figures (power, cells, area, wire length, and the rehearsal's setup) only a release run
renews; the rehearsal's record had no pending row then, and both rows now stand in
`signoff/pending`.
**1.2 is not signed off**: no release run has been made from a clean clone. The earlier
1.2 layouts are in runs/flow_1_2.rst, runs/flow_1_2_second.rst, runs/flow_1_2_third.rst and
runs/flow_1_2_fourth.rst. Release 1.1 stays at fc62b34 with the figures below.

**Version 1.1.** The release commit is fc62b34, tagged `v1.1`. Its base layers add
58 clusters of spare cells (928 cells) and the revision tie pairs (ID reads
0x00100A04) to release 1.0, at the same outline, clock, pins and pin plan, and a
late fix is made in metal alone (section Metal fixes). In a clean clone of it, with an
empty build, twelve threads and the lock compared, `make signoff
SIGNOFF_RECORD=--record` ran in 3 h 24 min: every project script passed (reset
structure, floorplan and pin plan with the revision group and the spare clusters, scan
shift, four-state, worst paths, the timing models against the flat layout, the spare
report), sign-off of the block gave **SIGNOFF PASS** (30 checks), the rebuilt base
layers equalled the committed digest, and the metal-fix rehearsal made on that layout
gave **SIGNOFF PASS** (30 checks, frozen 18 of 18). `signoff run
signoff/bosham_ppu.toml --release` on that build then gave **SIGNOFF PASS** (31 checks, rebuilt 13 of 13, faults 8 of 8, record 20 of 20). That is the
release run of 1.1 (runs/release_1_1.rst), and the figures below are its own. It
reproduced the 1.1 flow run at commit 63a73ad (runs/flow_1_1.rst) byte for byte:
final DEF and netlist, LEF, Liberty models, SDCs, stage and clock reports and the
spare map are equal, so that run's reports in `runs/` (clock, lane slack, model check,
spare report and map, layout picture) stand for both. The
views in `views/` and the digest were written by that flow run and committed in
a38a056; sign-off's `rebuilt` check holds the views equal to those that the release
build wrote.

**Version 1.0.** The release commit is 28df1ce, tagged `v1.0`; it builds from that
commit and was not built again for 1.1. Its release run, a clean `make signoff` and `signoff run --release`
there, gave **SIGNOFF PASS** (30 and 31 checks) with setup +88.5 ps at SS and hold
+9.6 ps at FF in both modes (runs/release_1_0.rst). Release 1.0 has no spare cells,
and ID reads 0 in [23:16].

| target (specification) | measured | run |
|---|---|---|
| core clock 943 ps, setup at SS with 5% OCV and 30 ps uncertainty | WNS +88.5 ps, TNS 0, func mode, extracted parasitics | sign-off, release run of 1.1 |
| hold at every corner in both modes, 10 ps uncertainty, 6 ps kept for the chip | func +9.2 ps FF, +17.2 ps TT, +30.2 ps SS; shift +8.4 ps FF, +17.2 ps TT, +30.2 ps SS | sign-off, release run of 1.1 |
| sustained row rate: ceil(10/LANES) = 3 cycles at four lanes | 3.000 cycles a row over 7,678 rows in steady state | bench +test=workload |
| lane latency at most 10, equal in every lane | 10 in every lane (min 10, max 10) | bench +test=workload |
| schedule at every size n = 8 to 24 | 3.000 cycles a row at every n | schedule model (runs/schedule_model.rst), tree test n = 24 |
| about 50,000 standard cells | 51,499 at synthesis, 60,442 placed and routed with the tree, repair and hold buffers and 928 spare cells (first synthesis: 67,993) | release run of 1.1 |
| starting utilization 53%, 1.5:1 wide in X | 53.0% at the frozen netlist, core 208.224 x 138.780 um; 56.8% in the final layout (sign-off) | release run of 1.1 |
| SLVT at most 28% of cells | 3.8% (2,272 of 60,442) | scripts/check_floorplan.tcl, release run of 1.1 |
| eight scan chains, full scan | 8 chains of 1,350 to 1,351 flops, 10,802 of 10,802 flops (10,744 registers and 58 spare flops); the shift simulation passes every chain and every one of 60 clock gates | scripts/scan_shift.sh, release run of 1.1 |
| no control output unknown after reset | 0 unknown outputs on the RTL, the synthesized and the final netlist | scripts/four_state.sh, release run of 1.1 |
| signal routing on M1 to M7, supply pins on M9 | no net above M7, supply pins on M9, 0 violations in the router's last pass over the die, 0 DRC violations in the windows that sign-off checked | sign-off and check_floorplan.tcl, release run of 1.1 |
| clock insertion delay at most 350 ps | 297.7 ps at SS to every register and SRAM clock pin, skew 74.5 ps; the port budgets count from a register mean of 253.8 ps at SS and 175.5 ps at FF; worst clock pin slew 42.4 ps | scripts/clock_report.tcl (runs/clock_1_1.txt) and sign-off, release run of 1.1 |
| static IR drop at most 3% per rail | 0.45% (sign-off, 66.4 mW, ideal supplies along every M9 strap); the flow's own analysis at its default activity is given in the integration guide | sign-off, release run of 1.1 |
| lane stage slack | every stage of the four lanes at least +221.3 ps setup at SS (s4 of lane 3), +10.4 ps hold at FF (s5 and s6 of lane 0) | scripts/lane_slack.tcl (runs/lane_slack_1_1.txt), release run of 1.1 |
| spare cells, about 1% in clusters on a grid of about 20 um | 58 clusters of 16 cells, 928 cells (1.5%), every register within 15.5 um of a cluster, one spare flop on pclk | scripts/spare_report.tcl (runs/spare_report_1_1.txt), release run of 1.1 |
| sign-off (`signoff run`) | SIGNOFF PASS, 30 checks passed in `make signoff` and 31 with `--release`, lock compared; hold goal of 6 ps met at +8.4 ps; coverage 99.8% lines, 99.5% branches; mutants 93.3% and 75.0% | make signoff and --release at fc62b34, release run of 1.1 |

## Sizing

The specification plans about 50,000 standard cells, and the project holds itself to
that estimate with its own count: 51,499 cells at synthesis, 60,442 in the final layout
of the release run of 1.1 with the clock tree, repair and hold buffers and the 928
spare cells. The
locked `cells = 100000` is sign-off's size ceiling, set at twice the planned size
because synthesis settings alone move the count by half, and its size check allows 1.5
times that. It is not a miss.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is
signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, Z3 (the functional patch of a metal fix),
GNU patch, GNU make and gcc. Only the ASAP7 kit of the flow is used.

## Test

```
make ci
```

This is the command that `.ci/run` calls. It checks the reset structure, runs
`signoff run signoff/bosham_ppu.toml --only lock,design,bench,coverage,mutants`, the
reference model and the unit benches (lane, scheduler, periphery, and the tree up to
n = 24), the patched bench of every change in `eco/` on its patched RTL, the flow through global placement with its floorplan and scan checks, and
`signoff run --early` on the placed database. `make help` lists the other targets.
`build/` holds every output; it may be a link to a cache folder.

`make signoff` builds the block from synthesis to GDS (3 h 24 min in the release run
of 1.1 on twelve threads, in up to 30 GB of memory, of which 67 minutes in the detailed
route and 40 in the routed repair; release 1.0 took 3 h 58 min), writes the hand-off views and runs the
project's scripts (floorplan and scan targets, scan shift, four-state reset, worst
paths, the timing models against the flat layout, the spare report) and the whole
`signoff run`, and makes the metal-fix rehearsal on the final database and signs it
off with `signoff/bosham_ppu_eco.toml` (22 and 16 minutes of that time in the release run
of 1.1, where these steps ran one after another). From release 1.2 the block's sign-off
run and the rehearsal's layout run beside the project scripts, whose output goes to the
terminal while the other two write `build/flow/main/logs/signoff.log` and
`signoff_eco_layout.log`, printed when they end; the rehearsal's sign-off follows
the block's. It runs every script even when one fails and fails at the end, naming
each one that failed. `make handoff` alone writes the
GDS, LEF, Liberty and SDC by mode at SS and FF, netlist, SPEF and the lane slack table
to `build/flow/main/handoff/`, and `make views` copies the LEF, Liberty and SDC into
`views/`, where sign-off holds them equal to the ones it rebuilds.

## Flow

Each stage is an OpenROAD script in flow/ that saves its database, and a stage is
redone when the content of its inputs changes.

| stage | script | does |
|---|---|---|
| 1_synth | flow/config.mk | ORFS synthesis at the SS corner, LVT and SLVT |
| 2_1 to 2_3 | floorplan.tcl, pins.tcl, scan.tcl, pdn.tcl | fixed outline, macros by query, every pin fixed to the pin plan, scan flop swap, M1 to M9 grid |
| 3_1 to 3_3 | global_place.tcl, spares.tcl, detail_place.tcl, clone.tcl | placement, 58 fixed spare clusters, chain stitching by place, port buffers, repair, register cloning |
| 4_1_cts | cts.tcl | trunk and SLVT tree, SRAM clocks on the register tree, setup and hold repair |
| 5_1_grt | global_route.tcl | M2 to M7, repair with a 20% slew margin, hold in both modes with scan_en free |
| 5_2_route | detail_route.tcl | detailed route to no violation |
| 5_3_eco | eco.tcl, eco_round.tcl, eco_route.tcl, extract.tcl | routed repair in rounds: extraction in a session of its own, scan_out port buffers, slew, hold in both modes, the row and result port chains (every buffer size) and the trunk delay buffers sized for the port margins and the register mean against 1.1, route of the changed nets and their neighbours in a session of its own, then extraction and judgement again |
| 6_final | final.tcl | fill, netlist, SPEF, parasitics read before the SDC, timing and drop report, GDS, picture |
| eco | eco.mk, metal_eco/ | a metal-only change on the final database (section Metal fixes) |

## Metal fixes

From release 1.1 a late change of function is made in metal alone, on the spare cells
and the revision tie pairs of the base layers. Write the change as a patch of `rtl/`
and of the testbench with its reason in `eco/NAME/`, and run `make eco ECO=NAME`. The
stage checks the rebuilt base against `views/base_layers.digest`, synthesizes the
patched RTL, builds the smallest correction at the changed registers' inputs on the
nearest spares, proving each new term on Z3, routes only the nets whose pins changed
with every other wire held (in rounds: where the merged layout breaks a rule beside a
held signal net, the two nets are routed again together and every other new wire stays),
and writes the layout, netlist, SPEF and a design
description of the patched RTL and bench into `build/flow/eco_NAME/`. Sign it off with
`signoff run signoff/bosham_ppu_eco.toml -D eco=NAME`, whose frozen check holds the base
layers, placement, pins, outline, clock tree and every layer above M5.

The rehearsal in `eco/rehearsal/` bumps the metal revision to 1 and adds a sticky
RESULT_STALL bit in STATUS[6] (runs/eco_rehearsal.rst). It takes one spare flop and
seven spare gates, moves bit 16 to its TIEHI cell, and changes 21 nets and the masks of
M1 to M5 and V1 to V4. It was first made on the layout of the 1.1 flow run in 34
minutes, and again inside the release run of 1.1, in 22 minutes with the same patched
layout byte for byte (runs/release_1_1.rst). Its sign-off there gave **SIGNOFF PASS**
(30 checks) with the frozen check passing (base layers, placement, pins, outline, clock
tree and the held layers unchanged, 20 nets rerouted), equivalence and the RTL and
gate-level checks against the patched design, setup +44.6 ps at SS and hold +8.4 ps at
FF. The rehearsal is not released: 1.1 is the base layout with revision 0x10. On the
fifth 1.2 layout it routed its changed nets clean in six rounds (32 nets) and its
sign-off passed every check but the record, which a release run renews
(runs/signoff_1_2_fifth.rst).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the Verilog, one module per file, top `bosham_ppu` |
| tb/ | the top-level testbench, its runner and the simulation models of the SRAM macro and the clock-gate cell |
| tests/ | unit benches (lane, scheduler, periphery, tree), the case data in tests/cases/ written by model/gen_cases.py, and the faults that sign-off plants in tests/faults/ |
| model/ | the bit-exact reference model, the cycle-level schedule model and the case generator |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis settings and the OpenROAD stages |
| scripts/ | the project's own checks (floorplan, pin plan, scan and Vt targets, reset structure, clock insertion delay, scan shift, four-state reset, lane slack, worst paths, model against layout), the view writers and the power report |
| views/ | the hand-off views that a chip team reads without a build (LEF, Liberty by mode and corner, standalone SDCs), copied by `make views`, and the base-layer digest written by `make base-digest`; its README says how each is written |
| eco/ | metal fixes, each an RTL patch, a testbench patch and its reason; `rehearsal` is the trial of release 1.1 and is not released |
| signoff/ | the sign-off configurations of the block and of a metal fix, and the locked limits |
| doc/ | specification, interface, integration guide, design review and release notes |
| runs/ | the run table and a record of each run that decided something |

## Closed in 1.0

- Timing at 943 ps in func and shift at every corner on the extracted layout, with the
  6 ps hold goal and the die-area goal met; clock insertion, slew and skew within the
  specification; 0 router violations and 0 DRC violations in the checked windows.
- The hand-off views (LEF, Liberty per mode at SS and FF, standalone SDCs), held equal
  to the build by sign-off's `rebuilt` check, and the model check against the flat
  layout (at most 0.5 ps more optimistic at any port group).
- The integration guide, the power analysis by unit and the seven faults that sign-off
  plants and catches at a release.

## Closed in 1.1

- The revision field: ID[23:16] from eight kept TIEHI/TIELO pairs in a fixed group
  beside the register file, found by check_floorplan on the placed and the final layout
  (fault `revision_pair_split` caught).
- Spare cells: 58 clusters of 16 cells on a 20 um grid, fixed after global placement,
  the spare flops in the chains, every register within 15.5 um of a cluster.
- The metal-only ECO stage, `make eco ECO=NAME`, with the digest check of the base
  layers (fault `base_digest_mismatch` caught, and a clean rebuild equal to the
  committed digest in the release run), its sign-off configuration, and the rehearsal
  signed off with the frozen check passing.
- The final stage reads the parasitics before the SDC.
- Every target of 1.0 met again at the same outline, clock, pins and pin plan, and the
  views rebuilt and held equal by sign-off's `rebuilt` check.

## Open items

- The routed repair routes only the nets it changed and those of the cells beside
  them, but each route still takes 40 to 50 minutes, since the router's first pass
  visits the whole die. In the release run of 1.0 the second round added 44 hold
  buffers and its route took as long as the first round's 382; in that of 1.1 one
  round of 522 cells (2,267 s) left nothing to repair. The router did not stop with
  DRT-1231 in either run. In an earlier build it stopped on pins of cells that had no
  new neighbour, and the cause of those stops was not found; the stage now clears the
  nets there and tries again, and routes every wire as a printed fallback. Every
  routed repair of the third 1.2 layout's route (the third, fourth and fifth layouts)
  stopped once on the same pin, `u_scheduler.lane1.s8_result[18]` SI, 25 to 35
  minutes into the route, and routed clean after the restart; the cause was not found.
- On the fifth 1.2 layout the register mean at SS stands 3.9 ps late, 1.1 ps inside
  the clock report's window, and the row output's setup 1.7 ps above its floor. A later
  routed repair or metal fix has little room on either.
- Sign-off's DRC deck checks a sample of the die: 66 of its 330 windows in each run,
  by its rule for ASAP7 of 36 windows of 10 um or a fifth of a larger die. The other
  windows were drawn and not checked. Twelve more draws with `--seed` on the 1.1 layout
  brought the windows checked to 229 of the 330, with no judged violation in any
  (runs/router_check_1_1.rst); the other 101 were not checked on it. The detailed router's
  last pass counts no violation over the whole die, but its check run alone on the
  final layout reports markers (see the item on the router's check run alone, below).
- Mutants reachable only at n = 24 survive the bench, which cannot run 2^24 rows; the
  tree test covers that logic (runs/mutants.rst).
- The scan shift simulation catches a clock gate whose test enable is lost only
  because the gated clock turns unknown; its chain data check alone still passes
  such a netlist, since the chains are never filled with known values before the
  pattern passes. Filling them would take about six times the simulation time.
- The flow's final report of release 1.0 read the SDC before the SPEF and so picked
  the budgets' reference register on unannotated timing. The flow of 1.1 reads the
  parasitics first (commit 63a73ad), and its final report and sign-off both read
  +88.5 ps setup in the release run of 1.1. Release 1.0 keeps the old order.
- The spare cells are 1.5% of the cells of the 1.1 layout (928 of 60,442), above the
  plan's estimate of about 1%, because a cluster of 16 cells on every point of a 20 um
  grid gives 58 clusters. Their area, about 116 um2, is the plan's. Six of 10,744
  registers lie between 15 and 15.5 um from their nearest cluster.
- The spare flops are fixed but not `dont_touch`, because the tree builder takes no
  `dont_touch` sink and hold repair stops on a scan link whose only load is one. The
  clock tree stage and the spare report check that no repair changed them.
- The ECO stage's check of the merged layout reads the whole design in the router and
  takes about 20 GB, so a metal fix must not run beside the flow's detailed route; one
  such run stopped the 1.1 flow for want of memory (runs/flow_1_1.rst).
- The router's own check run alone on the final 1.1 layout (`drt::check_drc`) reports
  markers that the router's last pass did not: 559 over the die, on M2 to M5, 501 of
  them on one net alone (387 end-of-line keep-out, 86 metal spacing, 44 corner
  spacing, 29 end-of-line spacing, 13 minimum width; runs/router_check_1_1.rst). The
  250 that the rehearsal's check reported among unchanged nets are the same markers on
  the base layout, so the fix did not make them. In thirteen draws of sign-off's DRC
  windows (the run's own and twelve with `--seed`, 229 of the 330 windows) the deck
  judged no violation, and 555 of the 559 markers lie inside those windows; one was
  traced and lies inside drawn metal. Whether the four outside are real, and why the
  router's check alone reports the others, is open.
- The frozen check of the rehearsal counts one removed cell while every item, placement
  included, reads 0 changes. The one instance that the fix leaves with no connected pin
  is the revision TIELO of bit 16, whose bit moved to its TIEHI, and that is the likely
  cause (runs/eco_rehearsal.rst); how the check counts was not read.
- The rehearsal's patch took its stall term from a net driven beside the `res_ready`
  pin to a cluster 46 um away, which cost the worst setup path 43 ps (+88.5 to +44.6
  ps at SS). The patch chooses spares by distance, not by slack.
- Sign-off's `[frozen]` check holds the layers that `layers` lists, so the ECO
  configuration lists the layers that a fix leaves alone (V0 and V5 to M9) rather than
  those it changes (M1 to M5 and V1 to V4).
- The flow checks no clock slew itself. Sign-off's clocks check found the 72.0 ps miss
  of the layout built at d84350a (runs/signoff_clean.rst), and the repeater rule in
  `flow/cts.tcl` covers only sinks farther than 60 um from their driver.
- Lane count: by cell count alone three lanes would come nearer 50,000 cells, but the
  schedule model shows that three lanes cannot sustain their own rate of four cycles a
  row (4.31 to 4.50), and five cannot sustain two (2.13 to 2.72). The specification's
  section on sizing gives the figures.
- The gate activity script passes on the gated RTL and fails on it with a sticky
  request flag (fault `sticky_macro_enable`). Both forms judge the run from the first rise of
  `rst_n`: `macro_enable` has no reset, and a flag that powers up at 1 gives its macro
  one edge inside the reset, which the script prints and does not judge. The netlist
  form fails on the first 1.2 layout's activity as then judged and passes on the
  second layout (runs/gating_1_2.rst). It gives the load shares of ungated flops per bit,
  because the netlist does not show a load condition.
- The saving of 13.7 mW in the gating plan, and so the 52.7 mW it expects against the
  target of 58.0 mW, is an estimate: the macro part rests on the macros' Liberty and
  the rest on a per-bit figure taken from the 1.1 power report. Sign-off measured
  53.94 mW on the second 1.2 layout (runs/signoff_1_2_second.rst).
- Mutants on the gated RTL pass at 28 of 30 and 15 of 20, as in 1.1, but sign-off's
  prover can no longer model the design (the gated arrays of u_tree read as `$mem_v2`),
  so no survivor could be replaced by a proof. Two new survivors, stuck-at-1 terms of
  the `left_hold_gate` enable, change only power; they stand as listed misses of the
  held testbench (runs/mutants_1_2.rst). Branch coverage reads 99.42%, below the
  99.47% of 1.1, because the exact gates removed covered multiplexer branches.
- Sign-off of the first 1.2 layout failed (runs/signoff_1_2.rst): its netlist gave a
  trunk delay buffer and its net one name, so every check that reads the final netlist
  stopped and sign-off measured no power; the flow names them apart from commit
  72e93bb, which no layout has used yet. Timing, DRC, LVS, clocks and the project's
  scan, four-state and model checks passed on it. Its clock report misses two G4 port
  margins (row_ready hold, result output setup), to be repaired by a routed ECO. Its
  routed repair needed three rounds and 2 h 33 min.
- The first 1.2 tree needed 9,524 hold buffers (2,874 in 1.1), most of them on scan
  links between flops behind different gates, because the chains were stitched by
  place alone. They cost area and, switching with the flops that drive the links,
  power. The flow now stitches each chain by clock branch; on the same placement that
  left 318 links between branches instead of 4,648 and 4,747 hold buffers from the
  tree, but 36.9 mm of scan link wire against 16.6 mm. It was measured through the
  clock tree only, and no layout has been routed with it.
- The placed utilization of the gated netlist is 51.68%, under the 53% target: the
  outline is fixed since the RTL freeze of 1.0, and gating removed about a tenth of the
  cells. `scripts/check_floorplan.tcl` prints the miss and judges only the upper bound.
- `ppu_apb_bridge` has a `scan_en` input with no load: it was added with the ports of
  the gated units, and the plan leaves every bridge register on the free pclk.
