.. ----------------------------------------------------------------------------
.. release_2_1.rst
.. Record of release 2.1, the metal-only TX_CONTROL.cw change
.. ----------------------------------------------------------------------------

=================================================
Release 2.1: TX_CONTROL.cw as a metal-only change
=================================================

1 The change
============

Release 2.1 adds TX_CONTROL.cw, a continuous-wave calibration tone. In
every slot of a ring pass whose setting is 1 the channel stores the +1
chip, so its history fills with zeros and each valid sample becomes the
shaped +1 chip rotated by the carrier (specification, section 15). The
RTL, model, testbench and document change is eco/release_2_1.patch, and
``make metal-release_2_1`` applies it to a copy of the checkout
(build/eco/release_2_1/src), synthesizes the copy, reconnects spare cells
of the routed release 2.0 database with eco/release_2_1.tcl, and proves the
result equal to the patched RTL. The RTL adds two registers and one gate
to the design:

======================== ================= ==========================================
Register or gate         Clock             Function
======================== ================= ==========================================
u_tx.u_write.cw_q        tx, ungated       TX_CONTROL bit 2, loaded by every TX_CONTROL
                                           write, cleared by tx reset
u_tx.u_channel           tx, gated         the pass setting, loaded from cw_q while
.cw_frame_q                                head is 0, so at edge S(f, 0) + 1
spread chip gate         -                 last_chip' = (code_bit ^ command_bit) &
                                           !cw_frame_q
======================== ================= ==========================================

The base is build/flow/11_final.def of the main build, the release 2.0
layout of the sign-off run 44 (byte for byte, as the build is repeatable).

2 Mapping
=========

The netlist has one reader of the spread chip: the xnor2_1 _35070_ drives
net _16830_, whose only load is the D pin of
u_tx.u_channel.last_chip_q[14]. The ECO script checks this before it
reconnects. The lookup index and the history shift read the chip from
later positions of the last_chip ring, so the gate in front of position 14
covers every reader.

The ECO script's metal-only mode gained three steps for this change: a
spare gate's output gets a new net (new_net), a spare input leaves the
group's tie for a functional net (connect_pin), and the mapping report
(take). The cells taken are listed below, from the script's report
build/eco/release_2_1/src/build/flow/reports/metal_mapping.tsv.

==================== ========== ========== ==============================================
Instance             Group      Cell       Implements
==================== ========== ========== ==============================================
spare_tx_24_flop     tx_24      sdfrtp_1   u_tx.u_write.cw_q (ungated clock)
spare_tx_24_nand2    tx_24      nand2_1    !(write strobe & cw_q)
spare_tx_24_o21ai    tx_24      o21ai_1    cw_q next state
spare_tx_24_buf4     tx_24      buf_4      cw_q, repeater
spare_tx_30_inv2a    tx_30      inv_2      !write_data_q[2]
spare_tx_21_nor2     tx_21      nor2_1     head[1:0] == 0
spare_tx_21_nand2    tx_21      nand2_1    head != 0, with the existing head[3:2] == 0
spare_tx_21_buf4     tx_21      buf_4      head != 0, repeater
spare_tx_30_buf4     tx_30      buf_4      head != 0, repeater
spare_tx_40_buf4     tx_40      buf_4      head != 0, repeater
spare_tx_30_buf2     tx_30      buf_2      cw_q, repeater
spare_tx_40_inv2a    tx_40      inv_2      !cw_q, repeater
spare_tx_49_flop     tx_49      sdfrtp_1   u_tx.u_channel.cw_frame_q (gated clock)
spare_tx_49_nand2    tx_49      nand2_1    !(head != 0 & cw_frame_q)
spare_tx_49_o21ai    tx_49      o21ai_1    cw_frame_q next state
spare_tx_49_inv2a    tx_49      inv_2      !(code_bit ^ command_bit)
spare_tx_49_nor2     tx_49      nor2_1     stored chip, chip & !cw_frame_q
==================== ========== ========== ==============================================

The cw register reads the write strobe as !(pending & write_control), as
the enable and invert registers do, so cw_q's next state is the same o21ai
and nand2 form that synthesis gave them. It takes net4235, the buffered
copy of the strobe (_11956_) that runs to the invert register. The
frame register's multiplexer takes head != 0 and !cw, which the repeaters
deliver, so the group beside the chip register needs no inverter of its
own for the multiplexer.

