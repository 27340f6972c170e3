.. ----------------------------------------------------------------------------
.. release_2_0.rst
.. Record of the release 2.0 layout against release 1.2
.. ----------------------------------------------------------------------------

==================================
Release 2.0 layout (runs 36 to 44)
==================================

1 The change
============

Release 2.0 is an all-layer revision. The main RTL took the release 1.2
function (TX_CONTROL.invert) and the revision cells (ID[7:0] = 0x20 from
eight tie cells), and the flow gained the spare groups
(specification, section 14). The layout was built again from synthesis on
the outline, pin map, macro places, power grid and clock structure of
release 1.2. Synthesis gives 35,792 cells (35,785 as sign-off counts them,
against 35,725 for release 1.2); the read multiplexer now has a gate input
for each revision bit instead of folded constants.

2 Runs
======

Every run below is the flow from synthesis or from placement to GDS, at 4
or 8 threads, with the flow's routed timing on extracted wires; the layout
does not depend on the thread count (the clean run's final DEF equals the
development build's byte for byte).

=== ============================================ =========== ================================
Run Layout                                       Worst setup What it decided
                                                 and hold
=== ============================================ =========== ================================
36  release 1.2 function and revision cells,     +0.884      the new RTL closes as 1.2 did;
    no spares                                    +0.116      the LEF keeps 1.2's pins
37  185 spare groups, gated spare flops in every +1.401      gated spares over the whole band
    second fast-domain group                     +0.127      stretched the gated trunks:
                                                             shift tx insertion 3.491 ns
38  gated spare flops only where a gated         +1.290      gated trunks back to their span,
    register lies within reach                   +0.102      3.383 ns at most
39  sign-off subset on run 38                    n/a         electrical failed: scan_in[14]
                                                             met its first flop unbuffered
40  a named buffer beside every scan input       +0.871      the pin-level bench, now fed
                                                 +0.126      from the layout, showed scan_en
                                                             at the rx select 14.65 ns late
41  the selects on their own net from the pin    +1.086      repair hung the selects back on
                                                 +0.125      the flop tree: 15.5 ns
42  the selects held (dont_touch) along the      +1.258      rx select 1.85 ns after the
    scan_clk runs                                +0.112      pin; every own check passes
=== ============================================ =========== ================================

Run 43 was the first ``make signoff SIGNOFF_ARGS=--record`` of a clean
checkout (commit 6a238c1, layout of run 42). The command ended SIGNOFF PASS,
but the project's own bench, which runs the RTL in Verilator for the latency
check, read ID as 0x5052_1000: the kit's tie cell model drives HI from a
pullup primitive, which the two-state simulator reads as 0. A tie cell model
for that simulator (tb/models/sky130_fd_sc_hd__conb_1.sv) fixed it, and the
four-state runs pass with it as well. Run 44 is the second clean run, at
commit 47fb351 (section 6).

3 Against release 1.2
=====================

The table below compares sign-off's figures of release 1.2 (run 34) and
release 2.0 (run 44). Slack is in ns.

============================== =============== ===============
Figure                         Release 1.2     Release 2.0
============================== =============== ===============
setup, func ss                 +0.538          +1.448
setup, func tt                 +4.335          +4.263
setup, func ff                 +4.732          +4.693
setup, shift ss                +9.311          +9.662
setup, shift tt                +10.647         +10.811
setup, shift ff                +11.138         +11.233
setup, capture ss              +0.976          +1.611
hold, func ss                  +0.521          +0.517
hold, func tt                  +0.227          +0.249
hold, func ff                  +0.119          +0.121
hold, shift ss                 +0.513          +0.517
hold, shift ff                 +0.120          +0.121
insertion at most, func        3.317 (rx)      3.318 (tx)
insertion at most, shift       3.291 (rx)      3.394 (tx)
skew at most                   0.530 (ring)    0.480 (ring)
starting utilization           45.0%           45.0%
cell area (um2)                777,230         789,191
spare cells                    none            2,220
spare area (um2)               none            16,436
power, workload, tt (mW)       135.04          136.86
wire length (um)               3,696,800       3,658,169
static drop, worst rail        1.61%           1.64%
DRC errors                     0               0
router violations              0               0
longest scan chain             463             467
============================== =============== ===============

Every cell moved, because the layout was built again; outline, pins, macros,
grid and clock structure stayed. The worst setup check is still the
recovery of the transmit reset (u_tx_reset.release_q to the fetch unit's
address registers), 0.9 ns better than in release 1.2; the cause was not
analysed further. Shift-mode insertion of the transmit domain rose by
0.1 ns, with the spare flops among the sinks. Power rose by 1.8 mW; the
spare cells' leakage and the new buffers are part of it, and the shares were
not separated.

4 Spare groups
==============

The picture below (runs/spare_layout.png, ``make spare-image``) marks each
of the 185 spare groups at its tie cell on the final layout: 66 in the
transmit band, 93 in the receive band and 26 along the ring logic. The
floorplan check on the final layout gave::

    Spares tx  :  66 complete groups,  792 cells,   5863.1 um2, flops 43 ungated, 23 gated
    Spares rx  :  93 complete groups, 1116 cells,   8261.7 um2, flops 62 ungated, 31 gated
    Spares ring:  26 complete groups,  312 cells,   2311.0 um2, flops 26 ungated, 0 gated
    Spares: 16435.8 um2, largest register distance 107.8 um, reach 110 um
    FLOORPLAN CHECK PASS: build/flow/11_final.def

.. image:: spare_layout.png
   :width: 900

Its failing case swaps the nand2_1 of group tx_0 for a nand2_2 and ends
with "spare group tx_0 lacks its nand2_1 spare_tx_0_nand2".

5 Clock-controller selects
==========================

Run 40 was the first in which the pin-level bench read its pin delays from
the layout (flow/clock_pin_delays.tcl). scan_en reached the rx clock
multiplexer's select 14.65 ns after the pin at ss, through about 26 repair
buffers of the scan_en tree, so the kept protocol (12 ns from scan_en to the
next scan_clk rise) cut the rx scan_clk high phase to 17.85 ns. The selects
and the controllers' scan_en synchronizers now hang on a net of their own,
with a buf_8 at the pin, one at each scan_clk run's corner and one beside
each multiplexer, all held through repair. The figures at ss, rise and fall,
were:

======================================== =============== ===============
Path                                     Run 40          Run 42
======================================== =============== ===============
scan_en to the tx multiplexer select     2.92 / 3.16     1.51 / 1.28
scan_en to the rx multiplexer select     14.65 / 14.41   1.85 / 1.50
======================================== =============== ===============

The bench then passes with every rule kept, and breaking rule 1 or rule 2
still cuts a pulse (ring 14.709 ns, rx 19.647 ns, against 19.9 ns).

6 Sign-off (run 44)
===========================

Run 44 is one ``make signoff SIGNOFF_ARGS=--record`` of a clean checkout of
commit 47fb351, in 48 minutes (12 sign-off threads, 4 layout threads). It
built the block from synthesis, the GDS and the views, whose final DEF
equals that of runs 42 and 43, ran the command and every own check, and
exited 0. The lines of the reports were::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 980 s
    PASS  drc          3 of 3 items passed, 1760 s
    SIGNOFF PASS prut_rcg: 31 passed; not applicable: frozen, levels, record
    CLOCK CHECK PASS: build/flow/11_final.def
    FLOORPLAN CHECK PASS: build/flow/11_final.def
    clock-pins-sim: keep passes
    LATENCY PASS: 9 cycles, spread 0; inverted 9 cycles, spread 0
    VIEWS CHECK PASS
    sram-margin: 0 of 636 scaled port checks negative, see build/flow/reports/sram_margin.tsv
    SCAN PASS 40 chains, 17794 flops, longest 467, 579 bits a chain in 1046 cycles
    prut_xcheck_tb on build/flow/11_final.v: pass

7 Release run (run 47)
======================

``signoff run signoff/prut_rcg.toml --release`` ran on the same layout,
rebuilt from a clean clone of commit 7a3270c (its final DEF equal to run
44's byte for byte, since the build repeats), with that commit's records.
It took 29 minutes and ended SIGNOFF PASS, record included::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 855 s
    PASS  lvs          11 of 11 items passed, 970 s
    PASS  drc          3 of 3 items passed, 1725 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 3 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS prut_rcg: 32 passed; not applicable: frozen, levels

Its figures equal run 44's: setup +1.448 ns, hold +0.121 ns, power
136.86 mW, 35,785 cells. The release run of release 2.1's sign-off, which
builds this layout again, is in runs/release_2_1.rst.

Run 56 repeated the release run in the checkout of run 54 (commit 70f7265,
runs/release_2_1.rst, section 6), whose 2.0 figures equal run 44's. It
took 30 minutes and ended the same way::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1809 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS prut_rcg: 32 passed; not applicable: frozen, levels
