.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for chip integration of Prut-RCG
.. ----------------------------------------------------------------------------

==============================
Prut-RCG integration notes
==============================

These notes are of release 1.2, whose changes from release 1.1 section 11
lists. Prut-RCG (``prut_rcg``) is one flat sky130hd block with seven SRAM macros. It
sits between the transmit beam combiner to the north and the receive front
end to the south. Its views are built by ``make views`` from the routed
layout (section 8). The figures below come from the layout that the sign-off
run named in the README judged, and figures that rest on the typical-only
SRAM timing model are estimates.

1 Outline and layers
====================

The die is 4,747.66 um wide (x, west to east) and 1,188.64 um tall (y), with
its origin at the south-west corner. The core starts 10.12 um in from the
west and east edges and 10.88 um in from the north and south edges. Signals
and clocks route on met1 to met4, and every pin is on met2 (north and south)
or met3 (west and east). met5 carries the supplies only. The LEF abstract
blocks met1 to met4 over the block, apart from the pin shapes at its edges.

2 Pin map
=========

Every pin stands at a fixed position, in the groups below. A group's pins
follow in the order given from its first position, eastwards on the north and
south edges and southwards on the west and east edges, at the pitch given.
Positions are in um along the edge: x on the north and south edges, y on the
west and east edges. North and south pins are met2 shapes 0.14 um wide and
0.49 um deep, west and east pins met3 shapes 0.80 um deep and 0.30 um wide.

====== ========= ======== =================================================================
Edge   First     Pitch    Pins, in order
====== ========= ======== =================================================================
north  1,199.91           tx_rst_n
north  680.11             tx_clk
north  2,999.89  +2.76    tx_out_valid, tx_out_tag[0:3], tx_out_i[0:11], tx_out_q[0:11]
south  1,359.99           rx_rst_n
south  1,250.05           rx_clk
south  2,560.13  +2.76    rx_in_valid, rx_in_i[0:7], rx_in_q[0:7]
west   1,059.78  -2.72    ring_clk, ring_rst_n, ring_in_valid, ring_in_write, ring_in_done,
                          ring_in_error, ring_in_addr[0:15], ring_in_data[0:31]
west   889.78    -2.72    scan_in[0:39]
west   770.10    -2.72    scan_out[0:39]
west   640.22    -2.72    test_mode, scan_en
west   190.06             scan_clk
east   1,059.78  -2.72    ring_out_valid, ring_out_write, ring_out_done, ring_out_error,
                          ring_out_addr[0:15], ring_out_data[0:31]
east   889.78             epoch_in
====== ========= ======== =================================================================

The map is ``flow/pin_map.tcl``, and the floorplan check holds every pin of
the layout to it within 0.01 um.

Release 1.1 moved two pins, and every other pin stands where release 1.0 had
it. The changes are listed below.

======== ====== ============ ============ ===========================================
Pin      Edge   1.0 (um)     1.1 (um)     Reason
======== ====== ============ ============ ===========================================
tx_clk   north  2,113.93     680.11       beside the transmit clock controller
rx_clk   south  2,424.89     1,250.05     beside the receive clock controller
======== ====== ============ ============ ===========================================

The clock controllers now stand within one inverter stage of scan_clk, so
that shift mode meets the insertion limit (specification, section 11), and
each functional clock pin stands above or below its controller.

3 Supplies
==========

VPWR and VGND are met5 straps 1.6 um wide across the whole die, each net
every 54.4 um: 22 VPWR straps from y 24.48 um and 21 VGND straps from
y 51.68 um (centres). The chip grid must join every strap at both its west
and east ends, where the LEF gives it a pin shape, and the static drop was
analysed with exactly those 86 feed points. Within the block the drop is
1.61% of 1.8 V on VPWR and 1.60% on VGND at the workload's 135 mW (typical
corner, the seven macros at 4 mW each), against the specification's 3% per
rail. The drop of the chip grid up to the feed points comes on top, so the
chip must keep its own share of the rail's budget below 1.39%.

4 Clocks
========

Each clock pin drives a balanced trunk and tree. The insertion delay from the
pin to the flip-flop and SRAM clock pins, through the clock controller, and
the skew between those pins are listed below in ns, for balancing at the top.
Capture mode equals func mode for tx_clk and rx_clk and shift mode for the
ring. In shift and capture mode scan_clk clocks the ring domain, and in shift
mode all three domains.

