Flow run main of release 1.2, first layout of the gated RTL
============================================================

This run builds the gated RTL of release 1.2 (commit d0490ba, with the flow of commits
ccf5f54 and 2903296) in ``build/flow/main`` of the working checkout, on twelve threads.
Synthesis, floorplan and placement ran as ``make flow-place``, the clock tree as ``make
flow-cts``, global route as its own target, and the rest as ``make flow-final``. It is
a development run, not a clean ``make signoff``. The flow reached the final layout, and
``make flow-final`` then failed on the clock report's port margins (section Clock tree
below). The checks after it ran on that final layout with the clock report's stamp
taken as made (``make -o``); their results are in runs/signoff_1_2.rst.

Stages
------

==================  ========  =============================================================
Stage               Time (s)  Result
==================  ========  =============================================================
synthesis           about 120 46,947 cells, 133 ICGx1 and 10 ICGx4 (1.1: 51,499 cells)
floorplan to clone  about 600 46,444 placed cells, utilization 51.68%; revision group moved
                              to the register file's centroid (0.1 um); 6 gates cloned by
                              place into 15 copies (lanes 0 to 3, the row read register,
                              one coefficient capture gate)
clock tree          273       2 trunk delay buffers bring the register mean to 272.3 ps at
                              SS; setup +103.6 ps SS; 9,524 hold buffers (1.1: 2,874)
global route        352       no overflow; setup +72.4 ps SS; hold +10.0 ps FF in func
                              and +9.8 ps in shift
detailed route      4,040     0 violations
routed repair       9,187     round 1: setup +101.2 ps SS, hold -3.4 ps FF in func and
                              -0.4 ps in shift, repaired and rerouted (4,634/1,261/1,107/
                              .../0 violations, about 80 minutes); round 2: setup +101.0
                              ps, hold +7.2 ps FF in func, under the 8 ps that the repair
                              accepts, repaired (63 cells) and rerouted (1,595/661/644/0,
                              about 55 minutes); round 3 judged clean: setup +101.9 ps,
                              hold +9.2 ps FF in both modes
final               295       59,889 cells, SLVT 3,139 (5.2%), setup +101.9 ps SS, hold
                              +9.2 ps FF, static drop 1.95% at the flow's default activity
==================  ========  =============================================================

The routed repair took 2 h 33 min against 48 minutes in 1.1: each round reroutes the
changed nets and their neighbours over the whole die, and this run needed three rounds
where 1.1 needed two.

Clock tree
----------

The clock report at the clock tree stage (``scripts/clock_report.tcl``, placement
parasitics) gives these figures against the same stage of release 1.1.

========================================  ==============  ==============
Figure                                    1.1 at 4_1_cts  This run
========================================  ==============  ==============
insertion delay at SS                     -               320.6 ps
skew at SS                                -               51.8 ps
register mean at SS and FF                271.9, 187.0    272.3, 185.0
macro gate stage delay at SS              -               44.8 to 48.0 ps
macro gate output transition at SS        -               70.7 to 72.9 ps
macro clock pins at SS                    -               296.4 to 318.6 ps
worst hold at the 720 timed macro inputs  -               +9.7 ps at FF, both modes
========================================  ==============  ==============

The first tree of this netlist came out 33 ps early (register mean 239.0 ps at SS), and
the tree step put two buffers ahead of the trunk driver to bring it to the 1.1 figure
(design review G4). In an earlier tree of the same netlist the result outputs lost
43 ps of setup against their 1.1 margin: the egress unit sits 30 um further south than
in 1.1, and its output inverter drove a side load over a long wire. Setup repair now
works the row and result ports against their budgets raised by the 1.1 margins, which
gave res_valid back 40 ps. The port margins at this stage:

=================  ======  ================  ==========
Ports              Check   At the 1.1 mean   1.1
=================  ======  ================  ==========
row inputs         setup   113.9             76.1
row inputs         hold    9.1               8.5
row output         setup   257.4             255.4
row output         hold    95.3              98.0
result input       setup   114.8             121.4
result input       hold    16.1              15.9
result outputs     setup   279.8             283.1
result outputs     hold    57.5              53.6
=================  ======  ================  ==========

