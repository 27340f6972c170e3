.. ----------------------------------------------------------------------------
.. closure.rst
.. Closure of the frozen design: outline, pins, feeds, npc and clocks
.. ----------------------------------------------------------------------------

=====================================
Closure of the frozen design
=====================================

1 Runs
======

These runs took the frozen RTL (5d1fc6d) from the layout of run 19 to the
closure layout. Each layout was built with ``make THREADS=4 gds clock-check``
(routed timing with ``make routed-timing``), and the closure layout again from
a clean checkout of commit adc0485 with ``make signoff SIGNOFF_ARGS=--record``,
which runs the whole sign-off and every own check on that one layout. The
changes and the runs are listed below.

=== ====================================================== ==================================================
Run Change                                                 Result
=== ====================================================== ==================================================
20  outline as constants, pin map with the ring pins at     global route stopped on 3 gcell edges over the
    the ring logic and scan_clk at y 190 um, controllers    adjusted capacity (2 at the north mouth of the
    at the centre of the gated span, taps cut at 600 sinks  code_ram0/code_ram1 channel, 1 at the column gap)
21  run 20 and the npc padding of and2_0 (the floorplan     routed, no overflow, no router violation; shift
    was not rebuilt, so the pin map is that of run 20)      insertion 3.578 ns (tx), 3.581 ns (rx)
22  run 21 with taps cut at 800 sinks, on its placement     shift 3.527 ns (tx), 3.525 ns (rx)
23  run 22 with the ring pins above the west column and     shift 3.511 ns (tx), 3.726 ns (rx): kept out
    the scan pins below it
24  run 22 rebuilt from the floorplan with the pin map of   equal to run 22 in every clock figure; the
    run 20 in the stage's inputs (closure layout)           closure layout, signed off in section 9
=== ====================================================== ==================================================

Run 20 is the only one whose global route overflowed. Run 21 differs from it
only in the padding of and2_0, which moved cells by a site here and there, and
routed with no overflow. The overflow was therefore taken as a property of
that placement, not of the pin map. Runs 22 and 24 are equal in every figure
of the clock check, which shows that the flow repeats exactly from the
floorplan.

2 Outline
=========

``flow/floorplan.tcl`` derived the die from the cell area of each synthesis,
so the outline moved whenever the netlist did. It now sets the frozen
outline as constants (core 4,727.42 by 1,166.88 um, die 4,747.66 by
1,188.64 um) and reports the utilization on it. The derivation stays in the
specification (section 10). The floorplan check of the closure layout reads::

   Starting utilization 0.4500, die aspect 3.994, 40 chains
   FLOORPLAN CHECK PASS: build/flow/6_detail.def

3 Pins
======

Every pin but the clocks was placed by the pin placer from the netlist's
pull, so pins moved between syntheses (scan_clk from y 935 um to y 548 um).
Every pin is now placed from ``flow/pin_map.tcl`` at a designed position
(integration notes, section 2), and the floorplan check holds each pin to it
within 0.01 um::

   Pins: 240 ports checked against the pin map, tolerance 0.01 um

The check was run on a placed DEF with scan_clk moved 100 um north
(``tests/cases/check_floorplan_moved_pin.sed``, ``make
check-floorplan-fault``) and failed as it should::

   port scan_clk is at 290.060 um on the west edge, not at 190.06 um

The clock pins stand at the clock controllers (section 6). The transmit
outputs, placed by the pin placer at x 1,831 to 1,929 um (tag and valid) and
3,063 to 3,148 um (I and Q), are now one bus from x 3,000 um, over the I and
Q output registers. Run 23 moved the ring pins above the west column and the
scan pins below it, to keep the scan wires out of the column gap. The rx
trunk's latest tap then came 0.2 ns later (3.726 ns in shift mode), because
the receive logic that the across tap of the free trunk serves moved
further from it, so that map was not kept.

4 Static drop at the designed feeds
====================================

The met5 straps are the block's supply pins along their whole length, so the
ir check fed every strap at every point and read 0.068%. The chip feeds them
at their west and east ends only. The sign-off configuration now names those
86 points as the supply sources (``[power] sources``). The expected drop is
derived in the specification (section 10.2): 2.1% for met5 alone and 1.2% with
the met1 rails in parallel. The ir check, before and after, is listed below.

