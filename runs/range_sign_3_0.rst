.. ----------------------------------------------------------------------------
.. range_sign_3_0.rst
.. Record of the signed range repair and its layout
.. ----------------------------------------------------------------------------

===============================================
Release 3.0 signed range repair (runs 80 to 83)
===============================================

1 The repair
============

A sample accepted in the frame before an aligned epoch frame takes
F_arr = F_ref - 1 at its acceptance, and a channel whose slot comes late
dumps it after that epoch's reference has reached the receive side. The
range unit formed F_arr - F_ref as an unsigned 24-bit difference, so such a
dump carried R = 2^28 - 16 - c - 5 (Phi_rx - Phi_tx(c)) with range valid 1.
Modulo the code period of 327,360 cycles, 2^28 is 256 cycles, so these
dumps lay about 240 cycles off the round trip, against the CHANNELS + 10
cycles of specification 7.2. The reference model computed the same
unsigned formula and accepted them.

The range unit now sign-extends the 24-bit difference into the product
(rtl/prut_rx_range.sv), and the model does the same. No other unit forms a
frame difference. Specification 7.2 states dF as a signed difference and
how a host reads a negative R in the dump word and in the range-log entry.
The range log keeps R[26:0], and 2^28 is 0 modulo 2^27, so a log entry read
as a signed 27-bit number was right before the repair too. Only dump word 6
showed the fault.

