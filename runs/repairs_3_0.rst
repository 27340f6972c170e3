.. ----------------------------------------------------------------------------
.. repairs_3_0.rst
.. Record of the release 3.0 repairs and their layout
.. ----------------------------------------------------------------------------

===================================
Release 3.0 repairs (runs 70 to 79)
===================================

1 The repairs
=============

Simulation and reading of the release 3.0 RTL after run 67 found faults of
the RTL against the specification, the interface description and the
requirements. Each was mended at its cause and wherever the same cause
occurred, and each has a case in the testbench that failed on the RTL of
commit 59759e0 and passes on the repaired RTL. The outcomes that changed are
stated in the specification, the interface description and the review
table (doc/design_review.rst, rows R2, S1, S2, S5 and E3).

=================================== ========================================== ====================
Fault                               Repair                                     Case (run)
=================================== ========================================== ====================
a ring reset while a posted write   the posted address and data, and the       ring reset 63 to 93
crosses performs TX_CONTROL = 0 or  status snapshot words, keep no reset; a    ns after a write's
RX_CONTROL = 0                      request taken before the flag performs     flit (ring_reset)
                                    the write that was posted
an epoch that meets a turning ring  a first epoch is taken while a rotation or epochs at W + 0 to
is dropped                          a re-enabled drain frame turns the ring,   W + 15 and in the
                                    and frame 0 starts on its grid             drain frame (epoch)
the range depends on the channel    the frame count is taken when the sample   R against the true
and the sample's wait for slot 0    is accepted, and R has a channel term      round trip (loop)
a code phase write leaves a stale   a channel off its reference line is        code phase writes
range reference                     marked stale until the next reference,     between epochs
                                    and its ranges are invalid until then      (loop)
a code load costs a running         a replica fetch takes code port 0 before   loads aimed at the
receive channel a slot              a load, which waits up to four cycles      fetch (fetch)
a code write just after a channel   the ring counts the enables that it has    code write 0 to 4
enable reaches the memory           posted until two snapshots show them       flits after the
                                                                               enable (errors)
RLOG_COUNT across an rx reset       the count passes three ring stages, one    reset spread over
returns a count never held          more than the flag, and reads 0 while the  a ring edge
                                    flag is set                                (rx_reset, probe)
a reset inside an SRAM write        write port registers carry no              port inputs change
window writes a mixed word          asynchronous reset and clear at clock      only at clock edges
                                    edges (code, dump, log and command ports)  (rx_reset, probe)
=================================== ========================================== ====================