======= ====== ========= ======= ======= ======= =======
Mode    Domain Clock pin ss      ss skew ff      ff skew
======= ====== ========= ======= ======= ======= =======
func    tx     tx_clk    3.272   0.389   1.210   0.151
func    rx     rx_clk    3.317   0.418   1.250   0.177
func    ring   ring_clk  2.593   0.532   0.996   0.224
shift   tx     scan_clk  3.284   0.390   1.250   0.151
shift   rx     scan_clk  3.290   0.418   1.277   0.177
shift   ring   scan_clk  2.916   0.532   1.128   0.224
======= ====== ========= ======= ======= ======= =======

The Liberty views give the same delays as clock-tree arcs of the clock pins,
within 0.1 ns (the check of section 8).

5 Port constraints
==================

The constraints assume that a neighbour drives every input like a
sky130_fd_sc_hd__buf_4 and loads every output with 10 fF. The budgets below
are the time outside the block, counted from the mean clock arrival at the
block's own port registers, so the top budgets from its clock pin by adding
the insertion delay of section 4. The ports are timed against the clock
named for each mode.

============ ============== ============ =========== ============= =============
Ports        Budget         func         shift       capture       Limit in ns
============ ============== ============ =========== ============= =============
tx_out_*     output delay   tx_clk       scan_clk    tx_clk        5.5
rx_in_*      input delay    rx_clk       scan_clk    rx_clk        6.0
epoch_in     input delay    tx_clk       scan_clk    tx_clk        4.9
ring_in_*    input delay    ring_clk     scan_clk    scan_clk      20.0
ring_out_*   output delay   ring_clk     scan_clk    scan_clk      22.0
scan_in*     input delay    held at 0    scan_clk    scan_clk      16.0
scan_out*    output delay   0 (scan_en)  scan_clk    scan_clk      16.0
============ ============== ============ =========== ============= =============

The reset pins are asynchronous. Each is bounded to one period of its own
clock from the pin (set_max_delay without clock latency), in test modes to
one scan_clk period. test_mode and scan_en are static in each mode.

6 Resets
========

Each domain has its own active-low reset pin, and a reset of one domain alone
leaves the others running (specification, section 3.2). A pulse of any width
at the pin asserts the domain's internal reset at once, and the internal
reset is released through a two-stage synchronizer and a stretch counter at
least 400 ns after the pin rises. While a domain is in reset, no port of that
domain takes a transfer: tx_out_* and ring_out_* are 0, receive samples and
entering flits are ignored. The first cycle after the internal reset ends is
an ordinary cycle. The pin may be released at any time relative to its clock.

======== ================================================================
Reset    Effect seen at the ports of the other domains
======== ================================================================
tx       ring writes to tx end with an error, ranges are marked invalid
         until the next epoch reference
rx       ring writes to rx end with an error, dump and range counts read 0
ring     tx and rx run on with their configuration and take no ring request
======== ================================================================

7 Test
======

Scan is full, with 40 chains that each stay within one domain: tx 15 chains
(longest 434 flip-flops), rx 22 (longest 463) and ring 3 (longest 317), each
from scan_in[k] to scan_out[k]. The chain listing comes with the build
(``build/flow/scan_chains.lst``). The tester must keep the protocol below
(specification, section 3.3), because each clock controller uses a plain
multiplexer.

1. Outside test, test_mode, scan_en and every scan_in are held low, and
   scan_out is 0.
2. test_mode changes only while scan_en is low, and while ring_clk and
   scan_clk are both low, at least 2 ns after a fall of either clock at its
   pin and 5 ns before its next rise, because it selects the ring domain's
   clock multiplexer directly.
3. scan_en changes only while scan_clk is low and no capture is under way, at
   least 2 ns after a fall of scan_clk at the pin and 12 ns before its next
   rise. scan_en reaches the rx clock controller's multiplexer 9.7 ns after
   the pin at ss. Release 1.1 was handed off with 5 ns before a rise, which
   is too little: at 5 ns the rx domain's scan_clk high phase is cut to
   16.0 ns.
4. Shift: test_mode 1, scan_en 1, scan_clk at up to 25 MHz.
5. Capture: test_mode 1, scan_en 0. A rising edge of scan_clk triggers the
   tx and rx clock controllers, each of which passes exactly two pulses of its
   functional clock, two to three cycles after the trigger. The trigger comes
   at least eight functional cycles after scan_en falls and after the previous
   second pulse. The ring domain is clocked by scan_clk in capture mode.

