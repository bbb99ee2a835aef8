Flow runs
=========

Each flow run lives in ``build/flow/RUN/`` and has a record in this folder.
Timing is placed timing with ideal clocks and estimated parasitics, func mode,
setup at SS and hold at FF, until a run reaches the clock tree. Overflow is
from a global-route probe of the placed database. Area is the standard-cell
area after placement, macros aside.

=======  ==============  ========  ========  =========  ========  ======  ==========  =================
Run      Stage reached   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC     Area (um2)  Record
=======  ==============  ========  ========  =========  ========  ======  ==========  =================
r1       register clone  -157.5    -984.4    -16.5      0         -       9,958.6     flow_r1
r2       register clone  -185.3    -1242.8   -16.7      0         -       8,361.9     flow_r2
r3       register clone  -185.3    -1242.8   -16.7      -         -       8,361.9     flow_r2
main     register clone  120.1     0.0       -16.9      -         -       8,299.9     flow_main
main     global route    68.7      0.0       2.4        0         -       -           flow_main_backend
main     detailed route  -         -         -          0         0       -           flow_main_route
main     final           96.1      0.0       -6.9       -         0       8,911.3     signoff_first
main     final           62.0      0.0       2.5        0         16,322  8,960.7     signoff_main
main     routed repair   63.2      0.0       3.6        0         0       8,990.8     signoff_repair
pins     register clone  108.1     0.0       -16.5      -         -       -           signoff_clean
clean    global route    68.9      0.0       10.0       0         -       -           signoff_clean
clean    detailed route  -         -         -          0         0       -           signoff_clean
clean    routed repair   -         -         -          -         1,897   -           signoff_clean
clean    final           83.9      0.0       8.8        0         0       9,129.1     signoff_clean
record   global route    69.2      0.0       10.0       0         -       -           signoff_record
record   detailed route  -         -         -          0         0       -           signoff_record
record   final           88.5      0.0       9.6        0         0       9,138.4     signoff_record
release  global route    69.2      0.0       10.0       0         -       -           release_1_0
release  detailed route  -         -         -          0         0       -           release_1_0
release  final           88.5      0.0       9.6        0         0       9,138.4     release_1_0
1_1      global route    64.4      0.0       10.0       0         -       -           flow_1_1
1_1      detailed route  -         -         -          0         0       -           flow_1_1
1_1      final           88.5      0.0       9.2        0         0       9,296.6     flow_1_1
eco      final           44.6      0.0       9.2        -         0       9,296.6     eco_rehearsal
rel_1_1  global route    64.4      0.0       10.0       0         -       -           release_1_1
rel_1_1  detailed route  -         -         -          0         0       -           release_1_1
rel_1_1  final           88.5      0.0       9.2        0         0       9,296.6     release_1_1
rel_eco  final           44.6      0.0       9.2        -         0       9,296.6     release_1_1
1_2      clock tree      103.6     0.0       -0.0       -         -       -           flow_1_2
1_2      global route    72.4      0.0       10.0       0         -       -           flow_1_2
1_2      detailed route  -         -         -          0         0       -           flow_1_2
1_2      routed repair   101.9     0.0       9.2        0         0       -           flow_1_2
1_2      final           101.9     0.0       9.2        -         0       -           flow_1_2
1_2b     clock tree      95.0      0.0       -          -         -       -           flow_1_2_second
1_2b     global route    70.0      0.0       10.0       0         -       -           flow_1_2_second
1_2b     detailed route  -         -         -          0         0       -           flow_1_2_second
1_2b     routed repair   95.8      0.0       9.4        0         0       -           flow_1_2_second
1_2b     final           95.8      0.0       8.8        -         0       8,925.1     signoff_1_2_second
1_2c     clock tree      95.0      0.0       0.7        -         -       -           flow_1_2_third
1_2c     global route    70.0      0.0       10.0       0         -       -           flow_1_2_third
1_2c     detailed route  -         -         -          0         0       -           flow_1_2_third
1_2c     routed repair   99.2      0.0       9.3        0         0       -           flow_1_2_third
1_2d     routed repair   99.3      0.0       9.3        0         0       -           flow_1_2_fourth
1_2e     routed repair   99.2      0.0       9.3        0         0       -           flow_1_2_fifth
=======  ==============  ========  ========  =========  ========  ======  ==========  =================

From the final stage on, the figures are sign-off's, on extracted parasitics with
propagated clocks: functional setup at SS and hold at FF, and DRC is the count of
sign-off's deck in the windows it checked (the router's count before). The first
final row is run main's first routed layout (flow of commit 04c6f3b), judged on a
copy. The second is the clean rebuild at commit d3913e9 with the routed repair of
commit 4b495e4; its hold in shift mode missed by 77.0 ps (runs/signoff_main.rst).
The third is the same build after the routed repair of commit 9278793.

Run pins is the fixed pin plan taken to the clone stage on the netlist of flow run
main, against run main's 120.1 ps there with placement-driven pins. Run clean is the
clean ``make signoff`` at commit 1ff6220. Its routed repair stopped with 1,897
violations of the detailed router, and it wrote no final layout
(runs/signoff_clean.rst).

The second final row of run clean is the same clone's build finished with the routed
repair of commit df22c1b and judged at d84350a; sign-off failed it on a clock slew of
72.0 ps at TT (runs/signoff_clean.rst). Run record is the run of record, the clean
``make signoff`` at commit 376c022 (runs/signoff_record.rst). Run release is release 1.0, the
clean ``make signoff`` and ``signoff run --release`` at commit 28df1ce
(runs/release_1_0.rst); its layout and reports are those of run record, byte for byte.

Run 1_1 is the first build of release 1.1, with spare cells and the revision group, a
``make signoff`` in a clean clone of commit 63a73ad, restarted once at the routed repair
(runs/flow_1_1.rst).
Run eco is the metal-fix rehearsal made on its final database by ``make eco
ECO=rehearsal`` in ``build/flow/eco_rehearsal`` (runs/eco_rehearsal.rst).
Run rel_1_1 is release 1.1, the clean ``make signoff`` and ``signoff run --release`` at
commit fc62b34 (runs/release_1_1.rst); its layout and reports are those of run 1_1, byte
for byte. Run rel_eco is the rehearsal that the same ``make signoff`` made on it, equal
to run eco.

Run 1_2 is the first layout of the gated RTL of release 1.2 in the working checkout
(runs/flow_1_2.rst); its routed repair row is that of the third round, which accepted
hold. Its final layout fails the clock report's port margins (G4).

Run 1_2b is the second layout of the gated RTL, from global placement in the working
checkout (runs/flow_1_2_second.rst). Its clock tree row gives no hold, because that
stage's log was overwritten by the next run before it was read. Its final row is
sign-off's (runs/signoff_1_2_second.rst), where hold is the worst of both modes at FF.

Run 1_2c is the third layout of the gated RTL, from global placement in the working
checkout (runs/flow_1_2_third.rst), with one routed repair round. Its clock report fails
the register mean at SS by 0.1 ps.

Run 1_2d is the fourth layout of the gated RTL, the third layout's routed database
repaired again with the trunk sized for the register mean (runs/flow_1_2_fourth.rst).
Its clock report passes the mean and fails the row output's hold against the 1.1 mean
by 0.7 ps; no sign-off ran on it.

Run 1_2e is the fifth layout of the gated RTL, the third layout's routed database
repaired again with the port chains timed at every size and balanced before and after the
trunk search (runs/flow_1_2_fifth.rst). Its clock report passes: register mean 257.7 and
176.0 ps, every port margin of design review G4 above its floor.