=================== =================== ============ ============
Layout              Feed points         VPWR         VGND
=================== =================== ============ ============
run 19              every strap point   0.068%       n/a
run 19              strap ends (86)     1.61%        1.60%
closure layout      strap ends (86)     1.60%        1.59%
=================== =================== ============ ============

Both results lie between the two bounds, under the specification's 3% per
rail, so the grid was not sized again.

5 npc.2
=======

``scripts/npc_neighbours.py`` reads the npc shapes (95/20) of every kit cell
from the kit's layout and finds each pair of masters that breaks npc.2
(0.27 um) when one abuts the other, in N and FS rows and with either cell
mirrored, since the flow's placer mirrors cells. It found 312 ordered pairs.
In none of them are two shapes too close: in each the two shapes merge
across the shared edge and leave a notch narrower than 0.27 um (0.160 um for
and2_0, 0.255 um for conb_1), which the deck's spacing rule also measures.
Every pair has and2_0 or conb_1 on one side::

   NPC: 312 ordered pairs abutted, 0 one site apart
   NPC: and2_0/o21ai_0: FN/FN FN/N S/FS S/S
   NPC: set_placement_padding -masters {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__conb_1} -left 1 -right 1

The flow padded conb_1 only. Every legalization now pads both masters by
one site on each side, and ``make npc-neighbours`` checks that each script
carries the line. The error of run 19 was an and2_0 (S) beside an o21ai_0
(FS) at x 2,862.12 um. The padding costs about 606 um2 on this netlist. The
script fails on a layout file without cells
(``tests/cases/npc_neighbours_no_cells.gds``, ``make npc-neighbours-fault``).

6 Shift-mode insertion
======================

Five attempts had left shift mode at ss at 3.546 ns (tx) and 3.527 ns (rx).
The sixth attempt changed the structure below the multiplexer. Each clock
controller stood at the centre of all its domain's sinks, while its gated
trunk, which is the later one by the gate's delay, spans a different range.
The transmit controller stood 406 um east and the receive controller 551 um
west of their gated spans' centres, so one half of each gated trunk carried
twice the wire of the other and held the domain's latest taps. The
controllers now stand at the centres of the gated spans, and the tx_clk and
rx_clk pins above and below them. Taps over the split limit are cut into as
many parts as needed, and scan_clk stands at y 190 um, where the two runs
come out about equal. The clock check of each layout at ss is listed below,
insertion in ns with the skew in brackets.

============ ============== ============== ============== ============== ==============
Mode, domain Run 19         Run 21 (600)   Run 22 (800)   Run 23         Run 24
============ ============== ============== ============== ============== ==============
func tx      3.041 (0.37)   3.055 (0.44)   3.007 (0.40)   2.983 (0.40)   3.007 (0.40)
func rx      3.214 (0.38)   3.114 (0.36)   3.068 (0.38)   3.271 (0.45)   3.068 (0.38)
func ring    2.467 (0.24)   2.279 (0.37)   2.260 (0.34)   2.381 (0.33)   2.260 (0.34)
shift tx     3.546 (0.37)   3.578 (0.44)   3.527 (0.40)   3.511 (0.40)   3.527 (0.40)
shift rx     3.527 (0.38)   3.581 (0.36)   3.525 (0.38)   3.726 (0.45)   3.525 (0.38)
shift ring   2.651 (0.24)   2.706 (0.37)   2.697 (0.34)   2.750 (0.33)   2.697 (0.34)
============ ============== ============== ============== ============== ==============

The centred controllers took 0.15 ns off func rx and made the gated trunks'
halves equal, but the latest taps moved to other branches. A split limit of
600 gave each branch inverter up to six taps to drive (0.54 ns for the stage
that drove the west taps of the receive free trunk), and made shift mode
0.05 ns later than a limit of 800. The latest shift paths of the closure
layout read as follows (stage, cell, output arrival in ns, wire driven in um).

