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
The picture below is the 2.1 layout of run 50 with the 17 taken cells marked
in red, north of the macro row between x 1,500 and 2,900 um.

.. image:: release_2_1_taken.png
   :width: 900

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

5 Own checks on the 2.1 layout
==============================

``make metal-release_2_1-checks`` builds the copy's views and runs every own
check of the base in the copy, on the 2.1 layout and its routed netlist. The
lines of run 54 (section 6) were::

    CLOCK CHECK PASS: build/flow/11_final.def
    Spares after the ECO: 97 registers in all without a complete group within 110 um, worst distance 179.2 um
    FLOORPLAN CHECK PASS: build/flow/11_final.def
      spare input spare_tx_49_xnor2/A is off the tie of group tx_49, and the mapping does not take it
    clock-pins-sim: keep passes
    LATENCY PASS: 9 cycles, spread 0; inverted 9 cycles, spread 0; cw 9 cycles, spread 0
    VIEWS CHECK PASS
    sram-margin: 0 of 636 scaled port checks negative, see build/flow/reports/sram_margin.tsv
    SCAN PASS 40 chains, 17794 flops, longest 467, 579 bits a chain in 1046 cycles
    XCHECK PASS 2447 tx, 2296 rx and 598 ring cycles checked, 17 flits

In run 50 the scan shift simulation could not run, because the copy's flow
folder lacked the scan chain lists, which the metal-only layout step did not
copy from the base (the functional ECO writes its own). The recipe copies
them from commit 4adbc29 on, and in run 54 every own check passed within the
one make.

The clock check of the 2.1 layout gives 3.321 ns func and 3.399 ns shift
insertion (tx, ss) and 0.485 ns skew (ring), 3 to 9 ps over the 2.0 layout's
on an unchanged tree, and the Liberty views moved by up to 0.027 ns on ports
away from the change (integration notes, section 12). The DEFs of the two
layouts differ in the 34 changed nets alone, yet the extracted capacitance
of 1,917 other nets differs, and so does the resistance of unchanged clock
nets: clock_rx_free_0we1x, with the same wiring, extracts at 290.8 ohm in
2.0 and 410.3 ohm in 2.1. The 2.1 database is read from the patched DEF in
a session of its own (section 3), while 2.0's comes from the flow. Runs 52
and 53 ran on a build whose 2.0 and 2.1 DEFs equal run 54's byte for byte.
Run 52, ``make release-2-1-readback``, reads the 2.0 DEF back in the same
way with no change, extracts it and writes the ss Liberty view::

    func     ss      tx     tx_clk      6561      3.321   0.366 pass
    shift    ss      tx     scan_clk    6561      3.399   0.366 pass
    func     ss      ring   ring_clk     979      2.531   0.485 pass
    Liberty at ss, read back minus 2.0:
    rx_in_valid     rx_clk  hold_rising     +0.027
    rx_in_valid     rx_clk  setup_rising    -0.025
    Liberty at ss, 2.1 minus read back:
    ring_out_data   ring_clk        rising_edge     +0.008
    tx_clk  tx_clk  minimum_period  +0.001

The read-back alone gives every clock figure of 2.1 and, at ss, every
Liberty move but ring_out_data's 8 ps, whose worst path is the same to
0.3 ps on both. In rx_in_valid's hold check, the capture clock at
u_rx.u_sequencer.input_valid_q arrives 26 ps later on the read-back, most
of it in the wires of clock_rx_free_0w and clock_rx_free_0we1x.

The wiring of these nets is the same in both databases, and so are their
via masters. The difference is in the technology: each stage of the flow
applies the layout platform's estimate RC values, and the database keeps
their cut resistances (mcon 9.249, via 4.5, via2 3.369, via3 0.377 and via4
0.006 ohm), which extraction then uses. The read-back database holds no cut
resistance. Extracting clock_rx_free_0we1x from either database, in sessions
run by hand with the flow's ss rules, gives:

