.. ----------------------------------------------------------------------------
.. frozen_signoff.rst
.. Whole sign-off of the frozen RTL's layout
.. ----------------------------------------------------------------------------

==========================================
Whole sign-off of the frozen RTL's layout
==========================================

1 Run
=====

``make signoff`` ran at commit d420714 on the layout of run 17
(``third_layout.rst``, section 8), built from the frozen RTL on 4 threads:
``signoff run signoff/prut_rcg.toml -j 8``, then the project's own checks.
The sign-off took 35 minutes, of which KLayout's DRC took 2,074 s. Its
verdict was SIGNOFF FAIL, with 26 checks passed and four failed, listed
below. Every mode was timed at ss, tt and ff on extracted wires.

=========== ======= ===============================================================
Check       Verdict Figure or cause
=========== ======= ===============================================================
crossings   fail    the reset pins also clear the stretch counters and the clock
                    controllers' registers, which the reset scheme does not accept
electrical  fail    170 pins over the 1 ns slew limit at ss, worst 3.701 ns on the
                    test_mode net at u_rx.u_datapath_gate
drc         fail    one npc.2 error at (2862.04, 123.56)
record      error   no runs/signoff.csv yet
slack       pass    setup +0.977 ns, hold +0.131 ns, removal +0.615 ns
ir          pass    0.068% on VPWR, 0.039% on VGND (estimates: SRAM power typical)
power       pass    134.8 mW on the workload run at tt (estimate)
lvs         pass    SRAMs as the kit's black boxes
gatesim     pass    every run on both netlists, three random starts and all ones
mutants     pass    27 of 30 and 20 of 20 caught
others      pass    lock, design, size, structure, equiv, grid, antenna, bench,
                    coverage, parasitics, corners, macros, placement, routing,
                    rtl, constrained, clocks, exceptions, sdc, goals
=========== ======= ===============================================================

Lines from the report::

   FAIL  crossings  fail reset/tx_rst_n: ring_rst_n to u_ring_reset.count_q[0]:
         stage 1 of 2 (u_ring_reset.count_q[0]) must feed one flip-flop of its
         own clock and nothing else
   FAIL  electrical fail slew/func/ss_100C_1v60: 170 pins over; worst
         u_rx.u_datapath_gate.u_cell/SCE 3.701 ns (at most 1)
   FAIL  drc        fail rule/npc.2: 1 of 'npc.2 : min. npc spacing' at
         (2862.04, 123.56) in prut_rcg
   PASS  slack      66 of 66 items passed

The own checks after it gave the results below.

====================== ======= ===============================================
Check                  Verdict Figure
====================== ======= ===============================================
clock-check            fail    shift at ss: tx 3.546 ns, rx 3.527 ns (limit 3.5)
check-floorplan        pass    starting utilization 0.4500, aspect 3.994
check-floorplan-final  pass    40 chains traced on the routed DEF
occ-sim                pass    2 pulses a trigger, shortest 6.510 ns (rx)
latency-check          pass    9 cycles, spread 0
scan-sim, routed       pass    40 chains, 17,607 flops, longest 463
xcheck                 pass    RTL, synthesized and routed netlists
====================== ======= ===============================================

2 Diagnosis and fixes
=====================

test_mode and scan_en are constants in every mode's constraints, so the
flow's slew repair passed their nets by, while sign-off judges their slew.
Repair now lifts the two constants while it runs (``flow/timing_repair.tcl``,
``flow/global_route.tcl``). On the layout built with that change (run 18, in
a separate build folder) ``signoff run --only electrical,crossings,slack``
passed 28 of 28, 16 of 16 and 66 of 66 items.

The reset pins clear the stretch counter, the release and in-reset registers
and the clock controllers' registers as well as the two synchronizer stages.
Each of these registers has its reset value as next state in the first cycle
after the release, so a release near a clock edge cannot change it. They now
stand in a crossing entry of scheme other with that reason, which the
command takes on the reason alone and prints as not verified.

The npc.2 error lies where detailed placement abuts an and2_0 and an
o21ai_0. The flow pads only conb_1 against this rule. It is listed in
signoff/pending and was not mended in this session.

3 Second run
============

The whole sign-off ran again, with ``--record``, on the layout rebuilt with
the slew repair and the new crossing entry (run 19, commit da2352f, in a
separate build folder). Its verdict was SIGNOFF OPEN: 27 checks passed, and
drc is open on the same npc.2 error, which signoff/pending lists. Setup slack
was +0.970 ns and hold slack +0.130 ns. The run wrote runs/signoff.csv, and
runs/layout.png is this layout. Lines from the report::

   PASS  electrical   28 of 28 items passed
   PASS  crossings    16 of 16 items passed
   OPEN  drc          3 of 4 items passed
   SIGNOFF OPEN prut_rcg (not signed off): 27 passed; open: drc

4 Not checked
=============

The project's own checks ran on the layout of run 18 only. The clock check
on the layout of run 19 gave shift mode 3.562 ns (tx) and 3.533 ns (rx) at
ss, func and capture 3.224 ns at most, and was not repeated in make signoff.
Shift-mode insertion stays open (``third_layout.rst``).