.. code-block:: text

   shift tx, scan_clk to u_tx.u_pipeline.u_multiplier_in_phase.scaled_q[3]/CLK
     clock_scan_tx_cell                             clkinv_16     1.2240      26
     u_tx_occ.u_clock_mux.u_cell                    mux2_8        1.5812      38
     u_tx.u_datapath_gate.u_cell                    sdlclkp_4     1.9914       9
     clock_tx_gated_0_cell                          clkinv_8      2.1934      20
     clock_tx_gated_0e_cell                         clkinv_16     2.4239     668
     clock_tx_gated_0ee_cell                        clkinv_16     2.7593     598
     clock_tx_gated_0ee0s1_cell                     clkinv_16     3.1244     522
     clkbuf_1_6__f_clock_tx_gated_0ee0s1            inv_12        3.3398     127
     clkbuf_leaf_20_clock_tx_gated_0ee0s1           clkinv_16     3.5201     257
   shift rx, scan_clk to u_rx.u_loop.queue_q[59]/CLK
     clock_scan_rx_cell                             clkinv_16     1.1612      22
     u_rx_occ.u_clock_mux.u_cell                    mux2_8        1.5210      47
     clock_rx_free_0_cell                           clkinv_8      1.7165      11
     clock_rx_free_0w_cell                          clkinv_16     2.0201    1543
     clock_rx_free_0we_cell                         clkinv_16     2.5359     790
     clock_rx_free_0we1x_cell                       clkinv_16     2.9043    1144
     clkbuf_0_clock_rx_free_0we1x                   inv_16        3.1154     363
     clkbuf_1_1_0_clock_rx_free_0we1x               inv_4         3.2835       4
     clkbuf_3_5__f_clock_rx_free_0we1x              inv_6         3.4065      33
     clkbuf_leaf_8_clock_rx_free_0we1x              clkinv_16     3.5226     185

Each path spends about 1.2 ns reaching its multiplexer from the pin and
0.36 ns in the multiplexer. Below it, the transmit path spends 0.41 ns in the
datapath gate, 1.1 ns in four trunk stages and 0.4 ns in the leaf tree. The
receive path is on the free trunk, whose across tap drives 1.1 mm over the
macro row, and spends 1.4 ns in four trunk stages and 0.6 ns in a leaf tree
of four levels. The sixth attempt missed by
0.027 ns at most. The item stays in signoff/pending with these figures.
What limits it is the scan_clk run of 2.5 to 3.1 mm from the west pin to each
controller, together with the gate and four trunk stages below it. Cloning
the datapath gate at the taps, so that the trunk above it runs ungated and one
trunk serves both halves, was not tried.

7 Crossing entry of scheme other
================================

