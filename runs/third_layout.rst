.. ----------------------------------------------------------------------------
.. third_layout.rst
.. Clock insertion delay at ss, fourth and fifth attempts
.. ----------------------------------------------------------------------------

========================================================
Third layout: clock insertion, fourth and fifth attempts
========================================================

1 Run
=====

The layout was built from a new synthesis through GDS and extracted, with
``make THREADS=4 gds clock-check``, in just under 10 minutes. The clock check
passes in func and capture mode and in every ff row. It fails on two rows,
shift mode at ss in tx and rx, at 3.85 and 3.86 ns. The ring meets the limit
in every mode. The global route has no overflow, the detailed route ends
with no violation, and setup and hold are met in every scene on extracted
wires.

.. image:: layout.png

The layout of the second layout record was built again on 4 threads as the
starting point. Its figures differ from the final column of
``second_layout.rst`` (8 threads) by up to 0.13 ns.

2 Where the time went
=====================

The latest paths of the starting layout showed three causes, listed below
with the candidates that were examined.

====================================== ========= =================================================
Candidate                              Finding   Evidence
====================================== ========= =================================================
scan_clk not built as a trunk, and     confirmed The pin buffer drove 1,774 um to the ring
run through the ring multiplexer's               multiplexer (0.64 ns), the inverter there took
corner                                           0.42 ns on that slow edge, and the runs to the
                                                 controllers added 1.4 to 1.5 mm. scan_clk reached
                                                 the receive multiplexer at 1.37 ns, rx_clk at 0.78.
Controllers far from their pins, so    rejected  The clkbuf_16 at each pin already drives the wire
the pin wire needs a buffer                      to the controller (334 to 557 um) in 0.35 to
                                                 0.41 ns. A further buffer would add a stage.
Leaf trees under the taps too large    confirmed Taps of 1,100 to 2,500 sinks took 0.75 to 1.29 ns
                                                 in the tree builder (CTS-0901), a tap of 73 sinks
                                                 0.33 ns. The latest rx path spent 1.11 ns below
                                                 its tap, in four cells.
====================================== ========= =================================================

The trunk itself was a fourth cause. Every trunk stage drove a fork to both
sides, so the root of the receive trunk drove 2,010 um (0.43 ns) and the next
stages 995 and 1,399 um (0.52 and 0.40 ns), twice the 0.214 ns/mm of one
segment. The multiplexer took 0.42 ns although it drives only 0.03 pF.

3 Changes
=========

The changes made for this run are listed below.

======================================= ===================================================
Change                                  Reason
======================================= ===================================================
A clkinv_8 at each controller feeds one The two halves no longer share a wire. Each driver
clkinv_16 per half of the span, and     has a wire to one side of its own, of 600 to
each of these one clkinv_16 per side    1,330 um with two loads.
of the node a quarter of the span out
Eight taps per fast trunk, four on the  Smaller leaf trees
ring, at most 450 um apart
A tap of more than 800 sinks is split   On the placement the tree builder took 0.69 to
in two by x on the same driver          0.88 ns below taps of 870 to 1,340 sinks, and
                                        0.49 to 0.79 ns below taps of 240 to 763 sinks
scan_clk has a run of its own to each   The run no longer passes the ring multiplexer, and
multiplexer: a clkinv_16 at the pin     the pin buffer drives 26 um instead of 1,774 um.
and one over or under the west column   The second inverter stays over or under the
                                        column, so that the first wire cannot take the
                                        channel east of it, and the run east keeps 60 um
                                        from the column.
mux2_8 in ``rtl/prut_clock_mux.sv``     At ss its rising output is 0.07 ns earlier than
in place of mux2_4                      that of mux2_4 on 0.035 pF, with a sharper edge.
                                        Port list and function are unchanged.
======================================= ===================================================

The trunks built are listed below.

