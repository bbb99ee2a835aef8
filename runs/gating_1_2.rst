Gating of release 1.2 against its estimate
==========================================

The project's power report on the first 1.2 layout (runs/power_1_2.txt, flow run main,
runs/flow_1_2.rst) against the final layout of release 1.1 (runs/power_1_1.txt), both at
SS on the workload run of the held testbench at 943 ps. Sign-off measured no power on
this layout (runs/signoff_1_2.rst), so these are the project's figures: 54.1 mW with the
macro allowance against 66.4 mW, a saving of 12.3 mW against the plan's 13.7 mW.

=================================  ===========  ========  ======================================
Part                               Estimate mW  Measured  Reading
=================================  ===========  ========  ======================================
Macro clock pins                   9.3          9.28      SRAM row 19.39 to 10.11 mW; the pins see
                                                          one edge per request (below)
Registers (sequential group)       3.7          2.68      wrapper, exact, superset and valid
                                                          gates together: 10.62 to 7.94 mW
Clock network                      (in the      +0.58     6.97 to 7.56 mW: 1,531 buffers below the
                                   registers)             gates against 669, 155 gates with the
                                                          clones, two trunk delay buffers
Combinational logic                -            0.91      9.44 to 8.53 mW: feedback multiplexers
                                                          gone, 4,747 more hold buffers than 1.1
Total                              13.7         12.29     54.13 mW against the target of 58.0 mW
=================================  ===========  ========  ======================================

The estimate counted 0.7 uW for each closed cycle of a leaf branch below a new gate.
The branches did stop, since the part of the network that reaches no gate fell from
3.25 to 1.11 mW, but the gated part rose from 3.17 to 5.30 mW: each new gate drives a
tree of its own, balanced to the free branches, and the 12 gate copies and the trunk
delay buffers of design review G4 come on top. The combinational saving, which the plan
did not count, nearly covers that.

The gate activity script's netlist form on this layout (runs/gating_1_2_layout.txt)
counts one rising edge more than requests at every macro pin (8,193 against 8,192 at
each row bank macro, 12,734 against 12,733 and 14,560 against 14,559 at the coefficient
macros), so its macro check fails, where its RTL form counts them equal. A VCD of the netlist's workload run
later showed the extra edge at the first clock edge, inside the reset, from a
``macro_enable`` that the netlist's flop model powers up at 1, and the RTL form failed
the same way with its flops started at 1. Both forms now judge the run from the first
rise of ``rst_n``; on the second 1.2 layout the netlist form passes
(runs/gating_1_2_second_layout.txt), and sign-off's power check reads 53.94 mW there
(runs/signoff_1_2_second.rst).
