.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of the runs
.. ----------------------------------------------------------------------------

=============
Prut-RCG runs
=============

1 Runs
======

Every run that decided something is listed below, with its record. Slack is
the worst setup slack over the clocks of func mode at ss, 1.60 V, 100 C, in
ns, and hold is at the same corner with ideal clocks. Area is the standard
cell area without the 1,804,117 um2 of the macros, as synthesized for run 1
and with taps and buffers for the placements.
Figures on SRAM paths rest on the typical-only SRAM model and are estimates.

=== =================== ============== ====== ===== ====== ======== === ==========
No. Record              Stage reached  WNS    TNS   Hold   Overflow DRC Area (um2)
=== =================== ============== ====== ===== ====== ======== === ==========
1   first_synthesis.rst stitch (stops) +0.12  n/a   n/a    n/a      n/a 565,508
2   first_placement.rst global route   +0.453 0.000 0.503  35,316   n/a 802,599
3   first_placement.rst global route   +0.715 0.000 0.503  90       n/a 794,066
4   trunk_segment.rst   trunk segment  n/a    n/a   n/a    n/a      n/a n/a
5   first_placement.rst early sign-off n/a    n/a   n/a    n/a      n/a n/a
6   first_layout.rst    clock tree     n/a    n/a   n/a    n/a      n/a n/a
7   first_layout.rst    global route   +0.89  0.000 -0.09  127      n/a 830,447
8   first_layout.rst    GDS, sign-off  +1.191 0.000 +0.107 323      0   833,347
9   second_layout.rst   GDS            +1.009 0.000 +0.133 218      0   n/a
10  second_layout.rst   GDS            +1.127 0.000 +0.137 13       0   n/a
11  second_layout.rst   GDS            +0.933 0.000 +0.149 15       0   n/a
12  second_layout.rst   GDS            +1.181 0.000 +0.137 0        0   834,348
13  third_layout.rst    clock check    +0.885 0.000 +0.133 0        0   832,073
14  third_layout.rst    GDS            +1.009 0.000 +0.135 0        0   829,014
15  third_layout.rst    extraction     +0.881 0.000 +0.128 1        0   835,208
16  third_layout.rst    extraction     +0.897 0.000 +0.138 0        0   835,217
17  third_layout.rst    GDS            +0.899 0.000 +0.131 0        0   835,217
18  frozen_signoff.rst  GDS, sign-off  +0.977 0.000 +0.131 0        1   835,217
19  frozen_signoff.rst  GDS, sign-off  +0.970 0.000 +0.130 0        1   n/a
20  closure.rst         global route   n/a    n/a   n/a    3        n/a n/a
21  closure.rst         GDS            +0.807 0.000 +0.130 0        0   n/a
22  closure.rst         clock check    n/a    n/a   n/a    0        0   n/a
23  closure.rst         clock check    n/a    n/a   n/a    0        0   n/a
24  closure.rst         GDS, sign-off  +0.875 0.000 +0.130 0        0   770,466
25  sram_margin.rst     SRAM margin    n/a    n/a   n/a    n/a      n/a n/a
26  closure.rst         global route   n/a    n/a   n/a    1 to 14  n/a n/a
27  closure.rst         GDS            +0.930 0.000 +0.130 0        0   n/a
28  closure.rst         clock check    n/a    n/a   n/a    n/a      n/a n/a
29  closure.rst         GDS            +0.812 0.000 +0.118 0        0   n/a
30  closure.rst         GDS            +0.246 0.000 +0.132 0        0   n/a
31  closure.rst         GDS, sign-off  +0.544 0.000 +0.119 0        0   774,522
32  closure.rst         release run    +0.544 0.000 +0.119 0        0   774,522
33  eco_release_1_2.rst ECO, GDS       +0.538 0.000 +0.119 0        0   777,230
34  eco_release_1_2.rst GDS, sign-off  +0.538 0.000 +0.119 0        0   777,230
35  eco_release_1_2.rst release run    +0.538 0.000 +0.119 0        0   777,230
36  release_2_0.rst     GDS            +0.884 0.000 +0.116 n/a      n/a n/a
37  release_2_0.rst     GDS            +1.401 0.000 +0.127 n/a      n/a n/a
38  release_2_0.rst     GDS            +1.290 0.000 +0.102 n/a      n/a n/a
39  release_2_0.rst     sign-off part  n/a    n/a   n/a    n/a      n/a n/a
40  release_2_0.rst     GDS            +0.871 0.000 +0.126 n/a      n/a n/a
41  release_2_0.rst     GDS            +1.086 0.000 +0.125 n/a      n/a n/a
42  release_2_0.rst     GDS            +1.258 0.000 +0.112 0        0   n/a
43  release_2_0.rst     GDS, sign-off  +1.448 0.000 +0.121 0        0   789,191
44  release_2_0.rst     GDS, sign-off  +1.448 0.000 +0.121 0        0   789,191
45  metal_trial.rst     metal ECO      +1.448 0.000 +0.121 0        0   789,191
46  metal_trial.rst     metal ECO      +1.448 0.000 +0.121 0        0   789,191
47  release_2_0.rst     release run    +1.448 0.000 +0.121 0        0   789,191
48  release_2_1.rst     metal ECO      +1.447 0.000 +0.121 0        0   789,191
49  release_2_1.rst     metal ECO      +1.447 0.000 +0.121 0        0   789,191
50  release_2_1.rst     GDS, sign-off  +1.447 0.000 +0.121 0        0   789,191
51  release_2_1.rst     release run    +1.447 0.000 +0.121 0        0   789,191
52  release_2_1.rst     read-back      n/a    n/a   n/a    n/a      n/a 789,191
53  release_2_1.rst     kit-cut clocks n/a    n/a   n/a    n/a      n/a 789,191
54  release_2_1.rst     GDS, sign-off  +1.447 0.000 +0.121 0        0   789,191
55  release_2_1.rst     release run    +1.447 0.000 +0.121 0        0   789,191
56  release_2_0.rst     release run    +1.448 0.000 +0.121 0        0   789,191
57  release_3_0.rst     clock tree     n/a    n/a   n/a    n/a      n/a n/a
58  release_3_0.rst     clock tree     n/a    n/a   n/a    n/a      n/a n/a
59  release_3_0.rst     clock tree     n/a    n/a   n/a    n/a      n/a n/a
60  release_3_0.rst     GDS, power     +1.053 0.000 +0.149 0        0   829,555
61  release_3_0.rst     global route   n/a    n/a   n/a    36       n/a n/a
62  release_3_0.rst     placement      n/a    n/a   n/a    n/a      n/a n/a
63  release_3_0.rst     clock tree     n/a    n/a   n/a    n/a      n/a n/a
64  release_3_0.rst     GDS            n/a    n/a   n/a    0        0   n/a
65  release_3_0.rst     GDS            +0.884 0.000 +0.111 0        0   816,032
66  release_3_0.rst     GDS, sign-off  +1.043 0.000 +0.102 0        0   754,320
67  release_3_0.rst     GDS, sign-off  +0.996 0.000 +0.097 0        0   757,270
68  release_3_0.rst     clock tree     n/a    n/a   n/a    n/a      n/a n/a
69  release_3_0.rst     clock tree     n/a    n/a   n/a    n/a      n/a n/a
70  repairs_3_0.rst     GDS            +1.443 0.000 +0.063 0        n/a 772,600
71  repairs_3_0.rst     GDS            n/a    n/a   n/a    0        n/a n/a
72  repairs_3_0.rst     GDS            n/a    n/a   n/a    0        n/a n/a
73  repairs_3_0.rst     GDS            n/a    n/a   n/a    0        n/a n/a
74  repairs_3_0.rst     global route   n/a    n/a   n/a    2 gcells n/a n/a
75  repairs_3_0.rst     GDS            n/a    n/a   n/a    0        n/a n/a
76  repairs_3_0.rst     global route   n/a    n/a   n/a    1 gcell  n/a n/a
77  repairs_3_0.rst     GDS, views     n/a    n/a   n/a    0        n/a n/a
78  repairs_3_0.rst     GDS, sign-off  +1.304 0.000 +0.091 0        0   768,526
79  repairs_3_0.rst     sign-off       n/a    n/a   n/a    n/a      n/a n/a
80  range_sign_3_0.rst  GDS            n/a    n/a   n/a    0        n/a n/a
81  range_sign_3_0.rst  GDS            n/a    n/a   n/a    0        n/a n/a
82  range_sign_3_0.rst  GDS, views     n/a    n/a   n/a    0        n/a n/a
83  range_sign_3_0.rst  GDS, sign-off  +0.915 0.000 +0.116 0        0   779,147
84  range_sign_3_0.rst  GDS, views     n/a    n/a   n/a    0        n/a n/a
85  range_sign_3_0.rst  GDS, sign-off  +0.890 0.000 +0.119 0        0   778,341
=== =================== ============== ====== ===== ====== ======== === ==========