The func-mode crossing entry of scheme other (stretch counters, release and
in-reset registers, the clock controllers' registers) rests on the claim
that each register keeps its reset value at the first edge after its pin is
released. The sign-off command prints the entry as not verified. A bound
checker of the testbench (``tb/prut_reset_release_check.sv``) now checks
those 15 registers at the first two edges after every release, in every run
of ``make bench`` and ``make bench-4state``: 30 checks in a run with the
power-on releases only, and up to 66 in tx_reset. All twelve runs pass in both
simulators. With the stretch counter counting from the first edge
(``tests/cases/reset_release_early.patch``), every run fails::

   MISS 477.503 ns: reset release: prut_rcg_tb.dut.u_tx_reset.count_q is 01 after clock edge 1 of the release, not its reset value 00
   RESET RELEASE: 66 checks on 15 registers, 12 failed

The sign-off configuration plants this fault (``[[fault]]``, command
``make bench-4state-tx_reset``). The sign-off bench sees the ports only, so the
checker is not part of the bench that the command runs, and the command still
prints the entry as not verified.

8 SRAM margin
=============

The SRAM paths were timed once with the macros' arcs scaled by the kit's
corner ratios (``runs/sram_margin.rst``). No macro path fails, and the
figures are estimates.

9 Sign-off of the closure layout
================================

A clean checkout of commit adc0485 ran ``make signoff SIGNOFF_ARGS=--record``
(44 minutes on 8 threads for the command and 4 for the flow): synthesis, the
flow to GDS, the views, the whole sign-off and every own check on that one
layout. The command passed every check but drc, which had no error left and
failed only on its stale pending row::

   FAIL  drc          3 of 4 items passed, 1808 s
           fail pending/rule/npc.2: nothing fails under the pending row prut_rcg:drc:rule/npc.2: remove the row
   SIGNOFF FAIL prut_rcg (not signed off): 29 passed; failed: drc; not applicable: lock, frozen, levels, record

The row was taken off (commit ac347d8), and the same target ran again on a
clean checkout of commit 379d272 (42 minutes). The layout came out equal, the
recorded figures did not change, and the command ended::

   PASS  drc          3 of 3 items passed, 1793 s
   SIGNOFF PASS prut_rcg: 30 passed; not applicable: lock, frozen, levels, record

The target still exits with an error, because the project's clock check
fails. The own checks of both runs gave the results below.

=========================== ====================================================== =======
Check                       Result                                                 Verdict
=========================== ====================================================== =======
clock-check                 shift at ss 3.527 ns (tx), 3.525 ns (rx); all else met FAIL
check-floorplan             utilization 0.4500, aspect 3.994, 240 pins on the map  pass
check-floorplan-final       the same on the final layout                           pass
occ-sim                     two pulses per trigger, shortest 6.109 ns              pass
latency-check               9 cycles, spread 0                                     pass
views-check                 pins, 623 arcs a corner, clock latencies               pass
scan-sim (routed netlist)   40 chains, 17,607 flip-flops, longest 463              pass
xcheck (RTL, synthesis,     no unknown control output after reset                  pass
routed netlist)
=========================== ====================================================== =======

The worst routed paths of each mode and corner, from the sign-off's slack
check on extracted wires, are listed below (slack in ns). Capture mode gives
the same paths as func mode.

======= ====== ====== ============================================== ============================================
Mode    Corner Slack  Start                                          End
======= ====== ====== ============================================== ============================================
func    ss     +0.875 u_tx.u_pipeline.u_multiplier_quadrature        u_tx.u_pipeline.u_multiplier_quadrature
                      .upper_q[2]                                    .scaled_q[12]
func    tt     +3.972 u_code_ram0.u_macro/dout1[23]                  u_code_ram0.rdata1_q[23]
func    ff     +4.521 u_code_ram0.u_macro/dout1[23]                  u_code_ram0.rdata1_q[23]
shift   ss     +5.705 u_rx_occ.u_occ_trigger_sync.stage2_q           u_rx_occ.occ_count_q[1]
shift   ff     +10.39 u_rx_occ.u_occ_trigger_sync.stage2_q           u_rx_occ.occ_count_q[1]
======= ====== ====== ============================================== ============================================

The worst hold paths are listed the same way.

======= ====== ====== ============================================== ============================================
Mode    Corner Slack  Start                                          End
======= ====== ====== ============================================== ============================================
func    ss     +0.592 u_rx.u_range.log_addr_q[6]                     u_rlog_ram.u_macro/addr0[6]
func    tt     +0.268 u_rx.u_ring.ring_q[5014]                       u_rx.u_ring.ring_q[5358]
func    ff     +0.143 u_rx.u_sequencer.input_i_q[6]                  u_rx.u_ring.ring_q[3535] (scan input)
shift   ss     +0.592 u_rx.u_range.log_addr_q[6]                     u_rlog_ram.u_macro/addr0[6]
shift   ff     +0.130 u_tx.u_reference.phase_q[64]                   u_rx.u_range.phase_q[64]
======= ====== ====== ============================================== ============================================

The worst setup path at ss is the carry chain of the transmit multiplier:
after 0.80 ns of clock-to-output, eleven full adders of 0.73 to 0.96 ns and
five small gates take the data to the register in 10.3 ns, out of a period of
12.218 ns less 0.35 ns of uncertainty and 0.65 ns of setup time. Its launch
clock reaches the register 2.988 ns after the edge and its capture clock
2.702 ns after it, of which 0.25 ns are given back as reconvergence
pessimism. Read paths from the SRAMs come next at the other corners, on the
typical-only SRAM model (estimates). The worst hold path in shift mode at ff
is a scan-shift link from the transmit reference to the range unit. The
other figures of the run are listed below.

==================================== ====================
Figure                               Value
==================================== ====================
Setup slack, worst scene             +0.875 ns
Hold slack, worst scene              +0.130 ns
Static drop, worst rail              1.60% (28.9 mV)
Power, workload at tt                133.7 mW
Cell area (no fill, decap, tap)      770,466 um2
Utilization of the core              47.7%
Wire length                          3.51 m
Router violations, DRC errors        0, 0
Line and branch coverage             99.6%, 99.0%
Mutants caught, all and control      27/30, 20/20
==================================== ====================

10 Release run
==============

``signoff run signoff/prut_rcg.toml --release -j 8`` was run on the same
closure layout, in the build of the first clean checkout after the npc.2 row
had been taken off (checkout at commit 379d272, 41 minutes). It ended::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1840 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS prut_rcg: 31 passed; not applicable: lock, frozen, levels

The lock check was not applicable because the checkout stood apart from the
locked files. The command's verdict covers its own checks only. The design is
not signed off, because the project's clock check still fails in shift mode
at ss (section 6), and that miss stays in signoff/pending.

11 Release 1.1 runs
===================

Release 1.1 took the same frozen RTL from the closure layout (run 24) to a
layout that meets the insertion limit in every mode, with the SRAM port
registers held beside their pins. Runs 26 and 27 were built in a scratch
copy of the flow, runs 28 on the placement of run 24, and runs 29 and 30 with
``make THREADS=4 route clock-check routed-timing`` on the committed flow. The
changes and results are listed below, insertion at ss in ns.

=== ====================================================== ==================================================
Run Change                                                 Result
=== ====================================================== ==================================================
26  SRAM port registers in regions beside their pins       global route overflowed by one track on 1 to 14
    (flow/sram_groups.tcl), 60 um channels                 gcell edges, most in the channel east of the
                                                           column just below the column gap
27  run 26 with that channel at 70 um                      routed, no overflow, no router violation; read
                                                           registers 65 to 128 um from their pins; shift
                                                           3.550 (tx), 3.784 (rx), the receive trunk of the
                                                           ungated registers now spanning 4.1 mm with 16 taps
28  trials of the clock structure on the placement of run  tree builder settings moved the latest sink by up
    24 (placed and tree estimates, four routed)            to 0.1 ns either way; wider trunk spacing, routed:
                                                           3.631 (tx), 3.675 (rx); controllers beside the
                                                           scan_clk pin, routed: shift 3.459, 3.420, func
                                                           3.431, 3.475
29  run 27's placement with the controllers beside the     routed: shift 3.553 (tx), 3.492 (rx), func 3.477,
    scan_clk pin and the clock pins moved to them          3.493
30  run 29 with inv_16 trunk stages and taps up to 520 um  routed: shift 3.284 (tx), 3.290 (rx), func 3.272,
    apart                                                  3.317, ring 2.916; the release 1.1 layout
=== ====================================================== ==================================================

12 Seventh clock attempt
========================

The attempt started from a budget (specification, section 11.1). Each stage
of the latest transmit path in shift mode was allotted the kit's delay of its
cell at ss for the edge it passes, at the load it drives, with the 5%
derate. On the closure layout the allotments add up to 3.56 ns, and the stages
measured 3.52 ns. No stage ran over its allotment by more than 0.08 ns. The
structure was at fault, not a stage: with the controller at the centre of the
trunk, 2.1 mm east of the west column, scan_clk passed the pin inverter, three
run inverters, the multiplexer, the gate and four trunk inverters before the
leaf tree.

Trials on the closure placement (run 28) settled what to change. The tree
builder's settings (cluster size and diameter, slew aim, skew limit, buffer
list, one call per tap) only moved leaf trees between two and four levels,
by up to 0.1 ns either way on different domains, so none was kept. Trunks
at three times the spacing routed with more detours and came out 0.1 ns
later. Clock controllers within one inverter stage of the scan_clk pin, with
the functional clock pins beside them and a feed inverter to the trunk, cut
two inverters from the scan path and met 3.5 ns routed with 0.03 ns to
spare. With the trunk's half inverters halfway between the controller and
the farther node, the feed and the half inverter share the run, and the
latest sink came 0.03 ns earlier again.