The clock-controller simulation (``make occ-sim``) shows two pulses per
trigger and no pulse at the controller shorter than half a functional period.
The pin-level simulation (``make clock-pins-sim``) drives both controllers
and the ring multiplexer at the pins, with the routed delays from the pins to
the multiplexers at ss. It passes with rules 2 and 3 kept at their margins,
and shows the short pulse that each rule avoids when it is broken. The trees
below the controllers pass a rise faster than a fall, so at the registers the
low phase is up to 0.46 ns shorter than half a period at ss.

8 Views
=======

The views are built by ``make views`` into build/views from the routed
layout, and ``make views-check`` holds them to the RTL ports, to the routed
timing of the ports (within 20 ps) and to the clock check. The LEF and the
Liberty views are also committed in views/, and sign-off requires them to
equal the ones built.

====================================== ===================================================
File                                   Content
====================================== ===================================================
prut_rcg.gds                           layout with the kit's cells and SRAMs merged
prut_rcg.lef                           abstract: pins, met5 supply pins, met1-met4 blockage
prut_rcg_func_ss_100C_1v60.lib         func-mode timing model at the slow corner
prut_rcg_func_tt_025C_1v80.lib         func-mode timing model at the typical corner
prut_rcg_func_ff_n40C_1v95.lib         func-mode timing model at the fast corner
prut_rcg.v, prut_rcg_pg.v              final netlist without and with supply pins
prut_rcg_{ss,tt,ff}.spef               parasitics (maximum, nominal and minimum RC rules)
prut_rcg_{func,shift,capture}.sdc      constraints of each mode as written on the layout
====================================== ===================================================

Each Liberty view was written with only its own corner loaded, from
constraints without a driving cell on the clock ports. Its clock-to-output
and clock-tree arcs carry no derate, while its setup and hold arcs include
the block's 5% derate, so the top applies its own derate to the block's
delay arcs. Buses appear as single-bit pins. The models leave out the
clock-to-clock bounds of the constraints, and the arcs of the reset pins and
of scan_clk are looser than their bounds, because those bounds leave out the
clock latency.

9 SRAM timing
=============

The seven SRAM macros have a typical-only Liberty view. Sign-off times them
at the slow and fast corners of the cells with that view and a derate of
1.10 late and 0.90 early. Scaled instead by the ratios by which the kit's own
cells slow down and speed up at those corners (up to 2.44 at ss, down to
0.08 at ff), every macro path still meets timing (runs/sram_margin.rst).
These figures are estimates.

10 Sign-off
===========

Release 1.2 is signed off on its own configuration, with the same limits
as release 1.1 and a frozen check against the release 1.1 layout (README).
Release 1.1 meets every target of the specification, clock insertion in
shift mode included (section 4), and its sign-off passed (README). Release
1.0 missed the insertion limit in shift mode at ss (3.527 ns tx, 3.525 ns
rx); a top that was balanced to release 1.0 must take the new figures of
section 4 and the moved clock pins of section 2.

11 Changes in release 1.2
=========================

Release 1.2 is a functional ECO on the routed database of release 1.1
(specification, section 14). The changes that a chip team sees are listed
below.

===================================== ==================================================================
Item                                  Change from release 1.1
===================================== ==================================================================
TX_CONTROL bit 1                      invert: when 1, tx_out_q of every valid sample is negated, one
                                      setting per frame (interface description, section 1); reset 0
ID[7:0]                               reads 0x02 (0x01 in release 1.1)
LEF abstract, pins, outline           unchanged; the committed LEF is byte for byte that of release 1.1,
                                      and sign-off's frozen check finds no change of ports, pin shapes,
                                      pin order or outline
placement and clock tree              unchanged but for the ECO's cells: 5 cells removed, none moved,
                                      two new flip-flops on existing transmit leaf nets
scan chains                           chains 3 and 10 hold one more flip-flop each (434 and 433)
Liberty views                         arc values moved by up to 0.32 ns, listed below
===================================== ==================================================================

The ECO routes its own nets again and the router moves some neighbours'
wires, so the Liberty figures of some ports moved. The table below gives the
largest change of any value of an arc group, in ns, between the release 1.1
and 1.2 views of each corner. Every other arc moved by less than 0.01 ns,
and the receive ports did not move.

=============================== ========= ========= =========
Arc group                       ss        tt        ff
=============================== ========= ========= =========
ring_clk minimum period         0.324     0.158     0.089
ring_out_* clock to output      0.099     0.118     0.077
tx_out_q clock to output        0.030     0.015     0.008
epoch_in setup and hold         0.027     0.015     0.007
ring_in_* setup and hold        0.024     0.013     0.007
tx_rst_n setup                  0.011     0.006     0.003
tx_clk tree and period          0.008     0.004     0.002
=============================== ========= ========= =========
