.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for chip integration of Prut-RCG
.. ----------------------------------------------------------------------------

==============================
Prut-RCG integration notes
==============================

These notes are of release 3.0, an all-layer revision with the function of
release 2.1 and register-bank clock gates, whose changes section 13 lists.
Sections 11 and 12 list those of releases 2.0 and 2.1. Prut-RCG (``prut_rcg``) is one flat sky130hd block with seven SRAM macros. It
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
func    tx     tx_clk    3.198   0.412   1.190   0.176
func    rx     rx_clk    3.428   0.587   1.294   0.248
func    ring   ring_clk  3.260   0.397   1.216   0.141
shift   tx     scan_clk  3.268   0.412   1.251   0.176
shift   rx     scan_clk  3.411   0.587   1.325   0.248
shift   ring   scan_clk  3.462   0.397   1.312   0.141
======= ====== ========= ======= ======= ======= =======

The figures are those of release 3.0 (run 85). The Liberty views give the
same delays as clock-tree arcs of the clock pins, within 0.1 ns (the check of
section 8).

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

Scan is full, with 40 chains that each stay within one domain: tx 14 chains,
rx 23 and ring 3, 18,241 flip-flops with the 219 spare flip-flops, the
longest 473, each from scan_in[k] to scan_out[k] (release 3.0, run 85). The
chain listing comes with the build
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
   rise. scan_en reaches the clock controllers' multiplexers at most
   1.85 ns after the pin at ss (9.7 ns in release 1.1, whose 5 ns margin
   before a rise cut the rx domain's scan_clk high phase to 16.0 ns).
4. Shift: test_mode 1, scan_en 1, scan_clk at up to 25 MHz.
5. Capture: test_mode 1, scan_en 0. A rising edge of scan_clk triggers the
   tx and rx clock controllers, each of which passes exactly two pulses of its
   functional clock, two to three cycles after the trigger. The trigger comes
   at least eight functional cycles after scan_en falls and after the previous
   second pulse. The ring domain is clocked by scan_clk in capture mode.

The clock-controller simulation (``make occ-sim``) shows two pulses per
trigger and no pulse at the controller shorter than half a functional period.
The pin-level simulation (``make clock-pins-sim``) drives both controllers
and the ring multiplexer at the pins, with the delays from the pins to the
multiplexers at ss read from the routed layout. It passes with rules 2 and 3
kept at their margins,
and shows the short pulse that each rule avoids when it is broken. The trees
below the controllers pass a rise faster than a fall, so at the registers the
low phase is up to 0.87 ns shorter than half a period at ss and 0.29 ns at
ff (``make low-phase`` on the release 2.0 layout).

8 Views
=======

The views are built by ``make views`` into build/views from the routed
layout, and ``make views-check`` holds them to the RTL ports, to the routed
timing of the ports (within 20 ps) and to the clock check. It also holds
the LEF's SIZE and every pin's name, direction, use, layer and rectangles to
release 1.2 (tests/cases/release_1_2_pins.txt), and lists the pins' antenna
figures that moved in build/views/antenna_changes.tsv. The LEF and the
Liberty views are also committed, those of release 2.0 in views/ and those of
release 2.1 in views/release_2_1/ (built by ``make metal-release_2_1-views``
in build/eco/release_2_1/src/build/views), and sign-off requires each to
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

Release 2.1 is signed off on signoff/prut_rcg_2_1.toml and release 2.0 on
signoff/prut_rcg.toml, both from one clean checkout (README). Releases 1.1 and 1.2 were signed off on their own commits, and the
README names the command that rebuilds each. Release 1.0 missed the insertion
limit in shift mode at ss (3.527 ns tx, 3.525 ns rx); a top that was
balanced to release 1.0 must take the figures of section 4.

11 Changes in release 2.0
=========================

Release 2.0 is an all-layer revision on the outline, pin map, macro places,
power grid and clock structure of release 1.2, with the function of release
1.2 (specification, section 14). The changes that a chip team sees are
listed below.

===================================== ==================================================================
Item                                  Change from release 1.2
===================================== ==================================================================
ID[7:0]                               reads 0x20 (0x02 in release 1.2); a metal-only revision changes
                                      the low nibble (interface description, section 3.2)
function at the pins                  unchanged
LEF SIZE and pins                     unchanged: every pin has the name, direction, use, layer and
                                      rectangles of release 1.2, which the views check compares
antenna figures of the pins           moved on 109 of the 242 pins, listed below; the LEF gives the new
                                      values
spare cells                           185 groups, 2,220 cells, 16,436 um2, among the standard cells;
                                      they serve later metal-only changes and draw leakage only
scan chains                           40 chains as before; the 185 spare flip-flops join their domains'
                                      chains, the longest now 467
clock insertion and skew              the figures of section 4, the spare flip-flops counted as sinks
Liberty views                         arc values moved, the largest listed below
===================================== ==================================================================

The antenna figures in the LEF's PIN statements follow the new routes. The
views check listed 727 changed figures on the pins below (bit numbers of
each bus); every other pin keeps release 1.2's figures.

============== ======= =============================================================
Pins           Count   Bits
============== ======= =============================================================
scan_in        40      all (each has a new buffer beside its pin)
ring_in_addr   11      1 to 3, 6, 8 to 12, 14, 15
ring_in_data   13      0, 1, 6, 7, 10, 11, 13, 25 to 29, 31
scan_out       10      1, 5, 16, 20, 27, 29, 30, 35, 36, 39
rx_in_i        8       all
rx_in_q        7       0 to 5, 7
tx_out_q       6       1 to 3, 5, 9, 10
tx_out_i       2       5, 6
tx_out_tag     1       2
single pins    11      epoch_in, ring_in_done, ring_in_error, ring_in_valid,
                       ring_in_write, ring_rst_n, rx_in_valid, rx_rst_n, scan_en,
                       test_mode, tx_rst_n
============== ======= =============================================================

The new layout routes every net again, so the Liberty figures of most ports
moved. The table below gives the largest change of the arcs of each group
at the least slew and load, in ns, new minus release 1.2, for the 14 groups
that moved most at ss (``scripts/lib_changes.py`` on the views of commit
b9429c4 and of release 2.0). A top that was timed with release 1.2's views
must be timed again with these.

================================================ ========= ========= =========
Arc group                                        ss        tt        ff
================================================ ========= ========= =========
ring_out_data clock to output (ring_clk)         +1.975    +0.936    +0.567
ring_out_addr clock to output (ring_clk)         -1.287    -0.644    +0.403
tx_clk minimum period (tx_clk)                   -1.018    -0.524    -0.336
epoch_in setup (tx_clk)                          -1.000    -0.552    -0.310
rx_in_i setup (rx_clk)                           +0.934    +0.476    +0.317
rx_in_i hold (rx_clk)                            -0.842    -0.434    -0.292
epoch_in hold (tx_clk)                           +0.838    +0.424    +0.276
ring_rst_n setup (ring_clk)                      -0.804    -0.420    -0.302
rx_in_q setup (rx_clk)                           +0.783    +0.432    +0.283
rx_in_valid setup (rx_clk)                       -0.749    -0.435    -0.294
rx_in_q hold (rx_clk)                            -0.746    -0.402    -0.274
ring_out_valid clock to output (ring_clk)        +0.732    +0.396    +0.240
rx_in_valid hold (rx_clk)                        +0.727    +0.437    +0.311
ring_in_data hold (ring_clk)                     -0.626    -0.286    -0.176
================================================ ========= ========= =========

12 Changes in release 2.1
=========================

Release 2.1 adds TX_CONTROL.cw, a continuous-wave calibration tone, by
reconnecting spare cells of the release 2.0 layout (specification, sections
5.7 and 15). Every base layer, met3 and met4 included, keeps release 2.0's
drawing, and the changed nets lie on li1, met1 and met2. The changes that a
chip team sees are listed below.

===================================== ==================================================================
Item                                  Change from release 2.0
===================================== ==================================================================
ID[7:0]                               reads 0x21 (0x20 in release 2.0)
TX_CONTROL                            bit 2 is cw; every TX_CONTROL write sets it, and earlier releases
                                      ignore it (interface description, sections 1, 3.3 and 4)
other function at the pins            unchanged
LEF                                   the same statements as release 2.0's, SIZE, pins and antenna
                                      figures included; only the order of the two supply pins differs
scan chains                           unchanged; the two spare flip-flops taken into use stay in
                                      their chains
clock insertion and skew              unchanged cells and tree; the clock check of the 2.1 layout gives
                                      3.321 ns func and 3.399 ns shift (tx, ss) and 0.485 ns skew
                                      (ring), 3 to 9 ps over section 4's figures, from the
                                      cut resistances of the database (below)
Liberty views                         arc values moved by 0.027 ns at most, listed below
===================================== ==================================================================

The table below gives the arcs that moved by 5 ps or more at ss, new minus
release 2.0, in ns, from ``scripts/lib_changes.py`` on the views of release
2.0 and 2.1 (48 arc groups differ at each corner, the rest by less than
5 ps).

================================================ ========= ========= =========
Arc group                                        ss        tt        ff
================================================ ========= ========= =========
rx_in_valid hold (rx_clk)                        +0.027    +0.024    +0.020
rx_in_valid setup (rx_clk)                       -0.025    -0.022    -0.018
ring_clk minimum period (ring_clk)               +0.008
ring_out_data clock to output (ring_clk)         -0.008    -0.009    -0.006
epoch_in hold and setup (tx_clk)                 +/-0.006  +/-0.006  +/-0.006
clock tree paths of rx_clk and ring_clk          +0.006    +0.008    +0.006
tx_out_i, tx_out_q, tx_out_valid clock to output +0.006    +0.005    +0.004
================================================ ========= ========= =========

These moves come from the cut resistances held in the database, not from
the ECO's wiring. Every stage of the flow applies the layout platform's
estimate values, which the database keeps (via3 at 0.377 ohm), and
extraction takes them from there. The metal-only ECO stores its layout by
reading the patched DEF into a new database, which holds no cut resistance,
so extraction falls back on its own figures. The 2.0 layout read back from
its DEF in the same way, with no change, gives release 2.1's clock figures
exactly and, at ss, every arc group of the table above within 1 ps of
release 2.1, except ring_out_data (``make release-2-1-readback``). One
unchanged clock net, clock_rx_free_0we1x, extracts at 290.8 ohm with the
platform's values, 410.3 ohm read back and 436.6 ohm with the kit's values
(via3 at 3.41 ohm), in either database. ring_out_data's clock to output is
8 ps later in release 2.1 than read back, while its worst path at ss is the
same to 0.3 ps in both; the rest was not traced.

The sign-off command sets the kit's cut resistances itself, so neither
release's views hold exactly the parasitics that it timed. With the kit's
values, the clock check of the 2.0 layout gives 3.328 ns func and 3.407 ns
shift insertion (tx, ss) and 0.486 ns skew (ring), 6 to 13 ps over section
4's figures and within the limits (``make clock-check-kit-cuts``). The views
were not written again with those values.

ring_out_data. Its clock-to-output at ss grew by 1.975 ns from release 1.2
to 2.0 (section 11), in one bit, ring_out_data[12]. Its register,
u_ring.flit_exit_q[14], sits 3,516 um from the east pin in release 2.0, 78 um
nearer than in release 1.2, so the distance is not the cause. Repair built
the path as twelve inv_2 and inv_4 stages about 300 um apart in release 2.0,
against four inv_8 and inv_6 stages about 900 um apart in release 1.1's
layout, which release 1.2 kept, and the repeaters account for 2.14 ns of the
change. Bypassing one inverter pair by metal saves an estimated 0.28 ns
within the slew limit, and more would need larger repeaters, so new cells.
The path keeps 21.3 ns of slack against its 22 ns output budget, so release
2.1 leaves it as it is, and a top that was timed with release 1.2's views
must take release 2.0's.

13 Changes in release 3.0
=========================

Release 3.0 is a new layout of the release 2.1 function, with the repairs
below, on release 2.1's outline, pin map, macro places, power grid and trunk
structure. Register
banks written far less often than every cycle take their clock through gates
of their own (specification, section 3.5), and the ring exit register stands
by the east pins. The changes that a chip team sees are listed below.

===================================== ==================================================================
Item                                  Change from release 2.1
===================================== ==================================================================
ID[7:0]                               reads 0x30 (0x21 in release 2.1)
function at the pins                  release 2.1's, with the repairs that the interface description
                                      states: an epoch that meets a turning ring starts frame 0 on
                                      its grid, the signed range word and its valid flag of
                                      specification section 7, code writes refused while a posted
                                      enable is not yet in the snapshots, code loads that wait for a
                                      fetch, posted writes kept whole through a ring reset
power at the workload                 117.91 mW in all (2.1: 137.25 mW), of which the design's own
                                      65.79 mW (2.1: 85.1 mW) and the macros 52.1 mW as before
LEF                                   SIZE, pins and pin order as release 2.1's; antenna figures of
                                      the pins follow the new routes
Liberty                               the arcs of a new layout; ring_out_* clock-to-output 2.0 to 3.4 ns
                                      shorter at ss (below)
scan chains                           40 chains, longest 473 flip-flops; the bank registers stay
                                      in their domain's chains and shift with their gates opened by
                                      test_mode
clock insertion and skew              section 4
===================================== ==================================================================

The Liberty arcs that moved most at ss from the release 2.0 views are listed
below in ns (release 2.1's differ from 2.0's by 0.03 ns at most, section 12). The ring outputs are shorter because their register
(u_ring.flit_exit_q) now sits beside the east pins, where release 2.0 had it
3,516 um away behind a chain of repair inverters. The input arcs follow the
new placement of the registers behind each input, and every port still meets
its budget in sign-off.

================================================ ========
Arc                                              Change
================================================ ========
ring_out_data rising edge (ring_clk)             -3.374
ring_out_addr rising edge (ring_clk)             -3.035
ring_out_error rising edge (ring_clk)            -2.663
ring_out_write rising edge (ring_clk)            -2.391
ring_out_done rising edge (ring_clk)             -2.100
ring_out_valid rising edge (ring_clk)            -2.031
ring_rst_n setup rising (ring_clk)               -1.509
ring_in_data setup rising (ring_clk)             +1.459
ring_in_addr setup rising (ring_clk)             +1.311
ring_in_data hold rising (ring_clk)              -1.174
ring_in_addr hold rising (ring_clk)              -1.070
ring_in_done setup rising (ring_clk)             +0.940
================================================ ========

The views and the flow's own extraction use the kit's cut resistances
(via3 at 3.41 ohm), which the sign-off command also uses, so the views hold
the parasitics that sign-off timed.