Run 1 gives the synthesis estimate of slack. Its stitch step stopped because
the registers need 36 chains and the RTL has 32. Runs 2 and 3 went through
detailed placement and a global route estimate, with 40 chains in a build copy
of the package. Run 2 stitched the chains in strips across the macro row and
run 3 on each side of it, on the same placement. Run 4 timed one routed clock
trunk segment at 0.214 ns per mm against the budget of 0.30. Run 5 held the
constraints and the taps of run 3 to the locked limits, with a trial sign-off
configuration, and led to three fixes in the constraints.

From run 6 on, slack and hold are the worst over the three modes at ss and
ff with propagated clocks, on global-route estimates for run 7 and on
extracted wires for run 8, and DRC is the router's count. Run 6 compared three
trunk designs and the tree builder alone on the placement, and kept the trunk
of single clkinv_16 stages, whose skew meets 0.6 ns but whose insertion
misses 3.5 ns at ss. Run 7 reached global routing with the scan_clk repeaters
of the placement still in the scan trunk, and was stopped. Run 8 took the
layout to GDS and started the whole sign-off, with the global route still
overflowing along the SRAM pin faces.

Runs 9 to 11 are the three attempts on clock insertion in
``second_layout.rst``, with the electrical, hold and congestion fixes, and
run 12 is the last layout, on a new synthesis. Their slack and hold are
global-route estimates, with the maximum RC rules.

