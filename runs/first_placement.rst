.. ----------------------------------------------------------------------------
.. first_placement.rst
.. First placement and its congestion fix
.. ----------------------------------------------------------------------------

===============================
First placement of the full RTL
===============================

1 Run
=====

The netlist of the first synthesis (``first_synthesis.rst``), built again with
SCAN_CHAINS at 40 in a build copy of the package, was taken through the
floorplan, the scan swap, the power grid, global placement, scan stitching
and detailed placement (``make place reports route-estimate``). Timing is at
ss, 1.60 V, 100 C with the 5% derates, 10% on the SRAMs, the full uncertainty,
scan flops and clock gates in, and ideal clocks, on wires estimated from the
placement. The CI flow, synthesis to the checked placement, takes about 30 s
on 8 threads.

.. image:: first_placement.png

2 Floorplan
===========

The outline follows from the netlist as the floorplan script sizes it. The
cells take a third more area than planned, so the core is wider than the
planned 4,520 um, and the macro row (Prut-RCG block specification, section 10)
leaves a wider east margin.

======================== ====================================
Figure                   Value
======================== ====================================
Die                      4754.56 x 1185.92 um (aspect 4.01)
Core                     4734.32 x 1164.16 um, 5.51 mm2
Starting utilization     45.0% (cells with scan twins and macros)
Utilization after repair 47.4% (taps, port and repair buffers in)
Macro row                386.24 to 802.78 um, channels 60.26 um
Column                   168.10 to 1023.10 um, gap 60.00 um
East margin              457.7 um (about 200 um planned)
tx_clk pin               x = 2458.47 um, north edge
rx_clk pin               x = 2188.45 um, south edge
======================== ====================================

3 Timing
========

The slack of each path group after detailed placement is listed below for
each mode, in ns. Paths through the SRAMs rest on their typical-only model,
so figures on those paths are estimates. Hold is shown for completeness only,
since the clocks are ideal.

======= ============ ========= ========= ========
Mode    Group        Setup WNS Setup TNS Hold WNS
======= ============ ========= ========= ========
func    tx_clk       0.807     0.000     0.604
func    rx_clk       0.715     0.000     0.503
func    ring_clk     20.293    0.000     0.716
func    asynchronous 2.029     0.000     0.681
func    path delay   9.038     0.000     -
shift   scan_clk     10.769    0.000     0.503
shift   tx_clk       9.921     0.000     0.604
shift   rx_clk       10.002    0.000     0.611
shift   asynchronous 27.884    0.000     -
capture tx_clk       0.807     0.000     0.604
capture rx_clk       0.715     0.000     0.503
capture scan_clk     10.769    0.000     0.716
capture asynchronous 0.904     0.000     -
======= ============ ========= ========= ========

The worst path of each fast clock in func mode is a multiplier stage. Lines
from the report::

   tx_clk  0.807  u_tx.u_pipeline.u_multiplier_q.lower_q[2] -> u_tx.u_pipeline.u_multiplier_q.scaled_q[12]
   rx_clk  0.715  u_rx.u_loop.early_q_q[2] -> u_rx.u_loop.early_power_q[19]
   rx_clk  0.720  u_rx.u_ring.product_i_q[1] -> u_rx.u_ring.u_wipeoff.i_sin_q[17]

The reset trees are the slowest asynchronous paths. In func mode the receive
reset reaches the last of its 10,179 registers 10.9 ns after the release
register, and in capture the rx_rst_n pin reaches them in 12.4 ns of its
13.02 ns bound. Both must be rebuilt with the clock tree in view.

4 Congestion
============

The first placement of this netlist routed globally with an overflow of
35,316 tracks, 7.3% of the die over capacity and up to 212% at the macro
faces. The congestion report put most of it inside the macro row, on gcells
over the macros with no capacity left, and the nets named there were mostly
scan links. Of the 887 nets with pins on both sides of the row, 693 joined
two flops of one chain. The stitcher had cut each domain into strips of equal
count from west to east and walked each strip in bands of rows, so a strip
that held flops north and south of the row crossed it at every band.