Groups were chosen by how many registers have no other complete group
within the 110 um reach. For each tx group, the count of registers that it
alone covers was taken from the release 2.0 layout:

======= =============== ============================= =============================
Group   Centre (um)     Registers covered by it alone Role
======= =============== ============================= =============================
tx_21   1541, 818       6                             head decode
tx_24   1811, 899       2                             cw register
tx_30   2141, 858       17                            repeaters, !write_data_q[2]
tx_40   2511, 818       68                            repeaters
tx_49   2902, 818       4                             frame register, chip gate
======= =============== ============================= =============================

The first mapping tried took groups 20, 22, 29, 44 and 50, the nearest to
each function, and cost 545 registers their full-mix coverage, worst at
230.7 um. The groups above cost the number given in section 5. The buf_2
of group 40 was the first choice for the second cw repeater, but the held
wires leave its output no access point (router message DRT-0073), so the
group's inverter repeats cw instead and hands the frame register !cw.

Connections longer than one buffer stage's reach go through repeaters.
By the table of ``make spare-reach``, a buf_4 between two wires of length L
on met3 and met2 adds 1.0 ns at L of about 320 um, so a buf_4 stage serves
about 640 um of wire within the 1.0 ns budget of the spare reach. The head
decode runs about 1,360 um east to the chip register and the cw register's
output about 1,100 um, so each takes repeaters in groups 30 and 40, about
600, 400 and 400 um apart.

The changed nets, counted from the mapping before the first whole sign-off
run, are 34, and signoff/prut_rcg_2_1.toml bounds nets_rerouted at 34. The
first mapping committed (33 nets) read the strobe at _11956_ itself and
drove the cw repeaters from the flop. A partial sign-off run of it
(``--only frozen,slack,electrical,goals``, section 4) found both nets over
the 1.0 ns slew limit at ss (1.18 and 1.28 ns), so the mapping took the
buffered strobe and the buf_4 of group 24, and the count was derived
again:

================================= ===== ===================================================
Nets                              Count Names
================================= ===== ===================================================
new nets of spare outputs         15    eco_cw_data_n, eco_cw_hold_n, eco_cw_next,
                                        eco_head_low_zero, eco_head_nonzero and _1 to _3,
                                        eco_cw_0, eco_cw_1, eco_cw_n, eco_cw_frame_hold_n,
                                        eco_cw_frame_next, eco_chip_n, eco_chip_stored
functional nets gaining a load    5     net4235 (2 loads), write_data_q[2], _05109_
                                        (head[1]), net8964 (head[0]), net4218
                                        (head[3:2] == 0)
spare flop outputs gaining loads  2     spare_tx_24_flop_scan, spare_tx_49_flop_scan
tx reset leaves gaining a load    2     net7598, net7557
chip net changing its load        1     _16830_
tie nets losing pins              7     LO of groups 21, 24, 30, 40, 49; HI of 24, 49
revision bit 0                    2     _01078_, _01079_
total                             34
================================= ===== ===================================================

3 Layout and changed paths
==========================

The script held every other net as fixed special wiring (49,048 nets,
1,102,419 shapes) and routed the 34 changed nets in 6 s with no violation
and no antenna violation. Every changed net lies on li1, met1 and met2, so
met3 and met4 keep release 2.0's drawing as well. The log lines were::

    Metal ECO: 49048 nets held as 1102419 special shapes, 34 nets to route, 0.396 s
    Metal ECO: route up to met2 leaves 0 violations and 0 antenna violations
    Metal ECO: routed in 6.308 s
    Metal ECO: 46 pins reconnected, 34 net entries replaced in build/eco/release_2_1/src/build/flow/11_final.def

The router routes a net from its pins as a whole, and a net whose wiring is
held as special wiring is left out of routing, so no added branch could be
routed onto a net's old wiring. Each net that gains a load is therefore
routed again as a whole, and every sink of every changed net is timed on
the 2.0 and the 2.1 layout (``make metal-release_2_1-paths``,
eco/metal_paths.tcl, extracted wires, one corner a session). The table
gives each net's routed length and the worst slack of the paths through its
sinks in the three modes, before and after, in ns. Tie nets and the
revision nets carry constants, so no timed path passes them.

============================= ======= ===== =============== =============== ===============
Net                           Length  Sinks Setup ss        Hold ss         Hold ff
                              um            2.0 / 2.1       2.0 / 2.1       2.0 / 2.1
