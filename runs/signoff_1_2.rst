Checks on the first 1.2 layout
==============================

The final layout of flow run main of release 1.2 (runs/flow_1_2.rst), built from the
gated RTL of commit d0490ba with the flow of commit 2903296, was checked in the working
checkout with the same scripts that ``make signoff`` runs, in parallel groups, after
``make base-digest``, ``make handoff`` and ``make views`` (the clock report's stamp
taken as made, since the report fails, ``make -o``). It is a development run: the
digest and the views it wrote are not committed, and the metal-fix rehearsal was not
made on it.

Project scripts
---------------

=========================================  ======  ===========================================
Script                                     Result  Figures
=========================================  ======  ===========================================
clock report, final layout                 FAIL    insertion 313.1 ps, mean +3.4 / -0.3 ps; two
                                                   port margins of G4 (runs/clock_1_2.txt)
floorplan and pin plan, placed             PASS    0 targets missed; utilization 51.68% printed
                                                   as a miss of the 53% target
floorplan and pin plan, final              PASS    0 targets missed
scan shift                                 PASS    every chain and every clock gate
four-state (RTL, synthesized, final)       PASS    no output unknown after reset
worst paths                                PASS    worst hold 9.8 ps at u_tree.first_c
timing models against the flat layout      PASS    16 of 16 port groups within 5.0 ps
spare report                               PASS    58 clusters
workload power and gate activity           FAIL    the final netlist did not build (below)
=========================================  ======  ===========================================

Sign-off
--------

``signoff run signoff/bosham_ppu.toml -D run=main -j 8`` gave SIGNOFF FAIL with 21
checks passed. Setup reads +101.9 ps at SS in mode func (+88.5 ps in 1.1), hold +9.2 ps
at FF in both modes (6 ps goal), clock latency 257.2 ps and skew 58.8 ps, clock slew
41.2 ps, 0 DRC violations in the checked windows, LVS, routing on M1 to M7, grid,
electrical, clocks, constraints and exceptions pass.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 22 s
           error run: yosys exited with 1: .../layout/final.v:176759: ERROR: Cannot add cell
           `\clock_mean_delay_0' because a signal with the same name was already created at
           .../layout/final.v:47993.7-47993.25!
   FAIL  parasitics   0 of 3 items passed, 178 s
           fail SS: 2 of 59453 loaded nets have no or partial parasitics (unrouted or open?):
           clock_mean_delay_0, clock_mean_delay_1
   FAIL  record       16 of 19 items passed, 0 s
           fail measured: 1 recorded figures were not measured: power_mw
           fail synth_cells: 46937, recorded as 51499 (within 1.03e+03)
           fail wire_length_um: 3.4486e+05, recorded as 3.5339e+05 (within 7.07e+03)
   SIGNOFF FAIL bosham_ppu (not signed off): 21 passed; failed: gatesim, equiv, rtl,
   structure, crossings, power, ir, parasitics, goals, record

The tree step of this flow named each trunk delay buffer and its output net alike
(``clock_mean_delay_0``). OpenROAD keeps them apart, but in the Verilog netlist a net and
an instance cannot share a name, so every check that reads the final netlist stopped:
rtl, structure, crossings, equiv, gatesim, power and ir, and with them the goal
power_mw. The SPEF names the two nets differently from the netlist, so parasitics
misses them as well. Commit 72e93bb names the nets apart; the next layout needs it.
The record check compares with runs/signoff.csv of release 1.1, which a release run
renews with ``--record``; the smaller synthesis (46,937 cells against 51,499) and wire
length are the gating's.

Power
-----

Sign-off measured no power on this layout. The project's power report ran on a copy of
the final netlist in which only the two trunk nets are renamed (runs/power_1_2.txt);
its figures are the project's estimate for this layout, not sign-off's power_mw.