============== ====== =============== ==== ======================
Trunk          Sinks  Span (um)       Taps Extra taps
============== ====== =============== ==== ======================
tx gated       5,390  883 to 3,400    8    5 split
tx ungated     1,103  924 to 4,258    7    3 across
rx gated       5,700  1,211 to 3,711  8    3 split, 1 across
rx ungated     4,485  68 to 3,604     8    3 split, 4 across
ring           953    490 to 1,985    4    3 across
============== ====== =============== ==== ======================

One share of the ungated tx trunk holds no sink and has no tap, so there
are 57 taps in all, padded by 35 clkbuf_4 cells. The standard cell area
after repair is 829,014 um2, against 833,559 um2 before.

4 Clock figures
===============

The insertion delay at ss is listed below in ns, with the skew in brackets,
on extracted wires. Capture mode equals func mode for tx and rx and shift
mode for the ring.

============ ============ ============ ============
Mode, domain Before       Routed trial This layout
============ ============ ============ ============
func tx      3.566 (0.37) 3.596 (0.43) 3.159 (0.42)
func rx      3.831 (0.38) 3.723 (0.38) 3.397 (0.48)
func ring    2.701 (0.33) 2.793 (0.39) 2.440 (0.25)
shift tx     4.419 (0.37) 4.332 (0.43) 3.852 (0.42)
shift rx     4.553 (0.38) 4.146 (0.38) 3.856 (0.48)
shift ring   3.104 (0.33) 3.045 (0.39) 2.651 (0.25)
============ ============ ============ ============

At ff the latest domain is shift rx at 1.476 ns (1.680 before), with skew of
at most 0.19 ns. The routed trial is described in section 6.

The latest func paths now read as follows, from the clock check (stage,
cell, output arrival in ns, wire driven in um).

.. code-block:: text

   func tx, tx_clk to u_tx.u_channel.ring_q\[2651\]$_DFF_PN0_/CLK
     clock_pin_tx_clk_cell                          clkbuf_16     0.3529     358
     u_tx_occ.u_pulse_gate.u_cell                   sdlclkp_4     0.6972       3
     u_tx_occ.u_clock_mux.u_cell                    mux2_8        1.0573      52
     u_tx.u_datapath_gate.u_cell                    sdlclkp_4     1.4805      25
     clock_tx_gated_0_cell                          clkinv_8      1.6895      21
     clock_tx_gated_0w_cell                         clkinv_16     2.0218    1223
     clock_tx_gated_0ww_cell                        clkinv_16     2.4542     605
     clock_tx_gated_0ww1s_cell                      clkinv_16     2.8016     408
     clkbuf_1_5__f_clock_tx_gated_0ww1s             inv_12        3.0005      84
     clkbuf_leaf_15_clock_tx_gated_0ww1s            clkinv_16     3.1544     185
   func rx, rx_clk to u_rx.u_ring.ring_q\[2818\]$_DFF_PN0_/CLK
     clock_pin_rx_clk_cell                          clkbuf_16     0.4133     571
     u_rx_occ.u_pulse_gate.u_cell                   sdlclkp_4     0.8013      10
     u_rx_occ.u_clock_mux.u_cell                    mux2_8        1.1671      54
     u_rx.u_datapath_gate.u_cell                    sdlclkp_4     1.5814      11
     clock_rx_gated_0_cell                          clkinv_8      1.7822      14
     clock_rx_gated_0e_cell                         clkinv_16     2.1223    1325
     clock_rx_gated_0ee_cell                        clkinv_16     2.5963     613
     clock_rx_gated_0ee1_cell                       clkinv_16     2.9994     536
     clkbuf_1_5__f_clock_rx_gated_0ee1              inv_12        3.2164     128
     clkbuf_leaf_28_clock_rx_gated_0ee1             clkinv_8      3.3937     134

The receive path now spends 0.41 ns in the pin buffer, 0.39 in the pulse
gate, 0.37 in the multiplexer, 0.41 in the datapath gate, 1.42 in the four
trunk stages and 0.39 in the leaves. In shift mode the same trunk follows
the scan runs.