========================================== ==========
Cut resistances at extraction              Resistance
========================================== ==========
the flow's database as stored (platform)   290.8 ohm
the read-back database as stored (none)    410.3 ohm
either database with the platform's values 290.8 ohm
either database with the kit's values      436.6 ohm
========================================== ==========

The kit's nominal values (its Magic technology file: via2 and via3 3.41,
via4 0.38 ohm) are the ones that the sign-off command sets, and its own
extraction of this net gave 443.0 ohm on both layouts in run 54. The platform's via3
value is a ninth of the kit's. ``make clock-check-kit-cuts`` (run 53)
extracts the 2.0 layout with the kit's values and runs the clock check::

    Cut via3    0.3766 ohm in the database,   3.4100 ohm from the kit
    func     ss      tx     tx_clk      6561      3.328   0.366 pass
    shift    ss      tx     scan_clk    6561      3.407   0.366 pass
    func     ss      ring   ring_clk     979      2.536   0.486 pass

so the insertion and skew limits hold with the kit's cut resistances, with
93 ps to spare in shift mode. The same script and clock check, run by hand on the 2.1
layout, give the same figures, but for 1 ps less at ff (func, tx). Its failing case drops via3 from a copy of the
technology file, and the extraction stops and names the cuts it found. The
flow's own extraction, the own checks and the views of both releases still
use the database's values; they were not run again with the kit's.

The floorplan check reads the ECO's mapping (reports/metal_mapping.tsv) and
holds every unused spare cell to its group's mix less the cells taken. Its
failing case (tests/cases/check_floorplan_unmapped_spare_eco.sed) moves an
untaken input of group 49, spare_tx_49_xnor2/A, off the tie onto eco_chip_n,
and the check fails and names it. A first version of the case moved a pin
of group 22, which the committed mapping does not touch; there the sed found
no line to change in the base DEF's wrapped net entry, and the check passed,
so the case was moved to a group that the change rewrote. The check's
figure for the registers that lost full-mix coverage is below; on the 2.0
layout the 2.0 rule stands, and it passed there in the same run.

========= ======================= ========================= =====================
Domain    Spare cells left        Spare flops left          Registers without a
                                  (ungated, gated)          complete group in reach
========= ======================= ========================= =====================
tx        775 of 792              42, 22 of 43, 23          97, worst 179.2 um
rx        1,116 of 1,116          62, 31                    0
ring      312 of 312              26, 0                     0
========= ======================= ========================= =====================

The testbench of the copy (the model and its cw tests) passed every run in
both simulators, and the command's bench, coverage and mutant checks on the
copy passed (lines 99.6%, branches 99.0%, mutants 27 of 30 and 20 of 20).
No drawn mutant fell in the cw logic. Of six cw mutants made by hand in a
scratch copy, the tests caught the frame register loading one edge late,
loading in every cycle and storing 0 only in valid slots; the two without
the reset of cw_q or cw_frame_q survive, because every start writes
TX_CONTROL and a tx reset clears every channel, so no test at the pins can
show them. The outcome of the sixth was not recorded.

6 Sign-off
==========

Run 54 was one ``make signoff SIGNOFF_ARGS=--record`` of a clean checkout
of commit 70f7265, which built release 2.0 from synthesis, signed it off,
ran its own checks, made release 2.1, proved it with its two controls, timed
its changed paths, ran its own checks and signed it off. Every step passed,
and the make exited 0 after 93 minutes. The command's lines for release 2.1
were::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  frozen       6 of 6 items passed, 227 s
    PASS  slack        66 of 66 items passed, 285 s
    PASS  lvs          11 of 11 items passed, 884 s
    PASS  drc          3 of 3 items passed, 1534 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       1 of 1 items passed, 4 s
    SIGNOFF PASS prut_rcg_2_1: 32 passed; not applicable: levels, record

