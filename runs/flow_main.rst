Flow run main: placement of the rebalanced lanes
================================================

Run main is the first run made from committed files only (commit 53880a4,
``build/flow/main/1_synth_rtl.md5`` lists the synthesized files). It carries
two RTL changes against r2: the accepted-row counter takes the registered push
(r2's -185 ps path from row_valid), and the lane spreads its adders over the
stages that only delayed the result (r2's -15 ps at s4).

.. image:: main_placement.png
   :width: 560

Commands
--------

::

   make FLOW_RUN=main flow-place flow-clone flow-timing
   make FLOW_RUN=main flow-image check-floorplan FLOW_CHECK_STAGE=3_3_clone

Size and floorplan
------------------

Synthesis gave 51,452 cells, and 50,195 remain after placement (taps aside),
with 2.9% SLVT. The core is 208.224 x 138.780 um at 53.02% utilization (cells
8,299.9 um2 and macros 7,022.4 um2). ``scripts/check_floorplan.tcl`` missed no
target: eight chains of 1,343 flops each, 10,744 of 10,744 scan flops on a
chain, macros flush with their edges, 10 um channels between paired macros,
taps in all 1,154 row segments, pins on their edges, signals no higher than M7.
No register had a negative slack with 16 sinks or more, so nothing was cloned.

Placed timing
-------------

=====  ======  =============  ===========  =============  ==========
Mode   Corner  Setup WNS (ps) TNS (ps)     Hold WNS (ps)  TNS (ps)
=====  ======  =============  ===========  =============  ==========
func   SS      120.1          0.0          0.1            0.0
func   FF      280.2          0.0          -16.9          -7949.9
shift  SS      4744.7         0.0          0.1            0.0
shift  FF      4841.3         0.0          -16.9          -7951.4
=====  ======  =============  ===========  =============  ==========

Clocks are ideal and parasitics estimated from placement, with 5% derates and
30 ps of setup uncertainty. The worst path is now row_valid into the ingress
window flag (``u_row_ingress.accepting``, 769.7 ps arrival against 889.8 ps
required): the 425 ps input budget, the port buffer and five gates. The tree's
slot state follows at 164.8 ps. Lane stage slack at SS::

   ss     setup      s1     s2     s3     s4     s5     s6     s7     s8     s9    s10
   lane0          345.4  277.0  281.8  228.6  408.5  273.5  257.9  349.4  468.5  477.7
   lane1          432.5  282.8  284.5  263.2  377.3  282.7  269.7  381.9  470.4  465.2
   lane2          457.7  279.7  304.5  265.9  401.6  275.4  259.1  428.0  563.8  566.7

Hold at FF misses by up to 16.9 ps on the SRAM inputs and scan links, which
is left to hold repair after the clock tree. Not run here: clock tree, routing,
IR drop and sign-off.