.. code-block:: text

   shift tx, scan_clk to u_tx.u_channel.ring_q\[2651\]$_DFF_PN0_/CLK
     clock_pin_scan_clk_cell                        clkbuf_16     0.4055      26
     clock_scan_tx_first_cell                       clkinv_16     0.6603     724
     clock_scan_tx_cell                             clkinv_16     1.0903    2336
     u_tx_occ.u_clock_mux.u_cell                    mux2_8        1.7490      52
   shift rx, scan_clk to u_rx.u_ring.ring_q\[2818\]$_DFF_PN0_/CLK
     clock_pin_scan_clk_cell                        clkbuf_16     0.4055      26
     clock_scan_rx_first_cell                       clkinv_16     0.7172    1384
     clock_scan_rx_cell                             clkinv_16     1.1063    1579
     u_rx_occ.u_clock_mux.u_cell                    mux2_8        1.6255      54

scan_clk now reaches the multiplexers at 1.09 and 1.11 ns, against 0.70 and
0.80 ns for tx_clk and rx_clk, and the transmit multiplexer takes 0.66 ns on
the edge of its 2,336 um wire, against 0.36 ns in func mode. The routed runs
are 3.1 mm to the transmit controller and 3.0 mm to the receive one, and
cost about 0.23 ns/mm, so shift mode stays 0.46 to 0.69 ns behind func
mode. Both shift rows miss by 0.35 ns. Meeting them needs a shorter
scan_clk run, which the west pin position of the specification rules out,
or a func path near 3.0 ns.

5 Timing and routing
====================

The slack of every scene on extracted wires (``flow/routed_timing.tcl``),
maximum RC at ss and minimum RC at ff, is listed below in ns. No endpoint
fails.

======= ====== ========= ========= ======== ========
Mode    Corner Setup WNS Setup TNS Hold WNS Hold TNS
======= ====== ========= ========= ======== ========
func    ss     +1.009    0.000     +0.580   0.000
func    ff     +4.546    0.000     +0.136   0.000
shift   ss     +9.659    0.000     +0.580   0.000
shift   ff     +11.221   0.000     +0.135   0.000
capture ss     +1.009    0.000     +0.580   0.000
capture ff     +4.546    0.000     +0.136   0.000
======= ====== ========= ========= ======== ========

The routing figures are listed below.

==================================== ===============================
Figure                               Value
==================================== ===============================
Global route overflow                0
Tightest global route area           111% of what detailed routing
                                     can fill (106% before)
Antenna violations after repair      0
Detailed route violations            0
==================================== ===============================

6 Trials
========

The trunk designs were compared on the placement of the starting layout,
with the clock step and the clock check on placement estimates, before one
design was routed. The estimates put the trunk wires at the 0.215 pF/mm of
met3, twice the extracted value of the double-spaced trunk wire, so they
favour few trunk stages. The latest clock at ss is listed below in ns.

========================================================= ===== ===== ===== =====
Trunk and leaves                                          func  func  shift shift
                                                          tx    rx    tx    rx
========================================================= ===== ===== ===== =====
Starting layout, 4 taps                                   3.443 3.639 4.015 4.088
Single clkinv_16 root, three fork levels, 8 taps          3.560 3.753 4.078 4.069
As above, leaf trees of clock inverters only              3.796 3.962 4.314 4.277
As above, ``-max_slew 0.3`` for the leaf trees            3.607 3.779 4.122 4.098
Pair root, forks of 2 then 4, 8 taps                      3.452 3.530 3.969 3.849
Pair root, forks of 4 then 4, 16 taps                     3.352 3.586 3.870 3.904
Forks of 2 then 4, leaf trees without buf and bufinv      3.473 3.525 3.988 3.844
Single root, clkbuf_16 taps                               3.744 3.732 4.256 4.077
Single root, clkbuf_16 at the nodes                       3.652 3.871 4.169 4.211
One-sided drivers, 8 taps                                 3.205 3.483 3.724 3.821
One-sided drivers, 8 taps, taps over 800 sinks split      3.101 3.334 3.617 3.684
========================================================= ===== ===== ===== =====