On the placement with the SRAM regions (run 29) that structure missed by
0.053 ns in shift mode for tx. The last step replaced clkinv_16 with inv_16
in every trunk and run stage. inv_16 has 12% less input capacitance, and its
rise and fall together are 6% faster at ss, so every stage and the stage
ahead of it gain. That took 0.13 to 0.27 ns off every fast domain and mode
(run 30). The latest paths of run 30 read as follows (stage, cell, output
arrival in ns, wire driven in um).

.. code-block:: text

   shift tx, scan_clk to u_tx.u_channel.ring_q[2392]/CLK
     clock_pin_scan_clk_cell                        inv_16        0.2779      22
     clock_scan_tx_first_cell                       inv_16        0.5544    1462
     u_tx_occ.u_clock_mux.u_cell                    mux2_8        1.0701      52
     u_tx.u_datapath_gate.u_cell                    sdlclkp_4     1.5407      13
     clock_tx_gated_0_cell                          inv_16        1.7530    1095
     clock_tx_gated_0e_cell                         inv_16        2.1475    1067
     clock_tx_gated_0ee_cell                        inv_16        2.4679     592
     clock_tx_gated_0ee1_cell                       inv_16        2.8524     338
     clkbuf_1_1__f_clock_tx_gated_0ee1              inv_16        3.0967     127
     clkbuf_leaf_6_clock_tx_gated_0ee1              clkinv_16     3.2760     195
   func rx, rx_clk to u_rx.u_range.phase_q[216]/CLK
     clock_pin_rx_clk_cell                          clkbuf_16     0.3358     268
     u_rx_occ.u_pulse_gate.u_cell                   sdlclkp_4     0.6936      27
     u_rx_occ.u_clock_mux.u_cell                    mux2_8        1.1009      75
     clock_rx_free_0_cell                           inv_16        1.2992     959
     clock_rx_free_0w_cell                          inv_16        1.7072    1145
     clock_rx_free_0we_cell                         inv_16        2.1046     912
     clock_rx_free_0we1x_cell                       inv_16        2.5161    1079
     clkbuf_0_clock_rx_free_0we1x                   inv_16        2.7559     316
     clkbuf_2_2_0_clock_rx_free_0we1x               inv_16        2.9576     185
     clkbuf_3_3__f_clock_rx_free_0we1x              inv_16        3.1338     184
     clkbuf_leaf_10_clock_rx_free_0we1x             clkinv_16     3.3088     279