The loop run of the testbench has a sixth receive start. Channels 7 to 15
dump in three groups, each group on one sample that is placed 0 to 2 rx_clk
edges before the first tx_clk edge of an aligned epoch frame and four edges
after the start of a receive round, so that the late channels dump it after
the new reference has arrived. The run counts the dumps taken with
F_arr - F_ref = -1 and fails when there are none. On the RTL before the
repair (commit 02ce9b8's parent) the run failed with nine dumps of that
start, of which the first and the summary are below. Every other run passed
there.

::

    MISS 741329.100 ns: range start 5: dump 7 of channel 9 has range word 1000131a, which
         does not fit: valid 1, range 268440346; outcomes: reference 7 (R about 4888, channel
         valid 1) reference 8 (R about 4890, channel valid 1)
    MISS 742529.100 ns: range rule (R minus the true round trip within 26 tx cycles for every
         channel and start): from -18.1 (channel 6, start 4) to 241.6 (channel 12, start 5)

On the repaired RTL all twelve runs pass in both simulators, and the loop
run notes the lines below. The new start took 28 us of simulated time.

::

    NOTE range: R minus the true round trip from -20.0 to -2.3 tx cycles over starts 0 to 2,
         4 and 5
    NOTE range: R minus the true round trip from -20.0 to -14.4 tx cycles in start 5, 9 of 9
         dumps with F_arr - F_ref = -1

A setting of the sample's place in its round at which no late channel
dumps after the new reference (0, 14 or 15 edges after the round start)
was tried, and the run then failed on its own count of such dumps.

2 Layout
========

The repaired RTL was built from synthesis to GDS in a development build
with the flow of run 78 (run 80). The command was not run on runs 80 to 82;
each was judged by the clock check on the routed layout at ss.

::

    func     ss      rx     rx_clk     10426      3.609   0.553 FAIL
      clock_rx_free_0wb_cell                         inv_16        1.7536    1114
      clock_bank_41_pad10426                         clkbuf_4      2.2056       4
      clock_bank_41_pad10479                         clkbuf_4      2.4672      55
      clock_bank_41_pad10509                         clkbuf_4      2.7245      15
      u_rx.u_store.gen_channel\[15\].u_range_gate.u_bank_cell sdlclkp_4     3.1592      12
      clock_bank_41_spine_cell                       inv_16        3.3513     631
      clock_bank_41_0_cell                           clkinv_4      3.6034     247

The placement had put one register of the gated receive trunk
(u_rx.u_fetch.address_q[7]) beside the loop filter, 1.25 mm across the
macro row. It got an across tap of its own, and the tree builder gave that
single sink six inverter levels, 3.53 ns at placement. The padding then
brought every receive tap towards it, and the range gates, with three pads
each, ended at 3.609 ns.

Run 81 hangs a group of at most ten registers across the row, within one
150 um square, from an inverter and a clkinv_4 leaf beside it on the
across tap's wire, with no tree. The register's tap came to 2.66 ns at
placement, and the latest receive sink to 3.393 ns, routed, but the skew
failed. The earliest and latest sinks below come from a copy of the clock
check that printed them, run on that layout.

::

    func     ss      rx     rx_clk     10426      3.393   0.664 FAIL
    earliest u_rx.u_store.gen_channel\[1\].code_phase_q\[4\]$_DFF_PN0_/CLK    2.729
    latest   u_rx.u_write.address_q\[3\]$_DFFE_PP_/CLK                      3.393

The earliest sinks were the near leaves of the dump banks, whose means lay
0.29 to 0.36 ns before the latest tap at placement, inside the padding
band (a tap is padded when it is more than its last pad's step and 0.1 ns
early), while their spines spread them over about 0.4 ns. Run 82 also pads
a bank tap whose earliest sink lies more than 0.45 ns before the domain's
latest sink, as long as its latest sink stays within 0.1 ns of that sink.
The dump banks got one pad each and their earliest sinks moved to 2.92 to
3.02 ns at placement. The clock check passed in every mode.

=== ================================================ ============ ======= ========================
Run Change                                           rx insertion rx skew What it decided
=== ================================================ ============ ======= ========================
80  run 78's flow on the repaired RTL                3.609        0.553   one gated register
                                                                          across the row sets the
                                                                          padding target
81  explicit runs for few registers across the row   3.393        0.664   the dump banks' near
                                                                          leaves are too early
82  bank taps also padded by their earliest sink     3.400        0.550   taken; clock check
                                                                          passes
=== ================================================ ============ ======= ========================

The views of run 82 were committed before the sign-off run.

3 Sign-off
==========

Run 83 is one ``make signoff SIGNOFF_ARGS=--record`` of a clean checkout of
commit ef77df9, with the locked files beside it. It rebuilt the layout of
run 82 (the command's rebuilt check found the committed views equal). The
command gave the lines below.

::

    OPEN  electrical   25 of 28 items passed
      fail slew/func/ss_100C_1v60: 338 pins over; worst load_slew13349/A 1.234 ns (at most 1),
        u_code_ram1.rdata1_q[15]$_DFF_P_/SCE 1.234 ns (at most 1)
    OPEN  clocks       24 of 27 items passed
      fail slew/func/tt_025C_1v80: 266.59 ps (at most 150),
        u_rx.u_store.gen_channel[4].sums_q[74]$_DFF_PN0_/CLK; 2185 of 18243 pins over
    PASS  mutants      2 of 2 items passed
    SIGNOFF OPEN prut_rcg (not signed off): 29 passed; open: clocks, electrical

Of the 338 pins over the slew limit at ss, 321 are the dump banks' leaf
inputs (1.061 ns at most), the known cause of both open items. The other 17
lie on two branches of scan_en that cross the macro row to the port 1 read
registers of code macro 1 and of the command macro, where an inv_1 of the
repair's buffering drives about 490 um. The flow repairs the slew of these
nets at global route with 10% in hand, and the routed wires came out
longer. After run 83 the electrical row of signoff/pending named both
causes.

Mutants caught 27 of 30 (all) and 18 of 20 (control), and the testbench's
coverage was 99.5% of lines and 98.9% of branches. Of the own checks, the
clock check (rx 3.400 ns, skew 0.550 ns), the clock-controller and
pin-level clock simulations, the latency check, the views check, the SRAM
margin (0 of 636), the twelve four-state runs with probes, the scan shift
simulation (40 chains, 18,223 flip-flops, longest 473) and the four-state
checks passed. Both floorplan checks failed.

::

    FLOORPLAN CHECK FAIL: 2 faults in build/flow/6_detail.def
      register u_ring.flit_exit_q\[30\]$_DFF_PN0_ is 111.1 um from the nearest ring spare group, over 110
      register u_ring.flit_exit_q\[31\]$_DFF_PN0_ is 112.4 um from the nearest ring spare group, over 110

The spare groups are planned 10 um inside their 110 um reach, and the
legalization had moved the two exit registers, which stand in their own
region by the east pins, further than that from the plan. The same check
runs in CI on the placed layout. Run 84 plans the groups 15 um inside the
reach, in a development build from synthesis to GDS. It placed 219 groups
(201 in run 83), the largest register distance came to 98.7 um, both
floorplan checks passed, and the clock check passed with the figures below.
The views of run 84 were committed, and run 83's layout was not taken
further.

::

    func     ss      rx     rx_clk     10436      3.428   0.587 pass
    shift    ss      ring   scan_clk    1195      3.462   0.397 pass
    CLOCK CHECK PASS: build/flow_b/11_final.def

Run 85 is one ``make signoff SIGNOFF_ARGS=--record`` of a clean checkout
of commit aa3e856, which holds the spare margin and the views of run 84.
The command found the views equal, so the layout is run 84's, and gave
the lines below.

::

    OPEN  electrical   25 of 28 items passed
      fail slew/func/ss_100C_1v60: 297 pins over; worst clock_bank_48_24_cell/A 1.072 ns
        (at most 1), clock_bank_48_23_cell/A 1.071 ns (at most 1)
    OPEN  clocks       24 of 27 items passed
      fail slew/func/tt_025C_1v80: 267.67 ps (at most 150),
        u_rx.u_store.gen_channel[8].sums_q[102]$_DFF_PN0_/CLK; 2200 of 18261 pins over
    PASS  mutants      2 of 2 items passed
      all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 2 set aside)
      control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    SIGNOFF OPEN prut_rcg (not signed off): 29 passed; open: clocks, electrical

Every pin over the slew limit at ss is now a leaf input of a dump bank, and
no scan_en branch is over it. Every own check passed: the clock check
(the figures of run 84), both floorplan checks, the clock-controller and
pin-level clock simulations, the latency check (9 cycles, spread 0, with
invert and cw), the views check, the SRAM margin (0 of 636 scaled checks
negative), the twelve four-state runs with probes, the scan shift
simulation (40 chains, 18,241 flip-flops, longest 473) and the four-state
checks of the routed netlist. The make exited 0.

The figures of runs 83 and 85 are below, beside run 78's.

=================================== ============ ============ ============
Figure                              Run 85       Run 83       Run 78
=================================== ============ ============ ============
setup slack, every mode, ss         +0.890 ns    +0.915 ns    +1.304 ns
hold slack, every mode              +0.119 ns    +0.116 ns    +0.091 ns
power_mw                            117.91 mW    117.69 mW    117.23 mW
design power (power_mw less macros) 65.79 mW     65.56 mW     65.10 mW
static IR drop                      1.34%        1.33%        1.31%
cells from synthesis                32,100       32,100       31,966
standard cell area                  778,341 um2  779,147 um2  768,526 um2
spare groups                        219          201          191
insertion, func (latest, rx)        3.428 ns     3.400 ns     3.466 ns
insertion, shift (latest)           3.462 ns     3.377 ns     3.445 ns
                                    (ring)       (rx)         (rx)
skew (largest, rx)                  0.587 ns     0.550 ns     0.580 ns
clock-pin slew at tt (open)         268 ps       267 ps       268 ps
slew at ss (open)                   1.072 ns     1.234 ns     1.109 ns
=================================== ============ ============ ============

4 Checks seen to fail
=====================

The new loop start failed on the RTL before the repair, and its own count
of dumps with F_arr - F_ref = -1 failed when the sample was placed where
no late channel dumps after the new reference (section 1). The explicit
run across the row and the padding rule are parts of the layout flow, and
the clock check judged them on the routed layouts of runs 81 and 82.

5 Not done
==========

* The design is not signed off: the bank leaves' clock slew and the slew of
  the dump banks' leaf inputs stay open (signoff/pending).
* The scan_en nets get their slew repair at global route only, so a branch
  across the macro row can exceed the limit once routed, as in run 83. A
  repair on the routed database was not written.
* Five mutants survive: of the full set a pending sample's
  valid flag without its reset (18), the receive write receiver taking a
  request while the ring's flag is set (26) and a scan_out gate's select
  (29), and of the control set the fetch's want flag without its reset (99)
  and the transmit control's stop condition held at 0 (107).
* No run but the loop run reaches a dump with F_arr - F_ref = -1, and the
  range log cannot show the fault, because the faulty and the correct R
  agree in their low 27 bits.
* The metal-only trial was not run on this layout, and the release run was
  not made.