The pair root with forks of 2 then 4 and the scan runs halfway along their
way was routed and extracted on that placement (the routed trial of
section 4). Its stage that drove four taps took 0.68 ns, so the forks were
given up for drivers of one side each. A single clkinv_16 root slowed the
gate or multiplexer ahead of it by 0.07 to 0.09 ns, which is about what the
clkinv_8 that it replaced took. Taps of clkbuf_16 made the tree builder build leaf trees of up to five
levels. The last design of the table is the one of this layout.

7 Not checked
=============

The sign-off command was not run, so the electrical, slack, crossings,
structure, equiv and rtl checks of sign-off are still to run on this layout.
The OCC simulation (``make occ-sim``), the equivalence of the placed netlist
(``make equiv``, equivalent), the floorplan check on the final DEF and the
removed-trunk case of the clock check (``make clock-check-fault``) were run
and pass. The bench and ``make ci-flow`` were not run after the multiplexer
change. Moving rx_clk to the centre of the receive macros' clock pins
(x 1,862 um instead of 2,188 um) would shorten its 571 um pin wire, for an
estimated 0.05 ns, and was not tried.

8 Fifth attempt
===============

8.1 Run
-------

The fifth attempt gives each scan_clk run a stage halfway along and a last
stage next to its multiplexer, and routes every trunk wire on met3 at single
width with double spacing. It was built from a new synthesis of the current
RTL through GDS and extracted, with ``make THREADS=4 gds clock-check
routed-timing``. Func, capture and the ring meet 3.5 ns in every row, and
skew is at most 0.38 ns. Shift mode at ss still misses, by 0.046 ns in tx and
0.027 ns in rx. The global route has no overflow, the detailed route ends
with no violation, and setup and hold are met in every scene on extracted
wires.

The new synthesis moved the scan_clk pin from y 935 um to y 548 um on the
west edge. The run to the transmit multiplexer grew from 3.06 mm to 3.19 mm,
and that to the receive multiplexer shrank from 2.96 mm to 2.40 mm.

8.2 Cause
---------

The trunk segment of run 4 (0.214 ns/mm) was timed without the power grid.
In the block, a met3 wire of twice the width does not fit between the via
stacks that join the met1 rails to the met4 straps, one every 13.57 um, so
the router steps round each strap on met4. The scan_clk run to the transmit
multiplexer of the fourth layout went onto met4 about every 16 um of its
2,336 um and had 0.214 pF/mm, twice the 0.108 pF/mm of the segment alone.
The trunk wires of that layout had 0.12 to 0.24 pF/mm. The segment is now timed under the block's core grid
(``make trunk-segment``, ``trunk_segment.rst``), where it takes 0.30 ns/mm at
double width and 0.25 ns/mm at single width, both with double spacing.

At these costs a clkinv_16 stage adds more delay of its own than a shorter
wire saves, so stages 1.0 to 1.2 mm apart were slower than stages about
1.5 mm apart (section 8.5).

8.3 Changes
-----------

The changes made for this run are listed below.

======================================= ===================================================
Change                                  Reason
======================================= ===================================================
A clkinv_16 at the scan_clk pin, in     Each run has three inverters, so the pin stage must
place of the clkbuf_16, feeds one       invert. With three loads it is about 0.04 ns faster
clkinv_16 per run                       than the clkbuf_16.
A clkinv_16 halfway along each run,     No stage drives more than 1.6 mm, and the
and one next to its multiplexer         multiplexer takes 0.36 ns in shift mode as in func
                                        mode, against 0.59 ns for the fourth attempt's runs
                                        on this placement.
Trunk rule on met3 at single width and  The wire fits between the via stacks. On the same
double spacing (met4 unchanged)         placement the trunk wires hold 11% less
                                        capacitance, and those of the latest paths about
                                        a quarter less (0.184 against 0.256 pF for the
                                        first stage of the transmit trunk).