The clock check of the closure layout and of run 30 is listed below, at ss,
insertion in ns with the skew in brackets.

============ ============== ==============
Mode, domain Run 24 (1.0)   Run 30 (1.1)
============ ============== ==============
func tx      3.007 (0.40)   3.272 (0.39)
func rx      3.068 (0.38)   3.317 (0.42)
func ring    2.260 (0.34)   2.593 (0.53)
shift tx     3.527 (0.40)   3.284 (0.39)
shift rx     3.525 (0.38)   3.290 (0.42)
shift ring   2.697 (0.34)   2.916 (0.53)
============ ============== ==============

Func and capture mode now take the same path from the multiplexer on as
shift mode, and are 0.27 ns later than in release 1.0. The ring domain is
later and its skew larger. Its registers now span 48 to 2,269 um along the
block (385 to 2,067 um in run 24), because the SRAM regions hold its read
registers at the west column's read faces, and its latest sink, a read
register of the range-log memory, hangs from a tap across the column. Its skew of 0.53 ns is the
smallest margin of the clock check (0.07 ns). Cloning the datapath gate at
the taps was not needed and not tried: a clone below a tap adds a stage for
the gated registers, as many as the gate above the trunk takes away.

At ff, hold is met in every scene by 0.118 ns or more on the routed layout
of run 30. The worst setup slack at ss fell from 0.718 to 0.246 ns in func
mode. It is the recovery check of the transmit reset's release into the
fetch unit, which crosses the block through 40 buffers and is launched from
a register whose clock comes 0.51 ns later than the endpoint's.

13 Sign-off of release 1.1
==========================

A clean checkout of commit 4f97f50 ran ``make signoff SIGNOFF_ARGS=--record``
(50 minutes on 8 threads for the command and 4 for the flow):
synthesis, the flow to GDS, the views, the whole sign-off and every own check
on one layout, equal to run 30 in every clock figure. The command ended::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  clocks       27 of 27 items passed, 643 s
   PASS  slack        66 of 66 items passed, 475 s
   PASS  ir           2 of 2 items passed, 732 s
   PASS  drc          3 of 3 items passed, 1962 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prut_rcg: 30 passed; not applicable: lock, frozen, levels, record