and for release 2.0 ``SIGNOFF PASS prut_rcg: 31 passed; not applicable:
frozen, levels, record``. Every figure that the command wrote to
runs/signoff.csv equals run 50's, which came from commit 17eab98 and made the
same layouts, but whose make exited 2 on the scan simulation of section 5.
A first start of run 54, on commit d635dbb, was ended after release 2.0's
sign-off when a scratch script filled the disk, and is not counted. The frozen check found no change to base_layers,
ports, pins, pin order, outline or clock tree, and the goals gave 0 cells
added, removed, moved and resized, and 33 nets rerouted against the bound
of 34. The net not counted is likely _01078_, a one-pin net without wiring
before and after, which the trial's count also left out. The release 2.1
figures against release 2.0's are:

========================= =========== ===========
Figure                    2.0         2.1
========================= =========== ===========
setup slack, ns           +1.448      +1.447
hold slack, ns            +0.121      +0.121
power, mW                 136.86      137.25
wire length, um           3,658,170   3,662,720
timed endpoints           159,408     159,420
cells of the synthesis    35,785      35,705
========================= =========== ===========

The power figure comes from the copy's workload run, whose stimulus the cw
tests changed. The synthesis figure is that of the patched copy, which the
command compares with the layout's netlist; the layout keeps release 2.0's
cells.

Run 55 was ``signoff run signoff/prut_rcg_2_1.toml --release`` in the
checkout of run 54, after it, with the records that run 54 wrote. It took 32
minutes and ended SIGNOFF PASS::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 325 s
    PASS  mutants      2 of 2 items passed, 836 s
    PASS  lvs          11 of 11 items passed, 1106 s
    PASS  drc          3 of 3 items passed, 1914 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       1 of 1 items passed, 4 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS prut_rcg_2_1: 33 passed; not applicable: levels

Run 51, the same release run in run 50's checkout, had ended the same way.
The release runs of release 2.0 are run 47 and run 56 (runs/release_2_0.rst,
section 7).

7 Left from release 2.0
=======================

The release run of the command on the 2.0 layout passed (runs 47 and 56,
runs/release_2_0.rst, section 7).

The low phase at the registers was measured on the 2.0 trees, which 2.1
keeps, with ``make low-phase`` (scripts/low_phase.tcl, one corner a session,
late arrivals with the 5% derate). It is shorter than half a period by up
to 0.87 ns at ss (func, ungated rx tree, 0.28 ns of it from the OCC
multiplexer), 0.73 ns in shift mode and 0.29 ns at ff; the shortest low
phase is 5.42 ns. The specification (section 3.3) now gives these figures in
place of release 1.1's 0.46 ns. The script fails on a missing SPEF and on a
SPEF whose nets do not match the layout (``make low-phase-fault``).

ring_out_data's clock-to-output grew by 1.975 ns at ss from release 1.2 to
2.0, in bit 12. Its register u_ring.flit_exit_q[14] sits 3,516 um from the
east pin, 78 um nearer than in release 1.2 (rebuilt from its commit for the
comparison), and the repair inverters account for 2.14 ns of the change:
twelve inv_2 and inv_4 about 300 um apart in 2.0 against four inv_8 and
inv_6 about 900 um apart before. Bypassing one inverter pair by metal would
save an estimated 0.28 ns within the slew limit, and more needs new or
larger cells, so the ECO leaves the path, which has 21.3 ns of slack
(integration notes, section 12).

8 Not done
==========

* The router could not route a branch onto a net's held wiring, so every
  net that gained a load was routed as a whole (section 3).
* The resets of cw_q and cw_frame_q cannot be seen at the pins, and no test
  covers them (section 5).
* The flow's extraction, own checks and views use the cut resistances
  that the database holds (the platform's estimates, or none after the
  ECO's read-back), not the kit's; only the clock check was run with the
  kit's values (section 5).
* The layout picture of the taken cells is runs/release_2_1_taken.png, made
  by ``make release-2-1-image`` steps on run 50's layout; run 54 gave the
  same figures, and its DEFs equal those of the build that runs 52 and 53
  used, but the picture was not drawn again from run 54.
