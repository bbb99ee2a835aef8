Flow run r2: placement of the current RTL
=========================================

Run r2 repeats r1 on the RTL as it stood after the tree, coefficient store and
gate evaluator edits (``build/flow/r2/1_synth_rtl.md5`` matches the files
that were synthesized). The flow scripts were those of r1, with the scan
chains now stitched through the port buffers.

.. image:: r2_placement.png

Commands
--------

::

   make FLOW_RUN=r2 flow-clone
   make FLOW_RUN=r2 flow-timing check-floorplan FLOW_CHECK_STAGE=3_3_clone
   make FLOW_RUN=r2 flow-congestion flow-image

Size and floorplan
------------------

=====================  ========  ============
Cells                  Count     Area (um2)
=====================  ========  ============
Flops (DFFHQNx1)       10,318    3,010.0
Logic gates            35,219    4,029.2
Inverters              6,065     265.3
Buffers                4,299     314.1
Clock gates            60        15.7
Ties                   1         0.0
SRAM macros            10        7,022.4
Total                  55,972
=====================  ========  ============

The flops fell by 2,027 from r1, mostly in the gate evaluator (694 against
1,650) and the coefficient store (849 against 1,415). SLVT cells were 10.4% of
the netlist. With scan twins counted the cells took 8,385.3 um2, so the core
at 53% and 1.5:1 is 209.034 x 139.320 um (die 213.354 x 143.640 um).
``scripts/check_floorplan.tcl`` passed every target on the cloned database:
utilization 52.83%, 8 chains of 1,289 or 1,290 flops, 10,318 of 10,318 flops
on a chain, no cell in a macro halo, every pin on its edge, clk 0.009 um from
the centre line.

Global routing of the placed database found no overflow (wirelength
456,518 um, M2 35.0% and M3 32.6% used).

Placed timing
-------------

=====  ======  =============  ===========  =============  ==========
Mode   Corner  Setup WNS (ps) TNS (ps)     Hold WNS (ps)  TNS (ps)
=====  ======  =============  ===========  =============  ==========
func   SS      -185.3         -1242.8      0.7            0.0
func   FF      129.3          0.0          -16.7          -8324.5
shift  SS      4754.2         0.0          0.7            0.0
shift  FF      4848.1         0.0          -16.7          -8327.0
=====  ======  =============  ===========  =============  ==========

The row ingress count path from row_valid is again the worst
(``u_row_ingress.accepted[23]``, -185.3 ps). The lanes now miss too::

   ss     setup      s1     s2     s3     s4     s5     s6     s7     s8     s9    s10
   lane0          400.9  164.2   39.8  -15.0    9.6   82.2  154.6  433.3  434.1  433.6
   lane1          439.6  182.4   52.0   29.3   11.2   44.7   80.6  437.7  439.0  440.5
   lane2          426.2  178.1   15.7    6.2   11.5   88.6  121.5  423.6  424.0  423.0
   lane3          436.7  148.0   48.6   17.9    4.6   58.7  135.0  424.9  424.0  425.0

The s4 miss in lane 0 (-15.0 ps, ``s3_high_carry[0]`` to ``s4_product[55]``)
is a ripple of 22 MAJ and AO cells, nearly all SLVT already. Yosys turns the
three-operand sum ``s3_high_sum + s3_high_carry + s3_low_carry`` into a
multi-operand adder of full adders in series, which bypasses the prefix
adder that a two-operand sum gets. Written as one two-operand sum with the
carry as its carry-in, it would map to the Kogge-Stone adder. The quotient
stage (s5, 4.6 ps in lane 3) is a sum of eight shifted terms with the same
ripple at its end. Both are RTL changes, and placement cannot recover them
at this size.

Register cloning found no candidate with a negative slack
(``gate.phase[0]``, 164 sinks, 211.5 ps) and cloned nothing. SLVT cells
are 4.2% of the 54,128 placed cells.

To try the clone step on this design, it was run once on a copy of the
detailed placement with the slack bar raised to 300 ps. Each copy takes the
sinks of one group behind the buffer tree, and the chains were stitched again
with the copies (10,322 flops, all on a chain, every floorplan target met).

==========================  =====  ======  ===========  ==========
Register                    Sinks  Copies  Before (ps)  After (ps)
==========================  =====  ======  ===========  ==========
``gate.phase[0]``           161    4       211.5        202.8
``test_select[1]``          35     2       246.2        288.7
==========================  =====  ======  ===========  ==========

The phase register lost 8.7 ps, because its sinks are the operand selects
spread over all four lanes and each copy still reaches across its group.
The flow therefore clones only registers whose slack is negative.

Repeat
------

Run r3 took the same RTL through the scripts as they now stand (``make
FLOW_RUN=r3 flow-place``, then ``flow-clone``, ``flow-timing``,
``check-floorplan`` on the cloned database and ``signoff run
signoff/bosham_ppu.toml --early build/flow/r3/3_1_global_place.odb``). Every
step passed, its global placement wrote a DEF identical to r2's, and every
timing figure above came out the same. The early sign-off run passed lock,
placement, exceptions, constrained and sdc.

Open points
-----------

- The row ingress count path and the lane s4 and s5 adders are RTL misses.
- Hold at the macro inputs and on scan links (-16.7 ps at FF) waits for
  the clock tree and hold repair.
