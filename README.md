# Bosham-PPU

Bosham-PPU is the perturbation-polynomial unit of a folding-prover accelerator. For
one folding step it takes 2^n rows of eight BabyBear columns (n from 8 to 24), evaluates
each row's gate residue qM*a*b + qL*a + qR*b + qO*c + qC, folds the residues into a
binary tree with the challenges (beta_t, delta_t), and streams the n+1 coefficients of
F(X) = sum_i f_i * prod_{t in i} (beta_t + X*delta_t). It is hardened as one flat ASAP7
block at 943 ps (1.06 GHz) with four pipelined multiply-add lanes, one row every three
cycles, and ten 256x64 SRAM macros. Rows enter on the west, results leave on the east,
and the registers sit behind an APB slave on its own clock.

<img src="runs/main_final.png" width="420" alt="Final layout of flow run main">

*Final layout of flow run main: row banks A (south) and B (north) in the west half,
coefficient stores in the east corners, lanes in the centre, M2 to M7 signal routing.*

## Status

The RTL is frozen at commit 53880a4, and the outline is fixed with it: core 208.224 x
138.780 um, die 212.544 x 143.100 um (30,415 um2). A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

The layout that passed sign-off is still the one of commit 9278793, built in steps in
one clean clone (runs/signoff_repair.rst): **SIGNOFF PASS**, 28 checks passed with the
lock compared, and every project script passed. The table below gives its figures.
Since then the pins follow a fixed plan, the hold repairs aim at 10 ps with a 6 ps
sign-off goal, and the routed repair runs in rounds. The first clean `make signoff`
with these changes, at commit 1ff6220, stopped in the routed repair and wrote no GDS
(runs/signoff_clean.rst). Its cause is fixed at commit df22c1b, and the clean run has
to be repeated. Open items below say what is still to do.

| target (specification) | measured | run |
|---|---|---|
| core clock 943 ps, setup at SS with 5% OCV and 30 ps uncertainty | WNS +63.2 ps, TNS 0, func mode, extracted parasitics | sign-off, flow run main after the routed repair |
| hold at every corner in both modes, 10 ps uncertainty | func +3.6 ps FF, +12.6 ps SS; shift +2.9 ps FF, +12.6 ps SS | sign-off, flow run main after the routed repair |
| sustained row rate: ceil(10/LANES) = 3 cycles at four lanes | 3.000 cycles a row over 7,678 rows in steady state | bench +test=workload |
| lane latency at most 10, equal in every lane | 10 in every lane (min 10, max 10) | bench +test=workload |
| schedule at every size n = 8 to 24 | 3.000 cycles a row at every n | schedule model (runs/schedule_model.rst), tree test n = 24 |
| about 50,000 standard cells | 51,452 at synthesis, 56,983 placed and routed with the tree, repair and hold buffers (first synthesis: 67,993) | flow runs main, r1 |
| starting utilization 53%, 1.5:1 wide in X | 53.02% at the frozen netlist, core 208.224 x 138.780 um; 55.4% in the final layout | flow run main |
| SLVT at most 28% of cells | 4.0% (2,278 of 56,983) | scripts/check_floorplan.tcl, final layout |
| eight scan chains, full scan | 8 chains of 1,343 flops, 10,744 of 10,744 flops; shift simulation passes every chain | scripts/scan_shift.sh, final layout |
| no control output unknown after reset | 0 unknown outputs on the RTL, the synthesized and the final netlist | scripts/four_state.sh |
| signal routing on M1 to M7, supply pins on M9 | no net above M7, supply pins on M9, 0 router violations over the die, 0 DRC violations in the windows that sign-off checked | sign-off and check_floorplan.tcl, final layout |
| clock insertion delay at most 350 ps | 307.8 ps at SS to every register and SRAM clock pin, skew 69.5 ps; the port budgets count from a register mean of 261.1 ps at SS and 180.9 ps at FF | scripts/clock_report.tcl, final layout of 9278793 (runs/clock_repair.txt) |
| static IR drop at most 3% per rail | 0.45% (sign-off, 66.1 mW, ideal supplies along every M9 strap); 2.43% VDD and 2.07% VSS in the flow's own analysis (206 mW, default bumps), see the integration guide | sign-off, flow run main |
| lane stage slack | every stage of the four lanes at least +223.3 ps setup at SS (s4 of lane 0), +5.1 ps hold at FF (s6 of lane 1) | scripts/lane_slack.tcl, final layout of 9278793 (runs/lane_slack_repair.txt) |
| sign-off (`signoff run`) | SIGNOFF PASS, 27 checks passed; coverage 99.8% lines, 99.5% branches; mutants 93.3% and 75.0% | make signoff at 9278793, flow run main after the routed repair |

## Sizing