Run 13 routed a trunk of forks with eight taps, on the placement of run 12
built again on 4 threads, and its slack and hold are global-route estimates.
Run 14 is the fourth attempt on clock insertion, on a new synthesis with the
faster clock multiplexer. Its slack and hold come from extracted wires, and
its clock check fails only in shift mode at ss, in tx and rx.

Runs 15 to 17 start from a new synthesis of the current RTL and share one
placement, with slack and hold from extracted wires. Run 15 is the clock step
of run 14, whose global route overflowed one gcell and was routed on for the
comparison only. Run 16 has the new scan_clk runs with the trunk wires still
at double width on met3. Run 17 is the fifth attempt on clock insertion, with
the new runs and every trunk wire at single width on met3. Its clock check
fails only in shift mode at ss, in tx and rx, by 0.05 ns at most. The trunk
segment of run 4 was timed again under the core power grid, at 0.30 ns per mm
for the double-width wire and 0.25 ns per mm at single width.

Run 18 is the whole sign-off of the layout of run 17 (frozen_signoff.rst),
whose slack and hold are the sign-off's on extracted wires, with the DRC
count of KLayout's deck.
Run 19 is the whole sign-off, with --record, of the layout rebuilt with the
slew repair of the test inputs and the new crossing entry; it ended OPEN,
with the npc.2 error listed.

Runs 20 to 24 took the frozen design to its closure layout (closure.rst):
the outline as constants, designed pins, the npc padding of and2_0, clock
controllers at the centre of their gated registers and the strap-end feed
points of the ir check. Run 20 stopped in global routing on three gcell
edges over the adjusted capacity. Runs 21 to 23 compared tap splits and pin
maps by the clock check, and run 21 also by routed timing. Run 24 is the
closure layout, built and signed off from clean checkouts with --record,
first at adc0485 (drc failed on its stale npc.2 row) and then at 379d272
(SIGNOFF PASS from the command, with the clock check failing in shift mode).
Run 25 timed the SRAM ports of run 24 with the macros scaled by the kit's
corner ratios; no path failed.

Runs 26 to 30 took the same frozen design to release 1.1 (closure.rst,
sections 11 and 12). Run 26 held the SRAM port registers beside their pins
and overflowed in global routing in the channel east of the west column, and
run 27 routed clean with that channel at 70 um. Runs 28 tried clock
structures on the placement of run 24. Run 29 moved the clock controllers
beside the scan_clk pin, and run 30 added inv_16 trunk stages and met the
insertion limit in every mode. The SRAM margin was timed again on run 30, and
no path failed (sram_margin.rst). Slack and hold of runs 27, 29 and 30 are
the flow's routed timing on extracted wires, and DRC is the router's count.
Run 31 is the layout of run 30 rebuilt from a clean checkout of commit
4f97f50 and signed off with --record (SIGNOFF PASS, every own check passed);
its slack and hold are the sign-off's, its worst check the recovery of the
transmit reset, and its DRC count KLayout's. Run 32 is the release run of the
command on that layout (SIGNOFF PASS).

