# Bosham-PPU

Bosham-PPU is the perturbation-polynomial unit of a folding-prover accelerator. For
one folding step it takes 2^n rows of eight BabyBear columns (n from 8 to 24), evaluates
each row's gate residue qM*a*b + qL*a + qR*b + qO*c + qC, folds the residues into a
binary tree with the challenges (beta_t, delta_t), and streams the n+1 coefficients of
F(X) = sum_i f_i * prod_{t in i} (beta_t + X*delta_t). It is hardened as one flat ASAP7
block at 943 ps (1.06 GHz) with four pipelined multiply-add lanes, one row every three
cycles, and ten 256x64 SRAM macros. Rows enter on the west, results leave on the east,
and the registers sit behind an APB slave on its own clock.

<img src="runs/main_placement.png" width="420" alt="Placed layout of flow run main">

*Placed layout of flow run main: row banks A (south) and B (north) in the west
half, coefficient stores in the east corners, lanes in the centre.*

## Status

The block is **not signed off**. The RTL, the testbench and the flow through detailed
routing are complete at full size, and the routed database of flow run main has no
router or antenna violation. Fill, GDS, extraction and the whole sign-off run are the
next work and are listed below with every other open item.

| target (specification) | measured | run |
|---|---|---|
| core clock 943 ps, setup at SS with 5% OCV and 30 ps uncertainty | WNS +68.7 ps, TNS 0 after the tree and global route (+120.1 ps placed, ideal clocks) | flow run main |
| hold at FF, 10 ps uncertainty | WNS +2.4 ps after the tree and global-route repair, TNS 0 (global-route parasitics) | flow run main, global route |
| sustained row rate: ceil(10/LANES) = 3 cycles at four lanes | 3.000 cycles a row over 7,678 rows in steady state | bench +test=workload |
| lane latency at most 10, equal in every lane | 10 in every lane (min 10, max 10) | bench +test=workload |
| schedule at every size n = 8 to 24 | 3.000 cycles a row at every n | schedule model (runs/schedule_model.rst), tree test n = 24 |
| about 50,000 standard cells | 51,452 at synthesis, 50,195 placed (first synthesis: 67,993) | flow runs main, r1 |
| starting utilization 53%, 1.5:1 wide in X | 53.02%, core 208.224 x 138.780 um | flow run main |
| SLVT at most 28% of cells | 2.9% after placement | flow run main |
| eight scan chains, full scan | 8 chains of 1,343 flops, 10,744 of 10,744 flops on a chain | flow run main |
| signal routing on M1 to M7, supply pins on M9 | routed on M2 to M7, 0 router and 0 antenna violations, supply pins on M9 | flow run main, detailed route |
| clock insertion delay at most 350 ps | 326.7 ps at SS to every register and SRAM clock pin, skew 60 ps (placement parasitics) | flow run main, clock tree |
| static IR drop at most 3% per rail | not measured yet | |
| sign-off (`signoff run`) | SIGNOFF PARTIAL: lock, design, bench, coverage (lines 99.8%, branches 99.5%) and mutants pass; the rest not run | CI |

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

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the Verilog, one module per file, top `bosham_ppu` |
| tb/ | the top-level testbench, its runner and the simulation models of the SRAM macro and the clock-gate cell |
| tests/ | unit benches (lane, scheduler, periphery, tree) and the case data in tests/cases/, written by model/gen_cases.py |
| model/ | the bit-exact reference model, the cycle-level schedule model and the case generator |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis settings and the OpenROAD stages |
| scripts/ | the project's own checks (floorplan and scan targets, reset structure) |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, integration guide and design review |
| runs/ | the run table and a record of each run that decided something |

## Open items

- Fill, GDS, extraction, routed timing, IR drop, the hand-off views (LEF, Liberty at SS
  and FF, netlist, SPEF, SDC) and a whole sign-off run have not been run; `make signoff`
  chains the flow from the routed database to GDS and the sign-off run, and its first
  complete run is the next work.
- Lane count: by cell count alone three lanes would come nearer 50,000 cells, but the
  schedule model shows that three lanes cannot sustain their own rate of four cycles a
  row with the planned lane offsets (4.31 to 4.50), and five cannot sustain two (2.13 to
  2.72); the RTL's static lane map is built for four lanes. The specification's section
  on sizing gives the figures.
- The locked planned size (`cells = 100000`) is twice the specification's 50,000
  standard cells; it is listed in signoff/pending.
- scan_out is not reset: on the stitched netlist five chains end on flops without a
  reset, so a four-state simulation shows scan_out unknown after reset until those flops
  load (found by the scan and four-state scripts; the four-state script runs on the
  synthesized netlist, where scan_out is tied low).
- Mutants reachable only at n = 24 survive the bench, which cannot run 2^24 rows; the
  tree test covers that logic (runs/mutants.rst).
