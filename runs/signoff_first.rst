First whole sign-off: run main before the routed repair
=======================================================

Run main's detailed route (commit 53880a4 RTL, flow of commit 04c6f3b, routed
clean in seven passes) was taken through the final stage and judged by every
check of the layout, logic, timing and deck groups, and by gatesim, on a copy
of its build folder. The final stage first stopped at ``DPL-0050`` (no SLVT
filler); with the SLVT fillers listed it wrote the database, GDS, netlist and
SPEF in 298 s.

Commands
--------

::

   openroad flow/final.tcl                  (FLOW_RUN_DIR on the copy)
   signoff run signoff/bosham_ppu.toml -D run=probe --only logic,layout,timing,decks
   signoff run signoff/bosham_ppu.toml -D run=probe --only gatesim

Result
------

``SIGNOFF FAIL``: 17 checks passed and four failed. gatesim passed alone, 14 of
14 items in 349 s. The DRC deck ran on 66 of the die's 330 windows and found
nothing beyond the rules that stock blocks break (62,969 markers in 15 rules).

======================  ===========================================================
Check                   Miss
======================  ===========================================================
structure               lockup latch, ``res_data[31]`` and ``apb_prdata[31]``
                        constant, the word-address and ignored row bits unread;
                        none was listed under ``[[allow]]``
crossings               81 crossings with no ``[[crossing]]`` entry
electrical              20 pins over the 320 ps slew limit at SS (worst
                        ``_52594_/B2`` at 350.7 ps, all on one repair-buffer
                        net); ``scan_in[3]`` meets a scan flop with no port buffer
slack                   hold func FF -6.9 ps (80 endpoints, scan links); hold
                        shift -114.6 ps SS, -102.6 ps TT, -103.9 ps FF (pclk to
                        clk data paths and the reset inputs)
======================  ===========================================================

Figures of the run::

   setup_slack_func_SS_ns=0.096102  hold_slack_func_FF_ns=-0.006909
   hold_slack_shift_SS_ns=-0.11456  clock_latency_ns=0.261  clock_skew_ns=0.0586
   cell_area_um2=8911.3  utilisation_pct=55.5  wire_length_um=348040
   power_mw=66.0  ir_drop_pct=0.45  drc_violations=0

Causes and fixes
----------------

The structure and crossing misses were missing entries, now in the sign-off
configuration with their reasons.

The slew misses sit on nets whose global-route estimate was below the limit.
Global-route repair now keeps a 20% slew margin, and the new routed repair stage
(5_3_eco) runs repair_design on the extracted wires.

``scan_in`` and ``test_mode`` have no load in the RTL, so the flow gave them no
port buffer. The stitching now adds one to each of them, keeps port buffers when
it stitches again, and gates every scan_out with test_mode.

Shift hold was never repaired, because the flow repaired only the functional
constraints, which drop hold between the clocks and from the resets. The flow
now repairs shift hold after functional hold, at global route with a 15 ps margin
and again on the routed wires.

Not run here: lock, design, bench, coverage and mutants (they pass in CI), the
goals and the record, which need a whole run.