Runs 33 to 35 are release 1.2, the functional ECO on the database of run 31
(eco_release_1_2.rst). Run 33 is the first run of ``make eco`` as committed,
after trial runs of the script that the record describes; its slack and
hold are sign-off's on extracted wires (``--only timing``), its overflow
that of the incremental global route, and DRC the router's count. Run 34 is
one ``make signoff SIGNOFF_ARGS=--record`` of a clean checkout of commit
dce61ab, which rebuilt release 1.1, ran the ECO and signed off both
configurations (SIGNOFF PASS on each, every own check passed); the row gives
the ECO layout, whose release 1.1 base reproduced run 31 exactly. Run 35 is
the release run of the command on both layouts.

Runs 36 to 46 are release 2.0, a new layout from synthesis with the release
1.2 function, revision cells and spare cells (release_2_0.rst). Slack and
hold of runs 36 to 42 are the flow's routed timing on extracted wires (hold
at ff), and their overflow and DRC counts were kept only for run 42, whose
logs the later runs did not replace. Run 39 ran the sign-off command's
logic, timing and layout groups on the layout of run 38, which failed on an
unbuffered scan input. Runs 43 and 44 are clean-checkout runs of ``make
signoff SIGNOFF_ARGS=--record``; run 43 failed an own check (the two-state
bench read the revision cells as 0) and run 44 passed. Runs 45 and 46 are the
sign-off of the metal-only trial on the layout of run 44 (metal_trial.rst):
run 45 passed every check but record, because the trial configuration had
no row in runs/signoff.csv yet, and run 46 is the same run with --record.
Run 47 is the release run of the command on the 2.0 layout (SIGNOFF PASS).

Runs 48 and 49 are release 2.1, the metal-only cw change on the layout of
run 44 (release_2_1.rst). Their slack and hold are the command's
(``--only frozen,slack,electrical``); overflow and DRC are the metal-only
router's. Run 48, the first mapping, failed electrical on two nets over the
slew limit, and run 49, the mapping as committed, passed. Run 50 is one
clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of commit 17eab98,
which signed off release 2.0 and release 2.1 (SIGNOFF PASS on each); the row
gives the 2.1 layout. Its make exited 2 because the scan simulation of the
2.1 copy lacked its chain lists; it passed on the same build once the
recipe's fix was applied. Run 51 is the release run of the command on the
2.1 layout.

Runs 52 and 53 measured the 2.0 and 2.1 layouts without changing them: run
52 read the 2.0 layout back from its DEF as the metal-only ECO stores its
layout, and run 53 ran the clock check on wires extracted with the kit's cut
resistances (release_2_1.rst, section 5). Run 54 is one clean-checkout
``make signoff SIGNOFF_ARGS=--record`` of commit 70f7265, in which both
configurations gave SIGNOFF PASS and every own check passed on both
layouts; its make exited 0, and its layouts and figures equal run 50's. A
first start of it on commit d635dbb was ended by a full disk and is not
counted. Runs 55 and 56 are the release runs of the command on the 2.1 and
2.0 layouts of run 54.

Runs 57 to 69 are release 3.0, the register-bank clock gates
(release_3_0.rst). Runs 57 to 59, 63, 68 and 69 stopped at the clock tree,
whose estimates decided them. Run 60 was routed and its power measured by
the command (``--only power``, 65.10 mW of design power); its slack and hold
are the repair step's estimates, and its area the step's design area less
the macros. Run 61 stopped at global route with 36 overflows in one gcell,
and run 62 at the spare placement. Runs 64 and 65 were routed in the
development build, with the repair and global route steps' figures. Runs 66
and 67 are clean-checkout ``make signoff SIGNOFF_ARGS=--record`` runs, with
the command's figures: run 66 (commit 67f2435) failed clocks, electrical and
rebuilt, and run 67 (commit fb59c1a) failed the same three.

Runs 70 to 79 are the repairs of release 3.0 (repairs_3_0.rst). Runs 70 to
77 were built in development builds from synthesis to GDS, with the clock
check on the routed layout; run 70's slack, hold and area are the command's
(``--only`` on that build), and runs 74 and 76 stopped at global route.
Run 78 is one clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of
commit 78785e8, with the command's figures. Run 79 is ``signoff run --only
bench,coverage,mutants --record`` in the same checkout at a later commit
whose testbench catches more mutants; the layout is run 78's.

Runs 80 to 85 are the signed range repair (range_sign_3_0.rst). Runs 80 to
82 and 84 were built in development builds from synthesis to GDS and judged
by the clock check and the floorplan check on the routed layout. Runs 83
and 85 are clean-checkout ``make signoff SIGNOFF_ARGS=--record`` runs, with
the command's figures: run 83 of commit ef77df9 and run 85 of commit
aa3e856.