============================= ======= ===== =============== =============== ===============
write_data_q[2]               255.5   7     2.038 / 1.887   0.831 / 1.000   0.204 / 0.262
eco_cw_data_n                 423.8   1     - / 9.030       - / 1.807       - / 0.518
net4235 (write strobe)        416.6   4     8.605 / 8.423   2.045 / 2.111   0.603 / 0.623
spare_tx_24_flop_scan (cw_q)  120.7   3     10.430 / 7.697  0.949 / 1.044   0.248 / 0.284
eco_cw_hold_n                 12.2    1     - / 8.629       - / 1.346       - / 0.363
eco_cw_next                   11.1    1     - / 8.629       - / 1.346       - / 0.363
net7598 (tx reset leaf)       335.7   12    3.813 / 3.700   5.917 / 5.952   2.053 / 2.066
_05109_ (head[1])             183.6   5     4.045 / 3.740   1.130 / 1.479   0.361 / 0.478
net8964 (head[0])             194.2   9     3.982 / 3.835   0.893 / 1.102   0.284 / 0.349
net4218 (head[3:2] == 0)      207.6   7     3.074 / 2.755   1.967 / 2.470   0.650 / 0.755
eco_head_low_zero             2.7     1     - / 6.512       - / 3.234       - / 1.018
eco_head_nonzero              9.8     1     - / 5.822       - / 3.234       - / 1.018
eco_head_nonzero_1            728.1   1     - / 5.822       - / 3.234       - / 1.018
eco_head_nonzero_2            437.3   1     - / 5.822       - / 3.234       - / 1.018
eco_head_nonzero_3            461.0   2     - / 5.822       - / 3.234       - / 1.018
eco_cw_0                      388.4   1     - / 7.697       - / 3.106       - / 0.892
eco_cw_1                      458.8   1     - / 7.697       - / 3.106       - / 0.892
eco_cw_n                      466.3   1     - / 7.697       - / 3.106       - / 0.892
spare_tx_49_flop_scan         33.6    3     9.955 / 9.849   0.912 / 1.027   0.249 / 0.281
(cw_frame_q)
eco_cw_frame_hold_n           13.7    1     - / 5.971       - / 1.230       - / 0.326
eco_cw_frame_next             14.6    1     - / 5.822       - / 1.230       - / 0.326
net7557 (tx reset leaf)       229.2   8     5.032 / 4.935   4.595 / 4.619   1.600 / 1.607
_16830_ (spread chip)         144.3   1     4.344 / 3.338   2.035 / 2.840   0.568 / 0.792
eco_chip_n                    14.5    1     - / 3.338       - / 2.840       - / 0.792
eco_chip_stored               109.4   1     - / 3.338       - / 1.268       - / 0.353
============================= ======= ===== =============== =============== ===============

The spread chip's path lost 1.0 ns (4.344 to 3.338 ns), the two spare gates
and about 250 um of wire, against the 1 ns that the spare reach allows. The
recovery checks of the two reset leaves lost 0.10 and 0.11 ns and keep
3.7 ns or more. The worst setup through a changed sink is 1.887 ns and the
worst hold 0.262 ns at ff, both on write_data_q[2], so the block's worst
paths, setup +1.448 ns on the transmit reset's recovery and hold +0.121 ns,
are not among the changed ones.

4 Proof and controls
====================

The equivalence checker proved the 2.1 netlist (the release 2.0 netlist with
the reconnections) equal to the patched RTL, with the spare flops as the two
new registers, which the proof pairs with cw_q and cw_frame_q by function::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace ...

Two control proofs against the same RTL must end NOT-EQUIVALENT at a
transmit output, with a suspect cell in the fan-in of last_chip_q[14]'s D
pin or that register itself among those that differ
(``make release-2-1-controls``, eco/control_points.py):

======================================= ================ ==================================================
Control netlist                         Verdict          Where
======================================= ================ ==================================================
trial (2.0 with the revision change     NOT-EQUIVALENT   tx_out_q[2] in frame 6290, suspect _35050_, an
alone)                                                   o21ai_0 in the fan-in of the spread chip
2.1 with last_chip_q[14]'s D back on    NOT-EQUIVALENT   tx_out_q[0] in frame 4906, next state of
the spread chip                                          last_chip_q[14] differs
======================================= ================ ==================================================

The second control had first been judged by a script that wanted a suspect
cell in every report, and failed although the proof was NOT-EQUIVALENT: its
report names the differing register instead. The script now takes either.
The script fails on the proof's own EQUIVALENT report and on a register
outside the cone.
