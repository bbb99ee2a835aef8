The router's standalone check on the 1.1 layout
================================================

The metal-fix rehearsal's layout check reported 250 violations between nets that the
fix did not change (runs/eco_rehearsal.rst, section Route). This record says where they
come from. It is a probe run by hand, not a stage of the flow or a check of sign-off.

What ran
--------

Both runs read ``6_final.odb`` of the 1.1 flow run (a clean ``make signoff`` at commit
63a73ad, runs/flow_1_1.rst), the base layout of the rehearsal, with ``flow/backend.tcl``
sourced as the ECO stage sources it, and four threads:

1. The ECO stage's own check, ``drt::check_drc -box``, in the same box that
   ``flow/metal_eco/place_wires.tcl`` computed for the rehearsal (the rehearsal's
   routed points grown by 2 um: 98.413, 71.053 to 206.417, 133.841 um), on the base
   layout, before any change.
2. ``drt::check_drc`` with no box, over the whole die. It took 6 min 44 s and 39.0 GB
   at its peak.
3. The places of those markers against the windows that sign-off's DRC deck checked
   in the 1.1 run, read with KLayout's Python module from the window GDS files and
   the marker list that sign-off wrote into its build folder.

Results
-------

1. In the rehearsal's box the unchanged base layout gives the same 250 markers as the
   rehearsal's last round, type, net and box alike (compared as sorted lists). They
   were there before the fix and were not made by it.
2. Over the whole die the check gives 559 markers, all on M2 to M5:

   ========================  =====  =====  =====  =====  =====
   Rule                      M2     M3     M4     M5     All
   ========================  =====  =====  =====  =====  =====
   end-of-line keep-out      236    123    16     12     387
   metal spacing             61     23     0      2      86
   corner spacing            13     25     4      2      44
   end-of-line spacing       7      14     5      3      29
   minimum width             1      11     1      0      13
   ========================  =====  =====  =====  =====  =====

   501 of them name one net alone, every metal spacing and minimum width marker among
   them; 58 name two nets (44 corner spacing, 14 end-of-line keep-out). 82 lie on
   clock nets.

The flow's detailed route and the routed repair's last route both ended with the
router's count at 0, and sign-off's DRC deck found 0 judged violations in the 66 of
330 windows that it checked (runs/flow_1_1.rst).

Against sign-off's DRC windows
------------------------------

Sign-off's DRC deck (258 rules) ran on 66 windows of the 1.1 run's layout and judged
no violation in any of them. Taking each window as the extent of the V2 shapes in the
window's GDS that sign-off wrote, 246 of the 559 markers lie at least 0.3 um inside a
checked window (177 end-of-line keep-out, 36 metal spacing, 13 corner spacing, 11
end-of-line spacing, 9 minimum width). For 201 of them the deck placed no marker of
any rule within 50 nm; near the other 45 it placed only markers of the rules that it
counts as broken by stock cells too and does not judge, on via and upper layers. The
deck, then, found nothing at nearly half of the markers, and its rules were not
compared with the router's.

Further draws of sign-off's DRC windows
---------------------------------------

Sign-off draws other windows with ``--seed``. Twelve more draws ran on the same build,
each as ``signoff run signoff/bosham_ppu.toml --only drc --seed N -j 3 -D run=main``
with a folder of its own, for N = 11 to 22 (11 to 19 min each). Every draw checked 66
windows and passed: 0 judged violations. After the first nine draws (N = 11 to 19) the
ten draws, the run's own among them, had checked 219 distinct windows of the 330, with
552 of the 559 markers at least 0.3 um inside one of them. All thirteen draws checked
229 windows and hold 555 markers. The four outside every checked window are three
end-of-line keep-out markers and one metal spacing marker. These ``--only`` runs are
no sign-off (SIGNOFF PARTIAL); they say only that the deck judged nothing in those
windows.

The release run's build (runs/release_1_1.rst) has the same final DEF and netlist as
this build, byte for byte, so these figures stand for the release layout too; its
GDS, which holds a time stamp, was not compared byte for byte.

One marker examined
-------------------

One metal spacing marker on a single net was traced in the base layout's DEF: net
``net3406``, M2, box 3.299, 67.842 to 3.307, 67.860 um. The DEF draws there one M2
segment from (3.285, 67.851) to (3.321, 67.851), 36 nm long, between a V1 and a V2 via,
so the 8 nm gap that the marker names lies inside drawn metal of that net. This marker
is therefore not a gap in the layout. The other 558 markers were not traced one by one,
and whether the four outside every checked window are real, or why the router's
check run alone reports markers where the deck finds none, was not decided: both are
listed as open in the README.
