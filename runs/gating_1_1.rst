Gate activity of release 1.1
============================

The gate activity script measures how often each clock gate opens, how many clock edges
each macro pin sees against its accesses, and how often each register behind no gate
loads or changes, on the workload run of the testbench (``+test=workload``, 943 ps,
30,615 clk cycles). It was run on the RTL of release 1.1 and on the final netlist of
its release build, to give the baseline that the clock gating of release 1.2 starts
from. Both reports are in ``runs/``.

Runs
----

The RTL run used a work tree of commit fc62b34 (tag ``v1.1``), its own RTL and bench,
and the script as committed here:

.. code-block:: text

   GATE_ACTIVITY_TITLE="RTL of release 1.1 at fc62b34, workload run" scripts/gate_activity.sh

Yosys flattens the RTL and gives every register's load condition as the enable of its
flops. The bench is built around the flat design with a counter module bound to it,
and the workload run passed on it (row interval 3.000, lane latency 10 to 10). It took
51 s. The same run on main with base revision 2 gave the same counts line for line.

The netlist run read the release build's own workload activity
(``scripts/workload_activity.sh`` for the power check, 6_final.v) and the setup slack
of every flop at SS in mode func, which ``scripts/register_slack.tcl`` wrote from the
same layout in 39 s:

.. code-block:: text

   GATE_ACTIVITY_SLACK=.../register_slack_6_final.tsv scripts/gate_activity.sh .../6_final.v

``make gate-activity`` and ``make gate-activity GATE_ACTIVITY_FINAL=1`` run the two
forms on the current build. Neither is part of ``make ci`` or ``make signoff`` yet.

Macro check: the failing case
-----------------------------

The script fails on 1.1, as it must. Every macro clock pin sees more rising edges than
accesses outside scan shift:

.. code-block:: text

   macro                                                clock source                                   edges function  access   extra check
   u_coef_store.gen_macro[0].u_sram.u_macro             clk                                            30615    30615   12732   17883 FAIL
   u_coef_store.gen_macro[1].u_sram.u_macro             clk                                            30615    30615   14558   16057 FAIL
   u_row_buffer.g_bank[0].g_macro[0].u_sram.u_macro     u_row_buffer.g_gate[0].u_bank_gate.u_icg       16434    16434    8192    8242 FAIL
   u_row_buffer.g_bank[1].g_macro[0].u_sram.u_macro     u_row_buffer.g_gate[1].u_bank_gate.u_icg       16437    16437    8192    8245 FAIL
   Macro check: FAIL, 10 of 10 macro clock pins see more rising edges than accesses outside scan shift

The coefficient macros are on the free-running clock. Each row bank gate opens for
16,434 of the 30,615 cycles for 8,192 accesses of each of its four macros, because it
stays open for the macro edge and the capture cycle of every access as well. At
2 x 1.345 pJ a cycle from the macros' Liberty, the 99,888 extra edges are 9.3 mW of
the 18.0 mW that the macros draw. This is the estimate that the gating plan uses, and
it rests on the macros' Liberty. The check has not yet been seen to pass, since no
RTL gates the macro clocks.

Clock gates and ungated registers
---------------------------------

The 60 gates of 1.1 open in 0.2% (each challenge register, 68 cycles) to 100% of the
cycles (the egress output register). The lane gates open in 80.5 to 81.3%, the row bank
gates in 53.7%, the operand delay line gates in 27.0%, the coefficient queue gates in 20.2 and 22.2%, and the register block
gate in 1.0%.

================================  =============  ===============================
Registers behind no gate          RTL run        final netlist
================================  =============  ===============================
on clk                            227 groups,    3,655 flops (57 of them spare
                                  3,610 bits     flops, 3 with no RTL name)
on clk, with a load condition     2,185 bits     not visible in the netlist
on pclk                           18 groups,     91 flops (1 spare flop)
                                  91 bits
================================  =============  ===============================

The RTL counts bits after Yosys removes constant ones, so they differ a little from the
flops of the netlist. u_tree has no gate in 1.1, and its delay lines (``line_*``,
``wave_*``, ``tag_*``) load in every cycle while their valid is set in 27 to 29% of
them. The netlist report gives each group its worst setup slack at SS and the start
of that path: the least is 88.5 ps at ``u_tree.sel_level`` and ``sel_parent_id``
from ``u_tree.gen_level[5].ready``, and the groups of the row and result ports have
101 to 154 ps from ``row_valid`` and ``res_ready``. The clock gates of 1.1 reach their
sinks 59 to 146 ps after their own clock pin (register_slack.tcl), which is how much
earlier a new gate's enable must arrive.

The two runs agree on every gate's open count and every macro's edges to within 2
cycles. The netlist report counts an access from the chip enable's
time high over the period, and so gives 8,193 where the RTL counters give 8,192.

Not checked
-----------

The script's passing case and its failure on a gated RTL with a sticky request flag
(design review, G1) wait for the gating RTL. The load shares of the netlist report are
per bit (the busiest bit and the mean), because the netlist does not show a group's
load condition.

Testbench for the power work
----------------------------

The testbench is held unchanged from base revision 2 (commit cd96437) for the gating
work, so it was read again for what that work needs from it. It reaches the design
only through its ports, so gating inside cannot break a reference in it. The workload
run gives the activity of both the power check and this script, and both take it from
outside ``tb/`` (a bound trace module and bound counters). The bench builds every file
of ``tb/models`` by glob, so a model for a cell that the gated RTL may instantiate (a
clock gate of larger drive for a macro pin, design review G2) can be added there as a
new file. The plan keeps ``ppu_clock_gate`` on ``ICGx1_ASAP7_75t_SL`` and leaves the
sizing to the flow, which needs no new model. Sign-off's own bench writes models for
the cells that the RTL instantiates (it wrote those of the ICG and the tie cells).