The stitcher now walks each domain's flops south of the row first and north of
it after, each side in 50 um columns, up and down in turn, and cuts that walk
into the domain's chains. Only the chain that holds the turn crosses the row.
The placement and the netlist were the same in both runs, and the figures are
compared below.

=============================== ========== ==========
Figure                          Before     After
=============================== ========== ==========
Nets across the macro row       887        196
Scan links across the row       693        2
Global route overflow (tracks)  35,316     90
Die over capacity               7.3%       0.0%
Signal wire (global route)      7.04 m     4.55 m
Worst slack on global routes    -0.33 ns   +0.33 ns
tx_clk setup WNS (placement)    0.671 ns   0.807 ns
rx_clk setup WNS (placement)    0.453 ns   0.715 ns
=============================== ========== ==========

The 196 nets left across the row are the crossings of the RTL (frame count
and epoch reference to rx, ring writes and snapshots), clocks, resets and the
tx side pins of the code memories.

A banded placement was tried too, on a build of the RTL from an hour
earlier, with the tx and rx logic kept in regions north and south of the row. The layout tool closes a region to every
cell outside it, so repair buffers had to sit in the west end, and the
timing-driven placement inside the regions failed its slack (-1.84 ns) and
overflowed further. The placement is therefore left free, and the stitcher
keeps the chains on their side.

5 Scan chains
=============

The chains per domain are listed below. None ends on the first stage of a
synchronizer, which the floorplan check confirms.

====== ====== ===============
Domain Chains Flops per chain
====== ====== ===============
tx     15     432 to 433
rx     22     462 to 463
ring   3      316 to 317
====== ====== ===============

6 Checks
========

The checks below were run on this placement.

============================== ===================================================
Check                          Result
============================== ===================================================
Stage checks, three modes      pass: no unconstrained endpoint, no empty query,
                               macros legal, every supply pin on VPWR or VGND
Floorplan check                pass: utilization 0.4500, aspect 4.009, 40 chains
Floorplan check, flipped macro fails as it must: ``macro u_code_ram1 is MY, not R0``
Equivalence with the RTL       equivalent in 17 s, scan_en held 0, scan outputs
                               taken off both sides
Equivalence, planted fault     a NAND2 turned into a NOR2 was found not equivalent
Early sign-off, three modes    partial, with sdc, constrained, exceptions and the
                               tap rule passing (trial configuration, see below)
============================== ===================================================

The early sign-off ran on the placed DEF in a scratch copy of the project, with
a trial configuration that lists the three modes and the two SRAMs and names
sky130_fd_sc_hd__buf_4 and 10 fF as the driver and load of every port. Its
first try failed three items, which were mended in the constraints before the
figures above were taken. A bound on crossings from rx to tx matched no path,
because the RTL synchronizes no receive flag into tx. Three reset bounds had
no comment right above them. The false path on scan_in in capture removed the
bound of a crossing, and is now a bound of one scan_clk period. The locked
limits name no port driver or load, so the sign-off configuration must name
the ones that the constraints use.

7 Open
======

Ten pins stay over the 1.0 ns slew limit after repair, all on the range-log
write data, whose flops sit south of u_rlog_ram while its din0 pins face the
column gap. The placement estimate runs these wires straight over the macro,
where no buffer can go, so they are left to the repair on global routes::

   u_rlog_ram.u_macro/din0[18]             1.00    1.51   -0.51 (VIOLATED)
   u_cmd_ram.u_macro/addr1[4]              1.00    1.09   -0.09 (VIOLATED)


The count of 40 chains is not yet in the RTL, which still names 32. The clock
trunks, the clock tree, hold repair, routing and the early sign-off run were
not part of this run; the sign-off configuration does not exist yet. ring_clk
reaches no register in shift and capture, which the sign-off clock check will
have to accept or the constraints will have to drop.
