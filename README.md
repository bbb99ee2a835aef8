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

The first `make signoff` from a clean checkout (runs/signoff_main.rst) reached GDS and
missed shift-mode hold, the scan_out port buffers, and routing, DRC and LVS. The
routed repair was fixed, and `make signoff` at commit 9278793 redid the routed repair
and the final stage on the same build (runs/signoff_repair.rst). It gave **SIGNOFF
PASS**, with 27 checks passed, and every project script passed. The same build,
judged from the working checkout with the lock compared, gave SIGNOFF PASS with 28
checks passed. Open items below say what these runs did not cover.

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
| signal routing on M1 to M7, supply pins on M9 | no net above M7, supply pins on M9, 0 router and 0 DRC violations | sign-off and check_floorplan.tcl, final layout |
| clock insertion delay at most 350 ps | 307.8 ps at SS to every register and SRAM clock pin, skew 69.5 ps | scripts/clock_report.tcl, final layout |
| static IR drop at most 3% per rail | 0.45% (sign-off, 2.0 mW a macro); 2.43% VDD and 2.07% VSS in the flow's own analysis | sign-off, flow run main |
| lane stage slack | every stage of lane 0 at least +223.3 ps setup at SS, +7.5 ps hold at FF | scripts/lane_slack.tcl, final layout |
| sign-off (`signoff run`) | SIGNOFF PASS, 27 checks passed; coverage 99.8% lines, 99.5% branches; mutants 93.3% and 75.0% | make signoff at 9278793, flow run main after the routed repair |

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is
signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator,
Icarus Verilog, Python 3, GNU make and gcc. Only the ASAP7 kit of the flow is used.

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
threads, half of it in the two detailed routes), writes the hand-off views and runs
the project's scripts and the whole `signoff run`. It runs every script even when one
fails and fails at the end. `make handoff` alone writes the GDS, LEF, Liberty at SS and
FF (each corner in a session of its own), netlist, SPEF, SDC and the lane slack table
to `build/flow/main/handoff/`.

## Flow

Each stage is an OpenROAD script in flow/ that saves its database, and a stage is
redone when the content of its inputs changes.

| stage | script | does |
|---|---|---|
| 1_synth | flow/config.mk | ORFS synthesis at the SS corner, LVT and SLVT |
| 2_1 to 2_3 | floorplan.tcl, scan.tcl, pdn.tcl | fixed outline, macros and pins by query, scan flop swap, M1 to M9 grid |
| 3_1 to 3_3 | global_place.tcl, detail_place.tcl, clone.tcl | placement, chain stitching by place, port buffers, repair, register cloning |
| 4_1_cts | cts.tcl | trunk and SLVT tree, SRAM clocks on the register tree, setup and hold repair |
| 5_1_grt | global_route.tcl | M2 to M7, repair with a 20% slew margin, hold in both modes |
| 5_2_route | detail_route.tcl | detailed route to no violation |
| 5_3_eco | eco.tcl | routed repair on extracted parasitics: scan_out port buffers, slew, hold in both modes, then a full reroute |
| 6_final | final.tcl | fill, netlist, SPEF, timing and drop report, GDS, picture |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the Verilog, one module per file, top `bosham_ppu` |
| tb/ | the top-level testbench, its runner and the simulation models of the SRAM macro and the clock-gate cell |
| tests/ | unit benches (lane, scheduler, periphery, tree) and the case data in tests/cases/, written by model/gen_cases.py |
| model/ | the bit-exact reference model, the cycle-level schedule model and the case generator |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis settings and the OpenROAD stages |
| scripts/ | the project's own checks (floorplan, scan and Vt targets, reset structure, clock insertion delay, scan shift, four-state reset, lane slack) and the view writer |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, integration guide and design review |
| runs/ | the run table and a record of each run that decided something |

## Open items

- The global-route shift hold repair holds scan_en high, so OpenSTA leaves the gated
  registers untimed there. Only the routed repair times them. Changing the shared
  procedure would rebuild the tree and both routes, and is left for the next full run.
- Lane count: by cell count alone three lanes would come nearer 50,000 cells, but the
  schedule model shows that three lanes cannot sustain their own rate of four cycles a
  row with the planned lane offsets (4.31 to 4.50), and five cannot sustain two (2.13 to
  2.72); the RTL's static lane map is built for four lanes. The specification's section
  on sizing gives the figures.
- The locked planned size (`cells = 100000`) is twice the specification's 50,000
  standard cells; it is listed in signoff/pending.
- Mutants reachable only at n = 24 survive the bench, which cannot run 2^24 rows; the
  tree test covers that logic (runs/mutants.rst).
- The SDC sets no max transition on clock paths, so no clock-slew script is needed;
  sign-off's clocks check measured a worst clock slew of 42.1 ps.
- The build of record was made in steps in one clean clone: the stages to detailed
  route at commit d3913e9, then `make signoff` at commits 4b495e4 and 9278793, each
  redoing only the stages whose input content had changed. A single `make signoff`
  from an empty build at one commit has not been run.
- Sign-off's DRC deck checked 66 of the die's 330 windows in each run; the others were
  not drawn.