``flow/trunk_segment.tcl`` times both   The earlier segment had no power grid.
rules under the core power grid
======================================= ===================================================

8.4 Clock figures
-----------------

Three clock steps were routed and extracted on the same placement: that of
the fourth attempt, the new scan_clk runs alone (trunk wires at double
width), and this layout. Their insertion delay at ss is listed below in ns,
with the skew in brackets. The fourth attempt's step overflowed one met1
gcell in the global route of this placement, and was routed on for the
comparison only.

============ ============== ============== ============
Mode, domain Fourth attempt New runs alone This layout
============ ============== ============== ============
func tx      3.190 (0.38)   3.179 (0.38)   3.041 (0.37)
func rx      3.383 (0.40)   3.380 (0.42)   3.214 (0.38)
func ring    2.627 (0.24)   2.621 (0.24)   2.467 (0.24)
shift tx     3.804 (0.38)   3.671 (0.38)   3.546 (0.37)
shift rx     3.752 (0.40)   3.660 (0.42)   3.527 (0.38)
shift ring   2.773 (0.24)   2.707 (0.24)   2.651 (0.24)
============ ============== ============== ============

The clock check of this layout is listed below, insertion delay and skew in
ns at both corners. Capture mode equals func mode for tx and rx and shift
mode for the ring.

======= ====== ========= ========= ======= ========= ======= =======
Mode    Domain Clock     Sinks     ss      ss skew   ff      ff skew
======= ====== ========= ========= ======= ========= ======= =======
func    tx     tx_clk        6,493 3.041   0.367     1.127   0.141
func    rx     rx_clk       10,175 3.214   0.383     1.186   0.140
func    ring   ring_clk        953 2.467   0.241     0.944   0.096
shift   tx     scan_clk      6,493 3.546   0.366     1.369   0.141
shift   rx     scan_clk     10,175 3.527   0.383     1.353   0.140
shift   ring   scan_clk        953 2.651   0.241     1.039   0.096
capture tx     tx_clk        6,493 3.041   0.367     1.127   0.141
capture rx     rx_clk       10,175 3.214   0.383     1.186   0.140
capture ring   scan_clk        953 2.651   0.241     1.039   0.096
======= ====== ========= ========= ======= ========= ======= =======

The shift paths now read as follows, up to the multiplexer (stage, cell,
output arrival in ns, wire driven in um). The trunks below the multiplexers
are those of func mode.

.. code-block:: text

   shift tx, scan_clk to u_tx.u_channel.ring_q\[3601\]$_DFF_PN0_/CLK
     scan_clk                                       port             0.0      14
     clock_pin_scan_clk_cell                        clkinv_16     0.3698      25
     clock_scan_tx_first_cell                       clkinv_16     0.6185    1569
     clock_scan_tx_middle_cell                      clkinv_16     0.9900    1580
     clock_scan_tx_cell                             clkinv_16     1.2043      45
     u_tx_occ.u_clock_mux.u_cell                    mux2_8        1.5597      42
   shift rx, scan_clk to u_rx.u_fetch.address_q\[0\]$_DFF_PN0_/CLK
     scan_clk                                       port             0.0      14
     clock_pin_scan_clk_cell                        clkinv_16     0.3698      25
     clock_scan_rx_first_cell                       clkinv_16     0.5925    1185
     clock_scan_rx_middle_cell                      clkinv_16     0.9040    1191
     clock_scan_rx_cell                             clkinv_16     1.0860      26
     u_rx_occ.u_clock_mux.u_cell                    mux2_8        1.4417      44
   shift ring, scan_clk to u_ring.u_command.u_rd_ptr_sync.stage1_q\[48\]$_DFF_PN0_/CLK
     scan_clk                                       port             0.0      14
     clock_pin_scan_clk_cell                        clkinv_16     0.3698      25
     clock_scan_ring_first_cell                     clkinv_16     0.5912    1043
     clock_scan_ring_middle_cell                    clkinv_16     0.8540     764
     clock_scan_ring_cell                           clkinv_16     0.9830       9
     u_ring_clk_mux.u_cell                          mux2_8        1.3201      55