The specification plans about 50,000 standard cells, and the project holds itself to
that estimate with its own count: 51,452 cells at synthesis (flow run main), 56,983 in
the final layout of commit 9278793 with the clock tree, repair and hold buffers. The
locked `cells = 100000` is sign-off's size ceiling, set at twice the planned size
because synthesis settings alone move the count by half, and its size check allows 1.5
times that. It is not a miss.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is
signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator,
Icarus Verilog, KLayout, Python 3, GNU make and gcc. Only the ASAP7 kit of the flow is used.

## Test

```
make ci
```

This is the command that `.ci/run` calls. It checks the reset structure, runs
`signoff run signoff/bosham_ppu.toml --only lock,design,bench,coverage,mutants`, the
reference model and the unit benches (lane, scheduler, periphery, and the tree up to
n = 24), the flow through global placement with its floorplan and scan checks, and
`signoff run --early` on the placed database. `make help` lists the other targets.
`build/` holds every output; it may be a link to a cache folder.

`make signoff` builds the block from synthesis to GDS (about three hours on twelve
threads, an hour of it in the detailed route), writes the hand-off views and runs the
project's scripts (floorplan and scan targets, scan shift, four-state reset, worst
paths, the timing models against the flat layout) and the whole `signoff run`. It runs
every script even when one fails and fails at the end. `make handoff` alone writes the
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
| 3_1 to 3_3 | global_place.tcl, detail_place.tcl, clone.tcl | placement, chain stitching by place, port buffers, repair, register cloning |
| 4_1_cts | cts.tcl | trunk and SLVT tree, SRAM clocks on the register tree, setup and hold repair |
| 5_1_grt | global_route.tcl | M2 to M7, repair with a 20% slew margin, hold in both modes with scan_en free |
| 5_2_route | detail_route.tcl | detailed route to no violation |
| 5_3_eco | eco.tcl, eco_round.tcl, eco_route.tcl, extract.tcl | routed repair in rounds: extraction in a session of its own, scan_out port buffers, slew, hold in both modes, route of the changed nets and their neighbours in a session of its own, then extraction and judgement again |
| 6_final | final.tcl | fill, netlist, SPEF, timing and drop report, GDS, picture |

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
| views/ | the hand-off views that a chip team reads without a build (LEF, Liberty by mode and corner, standalone SDCs), copied by `make views`; its README says how each is written |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, integration guide, design review and release notes |
| runs/ | the run table and a record of each run that decided something |

## Open items

- The clean `make signoff` at commit 1ff6220 stopped in the routed repair: its
  router stopped twice with DRT-1231, and the attempts that followed in the same
  session kept 1,897 violations through every pass, the full-reroute fallback too
  (runs/signoff_clean.rst). Commit df22c1b routes each attempt in a session of its
  own from the unrouted database. Rerun on the same build, it converged where the old
  stage had stuck (730 violations after two passes), but the router still stopped on
  pins of cells beside new hold buffers, one after another. A single `make signoff`
  from an empty build at one commit has still not passed.
- The 6 ps hold goal, the four-lane slack table, the clock arrival at SS and FF and
  the worst-path list of a layout built with the fixed pin plan wait for that run.
  Their scripts ran on the layout of commit 9278793 (runs/*_repair.txt).
- The committed views in `views/` and their `[[rebuilt]]` entries wait for that run,
  and so does release 1.0. The view writers and `scripts/compare_model.tcl` ran on the
  layout of commit 9278793, where every port group of the models was within 0.5 ps of
  the flat layout (runs/compare_model_repair.txt).
- Sign-off's DRC deck checks a sample of the die: 66 of its 330 windows in each run,
  by its rule for ASAP7 of 36 windows of 10 um or a fifth of a larger die. The other
  windows were drawn and not checked. The detailed router reports no violation over
  the whole die.
- Mutants reachable only at n = 24 survive the bench, which cannot run 2^24 rows; the
  tree test covers that logic (runs/mutants.rst).
- The scan shift simulation passed a netlist in which the output clock gate's test
  enable was moved onto its functional enable. Why it passed has not been found, so
  the lockup-latch fault stands in sign-off's fault list instead.
- The flow's final report reads setup 6.4 ps better than sign-off, because it reads
  the SDC before the SPEF and so picks the budgets' reference register on unannotated
  timing. `scripts/worst_paths.tcl` reads one corner a session and matches sign-off.
- The SDC sets no max transition on clock paths, so no clock-slew script is needed;
  sign-off's clocks check measured a worst clock slew of 42.1 ps.
- Lane count: by cell count alone three lanes would come nearer 50,000 cells, but the
  schedule model shows that three lanes cannot sustain their own rate of four cycles a
  row (4.31 to 4.50), and five cannot sustain two (2.13 to 2.72). The specification's
  section on sizing gives the figures.