The own checks gave the results below.

=========================== ====================================================== =======
Check                       Result                                                 Verdict
=========================== ====================================================== =======
clock-check                 insertion at ss 3.317 ns at most (func rx), shift      pass
                            3.290 ns (rx); skew 0.532 ns at most (ring)
check-floorplan             utilization 0.4500, aspect 3.994, 240 pins on the map  pass
check-floorplan-final       the same on the final layout                           pass
occ-sim                     two pulses per trigger, shortest 6.109 ns              pass
latency-check               9 cycles, spread 0                                     pass
views-check                 pins, arcs of every corner, clock latencies            pass
scan-sim (routed netlist)   40 chains, 17,607 flip-flops, longest 463              pass
xcheck (RTL, synthesis,     no unknown control output after reset                  pass
routed netlist)
=========================== ====================================================== =======

The target exited 0, so the command and every own check passed on one
layout. The worst routed paths of each mode and corner, from the sign-off's
slack check on extracted wires, are listed below (slack in ns). Capture mode
gives the same setup and hold paths as func mode. The worst check at ss is
the recovery of the transmit reset's release (section 12).

======= ====== ======== ====== ============================================== ============================================
Mode    Corner Check    Slack  Start                                          End
======= ====== ======== ====== ============================================== ============================================
func    ss     recovery +0.544 u_tx_reset.release_q                           u_tx.u_fetch.code_addr_q[34] (reset)
func    ss     setup    +0.977 u_tx.u_pipeline.u_multiplier_in_phase          u_tx.u_pipeline.u_multiplier_in_phase
                               .upper_q[2]                                    .scaled_q[12]
func    tt     setup    +4.337 u_code_ram2.u_macro/dout1[23]                  u_code_ram2.rdata1_q[23]
func    ff     setup    +4.733 u_code_ram2.u_macro/dout1[23]                  u_code_ram2.rdata1_q[23]
shift   ss     setup    +9.311 u_tx_occ.u_occ_trigger_sync.stage2_q           u_tx_occ.occ_count_q[1]
func    ss     hold     +0.521 u_tx.u_fetch.code_addr_q[29]                   u_code_ram3.u_macro/addr1[2]
func    ff     hold     +0.119 rx_in_q[3]                                     u_rx.u_sequencer.input_q_q[3]
shift   ss     hold     +0.509 scan_in[15]                                    u_rx.u_range.log_next_q[0] (scan input)
shift   ff     hold     +0.119 rx_in_q[3]                                     u_rx.u_sequencer.input_q_q[3]
======= ====== ======== ====== ============================================== ============================================

The other figures of the run are listed below against release 1.0 (run 24).
Power and the static drop are estimates, because the SRAMs' power is only
the 4 mW each that the configuration states.

==================================== ==================== ====================
Figure                               Release 1.0 (run 24) Release 1.1 (run 31)
==================================== ==================== ====================
Setup slack, worst check             +0.875 ns            +0.544 ns
Hold slack, worst scene              +0.130 ns            +0.119 ns
Static drop, worst rail              1.60% (28.9 mV)      1.61% (28.9 mV)
Power, workload at tt                133.7 mW             135.2 mW
Cell area (no fill, decap, tap)      770,466 um2          774,522 um2
Utilization of the core              47.7%                47.8%
Wire length                          3.51 m               3.64 m
Router violations, DRC errors        0, 0                 0, 0
Line and branch coverage             99.6%, 99.0%         99.6%, 99.0%
Mutants caught, all and control      27/30, 20/20         27/30, 20/20
Cells from synthesis                 35,676               35,676
==================================== ==================== ====================

Power rose by 1.5 mW and wire length by 0.13 m against release 1.0. Their
share between the new clock feeds and the SRAM regions was not analysed.

14 Release run of release 1.1
=============================

``signoff run signoff/prut_rcg.toml --release -j 8`` was run on the layout of
section 13, in the same checkout, with the figures that the --record run had
written to runs/signoff.csv (36 minutes). It ended::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1952 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS prut_rcg: 31 passed; not applicable: lock, frozen, levels

The lock check was not applicable because the checkout stood apart from the
locked files. With the own checks of section 13, release 1.1 is signed off.
