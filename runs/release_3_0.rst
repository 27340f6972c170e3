.. ----------------------------------------------------------------------------
.. release_3_0.rst
.. Record of the release 3.0 layout and its power recovery
.. ----------------------------------------------------------------------------

==================================
Release 3.0 layout (runs 57 to 69)
==================================

1 The change
============

Release 3.0 is an all-layer revision with the release 2.1 function
(TX_CONTROL.cw in the main RTL, ID[7:0] = 0x30) whose job is to cut the
power that the design itself draws at the workload. Register banks that are
written far less often than every cycle take their clock through a gate of
their own in place of their hold multiplexers (specification, section 3.5):
a dump gate and a range gate for each receive channel's dump record, a phase
gate for each transmit channel's epoch reference and one for its frame
count, a read gate for each code memory port and for the command memory's
read port, and gates for the loop filter's operands and update words and for
the transmit write receiver's address and data. The 61 gates clock 3,743
registers. The layout is built again from synthesis on release 2.1's
outline, pin map, macro places, power grid and trunk structure; the ring
exit register now stands by the east pins.

The goal is the design's power at the workload (power_mw minus
macro_power_mw of the sign-off command) of at most 68.0 mW, 20% below
release 2.1's 85.1 mW, with every other target kept.

2 Power by part
===============

The table below holds the workload power of release 3.0 by part, summed
from the sign-off command's instance power table (power/instances.tsv) by
``make power-parts``, at the typical corner with the activity of the
testbench's workload on the final netlist. The release 2.0 column is the
breakdown that was recorded from release 2.0's layout for the plan of this
release, by a grouping that may differ from the script's, and was not
measured again here; the totals of both rows are the command's own figures.

======================================= ========= ============ ========
Part (release 3.0, run 67)              Registers Registers mW All mW
======================================= ========= ============ ========
receive channel ring (u_rx.u_ring)      5,679     15.23        15.23
transmit channel ring (u_tx.u_channel)  5,221     13.15        13.15
dump records (u_rx.u_store)             2,960     0.23         0.23
reference and range phases              512       0.94         0.94
SRAM read data registers                352       0.05         0.05
loop filter (u_rx.u_loop)               401       0.81         0.81
spare cells                             181       0.52         0.52
bank gates                                                     0.13
clock trunks, pads, leaves and bank                            21.13
leaves
everything else                         2,506     6.83         11.96
SRAM macros (Liberty)                                          24.12
total of the instance table             17,812    37.76        88.28
======================================= ========= ============ ========

The release 2.0 breakdown recorded for the plan is listed below.

======================================= ========= ========
Part (release 2.0)                      Registers Power mW
======================================= ========= ========
receive channel ring                    5,504     14.5
transmit channel ring                   5,184     13.1
dump records                            2,960     10.7
reference and range phases              512       1.9
other enable flip-flops                 about     about
                                        1,530     4.6
clock buffers and inverters                       14.5
SRAM macros (Liberty)                             24.1
======================================= ========= ========

The command adds the specification's 4 mW per macro, so power_mw is 116.28
mW and macro_power_mw 52.12 mW, and the design's own power is 64.16 mW,
against 85.1 mW in release 2.1 and the goal of 68.0 mW (a 24.6% cut). The
first gated layout (run 60, 58 gates, routed but not closed) gave 65.10 mW.

The registers of the dump records, which held their value through a
multiplexer at every rx_clk edge, now take an edge only in the cycle that
writes them, and their leaf trees stop with them. The channel rings, which
rotate every cycle, are the largest part left, with the clock trunks and
trees. The bank gates themselves take 0.13 mW.

3 Bank gates in the clock tree
==============================

The plan put each bank gate behind the third inversion of the ungated trunk,
in the place of the pads that an ungated tap carries, so that a bank path
had the stages and polarity of a path behind the datapath gate. The runs
below show why the layout departs from that place, and where the gates
stand now (specification, section 11). Placement figures are the clock
tree script's estimates at ss; routed figures are the clock check's on
extracted wires.

=== =============================================== ================== ==============================
Run Bank gate and leaves                            rx func insertion  What it decided
=== =============================================== ================== ==============================
57  on the branch net in place of the pads, output  3.698 ns, placed   the dump banks span 1.3 mm of
    inverter as tap, tree builder's leaves                             the receive band; their leaf
                                                                       trees took 0.73 ns
58  the same, the output inverter driving the bank  3.97 ns, placed    one inverter cannot drive
    alone                                                              152 registers over 1.3 mm
59  on the half inverter, beside the branch         3.77 ns, placed    a gate 770 um from its bank
    inverter                                                           got seven leaf levels
60  on the half inverter at the bank's centre       3.459 placed,      routed miss; the 36 gates
                                                    3.585 routed       slowed the half inverter
                                                                       from 0.39 to 0.56 ns
61  on a bank inverter of its own beside the half   global route       the receive write receiver's
    inverter (and more banks gated)                 overflow           bank overflowed one gcell
62  the same, without that bank, ring exit region   spare placement    a register left inside
                                                    stopped            u_code_ram1 by placement