The 256-word SRAM model now returns undefined data to a read that meets a
write of its word, as the interface description allows, and the dump_burst
run reads a record without pause while its channel dumps. The sign-off bench
sees the ports only, so the cases that look inside the design (the reset
tree's spread on the range-log count, the code port timing, the direct slot
check and the count of a ring turn's clock pulses) sit in probes
(tb/prut_rcg_probes.sv) that the project's own builds bind in, and ``make
bench-4state`` runs them in CI and in ``make signoff``.

The twelve runs of the four-state simulator were run with the testbench and
model of the repairs on the RTL of 59759e0. The new cases failed as below,
beside range-word misses that come from the changed formula.

::

    MISS tx write 2 of channel 13, ring reset 88 ns after its flit, 1450 ns low: tx_out_valid
         low for 111 cycles; tx must keep running through a ring reset (3.2)
    MISS epoch at W + 6 while a channel write turns the ring: epoch of edge 8994 dropped,
         no frame by edge 9070
    MISS range rule (R minus the true round trip within 26 tx cycles for every channel and
         start): from 0.8 (channel 1, start 1) to 42.3 (channel 12, start 0)
    MISS stale reference rule (range valid 1 only when R is the round trip): 16 of 16 dumps
         sent after the TX_CODE_PHASE writes carry a wrong valid range
    MISS running rx channel 12: its slot at rx edge 15463 holds a sample but is invalid
    MISS code write to word 30 of channel 0 accepted at ring edge 2312, 0 idle flits after
         the ring posted its enable
    MISS code macro 0: a port 0 input changed at 53066.600 ns, between clock edges

On the repaired RTL every run passes, and R minus the true round trip lies
from -18.1 to -2.3 tx cycles over the four starts of the loop run's range
scene (a window of 15.8 cycles against CHANNELS + 10 = 26).

2 Layout
========

The repaired RTL synthesizes to 31,973 cells with 18,042 registers (release
3.0 before the repairs: 30,775 and 17,631). Run 70 built it through GDS with
the flow of run 67 in the development build. The command's slack, crossings,
equivalence, routing and placement passed there (setup +1.443 ns, hold
+0.063 ns), but the clock check failed in the receive domain.

::

    func     ss      rx     rx_clk     10424      3.513   0.600 FAIL
    shift    ss      rx     scan_clk   10424      3.495   0.600 FAIL
      clock_rx_free_0wb_cell                         inv_16        1.8817    1253
      u_rx.u_store.gen_channel\[6\].u_dump_gate.u_bank_cell sdlclkp_4     2.5408      14
      clock_bank_30_spine_cell                       inv_16        2.9746    2677
      clock_bank_30_15_cell                          clkinv_4      3.5075     379

The latest receive sinks were again the far leaves of a dump bank. One bank
inverter per side drove all the bank gates of its side, through 1,253 um of
wire that reaches the receive range gates 900 um from the dump gates, and
that stage took 0.61 ns. The runs below changed the bank stage alone, from
the clock tree on, with the rest of the flow as in run 70. Figures are the
clock check's on the routed layout at ss.

=== =========================================== ============= ======= ==============================
Run Bank stage                                  rx insertion  rx skew What it decided
=== =========================================== ============= ======= ==============================
70  one inv_16 bank inverter a side             3.513         0.600   the dump banks are latest
71  the same, spine nets on the trunk's layers  3.514         0.605   the wider rule does not help;
    and rule                                                          ss leaf slew 1.105 ns
72  a second inv_16 for banks of over 100       3.443         0.605   the dump banks' near leaves
    registers (with run 71's spine rule)                              (2.84 ns) became the earliest
73  the same, without the spine rule            3.443         0.605   the rule is not kept
74  the second bank inverter an inv_8           global route  n/a     one track over in 2 gcells
                                                stopped               beside the dump gates
75  an inv_4                                    3.692         0.544   too slow
76  an inv_12                                   global route  n/a     one track over in 1 gcell
                                                stopped
77  a clkinv_8                                  3.466         0.580   taken; clock check passes
=== =========================================== ============= ======= ==============================

With the clkinv_8 the dump banks end at 3.273 ns and begin after the
earliest other receive sinks, and the latest receive sink is the range
unit's reference phases on their across tap (3.466 ns). Runs 74 and 76
stopped at global route, where the sixteen dump gates and their spines
stand together on the receive trunk at x = 1,840 um, the tightest area of
every run (107 to 111% of what detailed routing can fill). The views of
run 77 were committed before the sign-off run.

3 Sign-off
==========

Run 78 is one ``make signoff SIGNOFF_ARGS=--record`` of a clean checkout of
commit 78785e8, with the locked files beside it. It built the layout from
synthesis to GDS and its views and ran the command and every own check. The
command's lines that did not pass are below.

::

    FAIL  mutants      1 of 2 items passed
      fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 2 set aside)
    OPEN  electrical   25 of 28 items passed
      fail slew/func/ss_100C_1v60: 208 pins over; worst clock_bank_30_22_cell/A 1.109 ns (at most 1)
    OPEN  clocks       24 of 27 items passed
      fail slew/func/tt_025C_1v80: 267.75 ps (at most 150),
        u_rx.u_store.gen_channel[6].dll_shift_q[2]$_DFF_PN0_/CLK; 2217 of 18233 pins over
    SIGNOFF FAIL prut_rcg (not signed off): 28 passed; failed: mutants; open: clocks, electrical

The six survivors were a channel's record of the enables that the ring
posted (the case tried channel 0 alone), the epoch spacing count (no case
put an epoch on the grid less than 8 frames after a taken one), a pending
sample's valid flag without its reset, the receive write receiver taking a
request while the ring's flag is set, and two that only test_mode or scan
can show. The testbench now tries the code write after a posted enable on
every channel and puts an epoch 7 frames after a taken one, which the
model counts as misaligned, as the RTL does and the specification now
states. Run 79, ``signoff run --only bench,coverage,mutants --record`` of
commit 8cbd755 on run 78's figures, gave the lines below.

::

    PASS  mutants      2 of 2 items passed
      note: survivor 18 (all): rtl/prut_rx_sequencer.sv:156: u_rx.u_sequencer.pending_valid_q is never reset
      note: survivor 26 (all): rtl/prut_rx_write.sv:98: '!ring_hold' stuck at 1, in the logic of u_rx.u_write.new_request

The figures of run 78 are below, beside run 67's.

=================================== ================= =================
Figure                              Release 3.0       Release 3.0
                                    repaired (run 78) (run 67)
=================================== ================= =================
setup slack, every mode, ss         +1.304 ns         +0.996 ns
hold slack, every mode              +0.091 ns         +0.097 ns
power_mw                            117.23 mW         116.28 mW
design power (power_mw less macros) 65.10 mW          64.16 mW
static IR drop                      1.31%             1.30%
cells from synthesis                31,966            30,775
standard cell area                  768,526 um2       757,274 um2
insertion, func (latest, rx)        3.466 ns          3.499 ns
insertion, shift (latest, rx)       3.445 ns          3.452 ns
skew (largest, rx)                  0.580 ns          0.545 ns
bank-gated sinks, latest, func rx   3.273 ns          3.440 ns
clock-pin slew at tt (open)         268 ps            265 ps
slew at ss (open)                   1.109 ns          1.17 ns
=================================== ================= =================

Every own check of run 78 passed: the clock check, both floorplan checks
(starting utilization 44.65%, 40 chains, longest 473), the clock-controller
and pin-level clock simulations, the latency check (9 cycles, spread 0,
with invert and cw), the views check, the SRAM margin (0 of 636 scaled
checks negative), the testbench runs with their probes (twelve BENCH PASS),
the scan shift simulation through all 40 chains (18,213 flip-flops) and the
four-state simulations of the routed netlist. The make exited 2 on the
command's verdict alone.

4 Checks seen to fail
=====================

Each new case failed on the RTL of 59759e0 (section 1). The testbench
cases added for the mutants were seen to fail on a copy of the RTL with
the mutation made by hand: the code write after a posted enable was
accepted on channel 5 with that channel's record removed, and TX_STATUS
read 0102ffff against the model's 0103ffff with the spacing count starting
at 1. The probes (tb/prut_rcg_probes.sv) report a probe that was asked for
and saw nothing as a miss, and a build without them notes each check that
did not run.

5 Not done
==========

* The design is not signed off: the bank leaves' slew stays open
  (signoff/pending), and the release run was not made.
* Two mutants survive (section 3). A replay of the last posted write after
  a ring reset now carries that write's own address and data, so it shows
  only where the state has moved since the write, and no case puts such a
  write last before a ring reset. No case resets the receive side while a
  sample waits for its round.
* A TX_CONTROL write inside the ring reset window is not tested; channel
  writes are.
* The second bank inverter's cell was chosen among four tried (section 2);
  the inv_8 and inv_12 trials stopped at global route and were not taken
  further.
* The metal-only trial was not run on this layout.