Ahead of the multiplexer output, shift mode still spends 0.51 ns more than
func mode in tx and 0.31 ns more in rx. The functional clocks pass a pin
buffer and the pulse gate within 0.6 mm of their pins, while scan_clk crosses
3.19 and 2.40 mm from the west pin. Meeting 3.5 ns in shift mode needs about
0.05 ns more, either from the trunks below the multiplexers or from a
shorter scan_clk run.

8.5 Trials
----------

Placement estimates take every clock wire at the 0.215 pF/mm of met3 and see
no routing rule. On this placement they put shift tx at 3.595 ns for the
fourth attempt's step and at 3.621 ns for this layout, against 3.804 and
3.546 ns extracted, so they were not used to judge the runs. The runs were
compared instead in a test layout of one run under the core grid, from a
port with the buf_4 driver into a mux2_8, routed and extracted with the
maximum RC rules. On the fourth attempt's run, 3.06 mm long, it gave the
multiplexer output at 1.826 ns, against 1.749 ns in the fourth layout. Every
run below starts at a clkbuf_16 at the pin, except the last, which starts at
a clkinv_16 there. The stages after it are clkinv_16, the first one beside
the pin. The multiplexer output at ss is listed below in ns for a run of
3.06 mm.

================================================ ============ ============
Stages after the pin                             Double width Single width
================================================ ============ ============
Two, 0.72 mm apart (fourth attempt)              1.826        1.420
Two, 1.53 mm apart                               1.813        1.439
Four, 1.0 mm apart, last at the multiplexer      1.939        1.613
Four, 1.2, 1.2 and 0.63 mm apart, last at it     1.953        1.618
Three, 1.5 mm apart, last at the multiplexer     1.799        1.434
================================================ ============ ============

The last design is the one of this layout. It is as fast as the two-stage
runs, and it alone gives the multiplexer a sharp edge. A clkbuf_16 per run at
the pin, with no pin inverter, was 0.07 ns slower.

8.6 Timing and routing
----------------------

The slack of every scene on extracted wires, maximum RC at ss and minimum RC
at ff, is listed below in ns. No endpoint fails.

======= ====== ========= ========= ======== ========
Mode    Corner Setup WNS Setup TNS Hold WNS Hold TNS
======= ====== ========= ========= ======== ========
func    ss     +0.899    0.000     +0.572   0.000
func    ff     +4.464    0.000     +0.131   0.000
shift   ss     +4.688    0.000     +0.572   0.000
shift   ff     +9.650    0.000     +0.131   0.000
capture ss     +0.899    0.000     +0.572   0.000
capture ff     +4.464    0.000     +0.131   0.000
======= ====== ========= ========= ======== ========

The routing figures are listed below.

==================================== ===============================
Figure                               Value
==================================== ===============================
Global route overflow                0
Tightest global route area           107% of what detailed routing
                                     can fill (111% in the fourth
                                     layout)
Antenna violations after repair      0
Detailed route violations            0
Standard cell area after repair      835,217 um2
==================================== ===============================

8.7 Not checked
---------------

The sign-off command was not run. The floorplan check of the final DEF
(``make check-floorplan-final``) fails on this layout, on the fourth
attempt's step and on the new runs alone, with ``scan_out[11] gives its chain
inverted``. Timing repair put a bufinv_8 into the end of chain 11 (four
inverting cells in all, so the chain is not inverted). The check takes the
bufinv_8 for a buffer, because its buffer pattern also matches bufinv, and
its chain walk tests for buffers before inverters. The removed-trunk case of
the clock check (``make clock-check-fault``) passes. The OCC simulation, the
equivalence check, the bench and ``make ci-flow`` were not run on the new
synthesis.