The result input reads 6.6 ps under its figure of this stage, because hold repair put a
21.7 ps buffer on ``res_ready``. In 1.1 the same margin fell to 101.3 ps on the final
layout, so the port margins are judged on the final layout only.

Hold buffers
------------

The tree step inserted 9,524 hold buffers, against 2,874 in 1.1. On the global route
database 10,548 buffers are named as hold buffers: 4,164 drive a scan input directly
and 3,942 drive another hold buffer, 687 drive a macro input, 356 a functional D pin and
1,397 other loads. The chains are stitched by place, so a scan link often joins flops
behind two different gates, whose clocks stand up to 52 ps apart, where 1.1 had most
flops on a few branches. Stitching each chain by clock branch first would remove most
of them; that is not done in this run. These buffers switch with the flop output that
drives the link, so they cost power in function mode too.

A later flow stitches each chain by clock branch. Run through the clock tree on the
same placement (four threads, in a build folder of its own), it left 318 links between
branches instead of 4,648, and the tree step inserted 4,747 hold buffers instead of
9,524 (564 of them on scan links, against 5,662), with setup +102.1 ps at SS and the
same tree. The scan links are 36.9 mm long against 16.6 mm, since branches overlap in a
chain's strip. Whether the longer links cost back what the buffers saved was not
measured.

Final clock
-----------

The clock report on the final layout (runs/clock_1_2.txt, extracted parasitics) against
the final layout of 1.1:

========================================  ==============  ==============
Figure                                    1.1             This run
========================================  ==============  ==============
insertion delay at SS                     297.7 ps        313.1 ps
skew at SS                                74.5 ps         63.1 ps
register mean at SS and FF                253.8, 175.5    257.2, 175.2
macro gate stage delay at SS              -               44.5 to 47.2 ps
macro gate output transition at SS        -               70.8 to 72.5 ps
macro clock pins at SS                    223.3 to 253.4  277.0 to 304.8 ps
worst hold at the 720 timed macro inputs  -               +10.1 ps at FF, both modes
========================================  ==============  ==============

The mean keeps the 1.1 figure within 5 ps at both corners (+3.4 and -0.3 ps), but two
port margins miss, so the report fails (design review G4):

=================  ======  ================  ==========  ======
Ports              Check   At the 1.1 mean   1.1         Result
=================  ======  ================  ==========  ======
row inputs         setup   137.4             122.6       pass
row inputs         hold    10.1              9.6         pass
row output         setup   272.7             246.6       pass
row output         hold    89.2              104.8       FAIL
result input       setup   118.1             101.3       pass
result input       hold    19.8              18.2        pass
result outputs     setup   279.4             286.2       FAIL
result outputs     hold    55.0              51.4        pass
=================  ======  ================  ==========  ======

``row_ready`` gained 26 ps of setup and lost 15.6 ps of hold: its output path is shorter
than in 1.1, and hold repair works to a 10 ps margin only. The result outputs' setup,
which the port-margin repair brought to 279.8 ps after the tree, read 279.4 ps on the
extracted layout, 1.8 ps under the 5 ps tolerance; the routed repair rounds repair setup
only where a path fails. Both are fixes for a scripted ECO on the routed database: hold
repair of ``row_ready`` against its 1.1 margin, and setup repair of the result outputs
against theirs.

Worst paths
-----------

After global route the worst setup endpoints are ``u_tree.sel_*`` at +72.4 ps, the
family of 1.1's worst paths, and none passes a new enable. After the first routed
repair setup reads +101.2 ps at SS against +88.5 ps on the final layout of 1.1.

Layout
------

``runs/flow_1_2_placement.png`` is the placed database after gate cloning (3_3_clone),
and ``runs/flow_1_2_final.png`` the final layout.