63  placement legalized before the spares           ring exit at       the exit run inverted the
                                                    27.9 ns            clock an odd number of times
64  exit run from the ring's east branch            3.527 routed       the tree builder's five
                                                                       levels under the dump gates
65  a spine and one leaf inverter per 300 um        3.409 routed       insertion met; 30 to 40
                                                                       registers a leaf (slew)
66  the same, clean ``make signoff``                3.409 routed       clock slew 280 ps at tt,
                                                                       one scan_en net 1.08 ns
67  spine, clkinv_4 leaves of 10 in 150 um squares  3.499 routed       the spine's slew at ss
    (clean ``make signoff``)                                           1.17 ns, leaf slew at tt
                                                                       265 ps
68  two spines for banks wider than 400 um          3.89 ns, placed    the gate drives two spines
                                                                       650 um apart too slowly
69  a clkbuf_16 beside the gate feeding the two     3.43 ns, placed    no margin left for routing;
    spines                                                             not taken further
=== =============================================== ================== ==============================

A bank path now passes the feed inverter, the bank inverter, the gate, a
spine inverter and a leaf inverter, where another ungated path passes the
feed, half, branch and tap inverters and the tree builder's leaves. The
insertion budget's bank row (specification, section 11.1) gives the stages
of the latest bank sink of each domain and mode.

4 Sign-off
==========

Run 67 is one ``make signoff SIGNOFF_ARGS=--record`` of a clean checkout of
commit fb59c1a, with the locked files beside it. It built the layout from
synthesis to GDS and its views and ran the command and every own check. The
command's lines that did not pass are below.

::

    FAIL  rebuilt      0 of 4 items passed
    FAIL  electrical   25 of 28 items passed
      fail slew/func/ss_100C_1v60: 392 pins over; worst clock_bank_44_22_cell/A 1.17 ns (at most 1)
    FAIL  clocks       24 of 27 items passed
      fail slew/func/tt_025C_1v80: 265.15 ps (at most 150),
        u_rx.u_store.gen_channel[12].sums_q[43]$_DFF_PN0_/CLK; 2310 of 17812 pins over
    SIGNOFF FAIL prut_rcg (not signed off): 28 passed; failed: clocks, electrical, rebuilt

The rebuilt item failed because the checkout's committed views were those of
the rehearsal layout (run 66). The views that run 67 built were committed
(9d03257); they equal, byte for byte, those built from the development
build of the same commit, whose DEFs equal run 67's at every stage. The
clocks and electrical items stand in signoff/pending. The figures of run 67
are below.

=================================== ================= =================
Figure                              Release 3.0       Release 2.1
                                    (run 67)          (run 54)
=================================== ================= =================
setup slack, every mode, ss         +0.996 ns         +1.447 ns
hold slack, every mode              +0.097 ns         +0.121 ns
power_mw                            116.28 mW         137.25 mW
design power (power_mw less macros) 64.16 mW          85.1 mW
static IR drop                      1.30%             1.64%
cells from synthesis                30,775            35,792
standard cell area                  757,270 um2       789,191 um2
insertion, func (latest, rx)        3.499 ns          3.321 ns (tx)
insertion, shift (latest, rx)       3.452 ns          3.399 ns (tx)
skew (largest, rx)                  0.545 ns          0.485 ns (ring)
bank-gated sinks, latest, func rx   3.440 ns          none
=================================== ================= =================

Every own check of run 67 passed: the clock check, both floorplan checks
(starting utilization 44.39%, 40 chains, longest 467), the clock-controller
and pin-level clock simulations, the latency check (9 cycles, spread 0, with
invert and cw), the views check, the SRAM margin (0 of 636 scaled checks
negative), the scan shift simulation through all 40 chains with the bank
gates opened by test_mode, and the four-state simulations of the RTL, the
synthesized netlist and the routed netlist, with every clock gate's enable
known after reset. The make exited 2 on the command's verdict alone.

5 Checks seen to fail
=====================

The checks that this release adds were each seen to fail once on a bad
input. The clock gate enable check (``make xcheck-gate-fault``) reports the
loop filter's operand gate unknown when the busy register has lost its
reset; before the SRAM read flags had a reset, it also found every read
gate's enable unknown at the first edge after the release. The power table
(``make power-parts-fault``) refuses a table without its header. The clock
tree script stops on a bank gate below a datapath gate, by construction,
and that case was not planted.

6 Not done
==========

* No clean ``make signoff`` passed: the bank leaves meet either the
  insertion limit or the clock-pin slew limit, not both (section 3). The
  next attempts are clustering each dump record's registers by placement
  regions, so that a bank is small enough for one leaf level, or a spine
  structure with a stronger first stage; both change the layout.
* The release run (``signoff run --release``) was not run, since the
  configuration has open items.
* The rx range unit's reference phases and the rx write receiver's words keep
  their multiplexers; the ring fields were not moved out of the rings.
* The metal-only trial was not run on the 3.0 layout.
* The release 2.0 power breakdown was not measured again with the script's
  grouping.
