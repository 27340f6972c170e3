.. ----------------------------------------------------------------------------
.. first_layout.rst
.. Clock trunks, repair, routing and GDS of the first layout
.. ----------------------------------------------------------------------------

=============================
First layout of the full RTL
=============================

1 Run
=====

The netlist of the first placement was taken from the floorplan through the
clock structure, timing repair, global and detailed routing, fill and GDS
(``make route gds``), then through the clock check (``make clock-check``) and
the whole sign-off. The floorplan was built again because the SRAM LEFs are
now run-time copies with antenna gate areas and because the channel mouths
got soft blockages. The whole flow takes under 5 minutes on 8 threads, of
which detailed routing takes 15 s.

.. image:: layout.png

2 Clock structure
=================

Each clock controller is placed at the centre of its domain's sinks, with the
gates that feed only its registers. The datapath clock gate stands beside
it. Each fast domain has two trunks on met3 and met4 with the ``trunk`` rule
(twice the width and spacing): one behind the datapath gate, and one for the
ungated registers and SRAM ports, behind an always-open copy of the gate cell
so that both trunks start together at every corner. A trunk is a balanced
binary tree of sky130_fd_sc_hd__clkinv_16 stages with an even count from root
to tap. Sinks across the macro row from their trunk get a tap of their own.
The tree builder then builds the leaves below the 35 taps only, and every
tap is padded with clkbuf_4 cells to the latest tap of its domain. The
trunks built are listed below.

============== ====== =============== ====== ===============
Trunk          Sinks  Span (um)       Levels Taps
============== ====== =============== ====== ===============
tx gated       5,390  826 to 3,242    2      4
tx ungated     1,103  869 to 4,258    3      8 and 3 across
rx gated       5,700  1,147 to 3,527  2      4
rx ungated     4,485  68 to 3,604     3      8 and 3 across
ring           953    541 to 2,067    2      4 and 1 across
============== ====== =============== ====== ===============

scan_clk runs from a clkbuf_16 at its pin to a clkinv_16 pair beside the ring
multiplexer, which drives the three multiplexers and the capture
synchronizers. tx_clk, rx_clk and ring_clk each drive a clkbuf_16, which is
also the port buffer.

3 Clock figures
===============

The insertion delay and skew of the routed layout, extracted with the maximum
RC rules at ss and the minimum ones at ff, are listed below in ns
(``scripts/clock_check.tcl``). Delays include the 5% derates of the
constraints.

======= ====== ========= ======== ========= ========
Mode    Domain ss insert ss skew  ff insert ff skew
======= ====== ========= ======== ========= ========
func    tx     4.088     0.439    1.472     0.161
func    rx     4.615     0.392    1.632     0.147
func    ring   3.193     0.384    1.168     0.139
shift   tx     4.932     0.439    1.796     0.161
shift   rx     5.199     0.392    1.879     0.147
shift   ring   4.001     0.384    1.444     0.139
capture tx     4.088     0.439    1.472     0.161
capture rx     4.615     0.392    1.632     0.147
capture ring   4.001     0.384    1.444     0.139
======= ====== ========= ======== ========= ========

Skew is within 0.6 ns in every domain, mode and corner. Insertion meets
3.5 ns at ff and misses it at ss in every domain but the functional ring. The
clock check fails on these eight rows, as it must.

4 Attempts on insertion
=======================

Three trunk designs and the tree builder alone were measured on the placement
at ss, func mode, before routing. The latest tap of each domain is given in
ns.

============================================ ===== ===== =====
Attempt                                      tx    rx    ring
============================================ ===== ===== =====
Pairs of clkinv_16 at every node, gate apart 4.19  4.30  2.78
Single stages, open gate copy                3.86  4.23  2.55
Controller cells moved with their gates      3.87  4.43  2.54
Tree builder alone, ``-max_skew 0.5``        3.44  5.10  2.93
============================================ ===== ===== =====

The first attempt also showed that a clkbuf_2 pad in front of a clkinv_16 adds
0.40 ns where the next adds 0.17, so the padding overshot and the latest tap
kept moving. Pads are now added only where a tap lies earlier than the latest
by more than its last pad added. The tree builder alone balances the
controllers' own registers into the domain and puts the receive domain at
4.8 ns.

The reason for the miss is the path ahead of the trunk. At ss the tx path
spends about 0.4 ns in the pin buffer and its wire, 0.35 in the pulse gate,
0.35 to 0.5 in the multiplexer and 0.45 in the datapath gate, so 1.6 ns are
gone at the trunk root. The four clkinv_16 stages of a trunk take 1.0 to
1.4 ns and the leaves 0.7 to 1.0 ns. In shift mode scan_clk first crosses
1.2 mm to the ring multiplexer and up to 1.4 mm more to each controller. The
3.5 ns limit leaves no room for this chain of cells at ss with the 5% derate,
whatever the trunk. A faster controller (a multiplexer and gate of larger
drive) or a controller split per trunk half are the changes left to try.

5 Timing
========

The slack of the routed layout, extracted as above, is listed below for each
mode and corner in ns. No endpoint fails.

======= ====== ========= ========= ======== ========
Mode    Corner Setup WNS Setup TNS Hold WNS Hold TNS
======= ====== ========= ========= ======== ========
func    ss     +1.191    0.000     +0.508   0.000
func    ff     +4.313    0.000     +0.107   0.000
shift   ss     +9.526    0.000     +0.508   0.000
shift   ff     +11.189   0.000     +0.107   0.000
capture ss     +1.191    0.000     +0.508   0.000
capture ff     +4.313    0.000     +0.107   0.000
======= ====== ========= ========= ======== ========

Repair after the tree ran on all six scenes with 0.05 ns of setup and 0.15 ns
of hold in hand. It added 264 buffers, 1,078 hold buffers and rebuilt 366
cones of logic. Hold was repaired again on the global routes with 0.10 ns in
hand (424 cells), because the routes took it to -0.09 ns.

6 Routing
=========

The figures of the routing steps are listed below.

========================================= =========================
Figure                                    Value
========================================= =========================
Global route overflow, first run          127 (met1 51, met3 60)
Global route overflow, this run           323 (met1 141, met3 152)
Antenna violations after global route     188, mended by 78 diodes
                                          and 44 repeaters
Detailed route violations                 0
check_antennas, check_wiring              0, 0
Signal wire                               3.46 m on met1 to met4
Vias                                      500,567
========================================= =========================

The overflow is not zero, which the flow requires before detailed routing.
The congestion report puts it in rows just south of the macro row, along the
port 0 pin faces of u_code_ram0 and u_code_ram1 (the tightest gcell at 1504,
331 um), and the nets named there are receive-side registers and ring
snapshots. The soft blockages added at the channel mouths did not reach
these rows. Tie cells for the SRAM inputs stand in the same rows. The router
still finished clean, but the overflow has to be removed before the layout
is final: soft blockages along the pin faces and tie cells kept off them are
the next fix. A trial global route of the same placement with met3 and met4
kept back by 0.10 in place of 0.20 and 0.15 left an overflow of 92 at the
same gcell, so the layer shares alone do not cure it.

7 Sign-off
==========

The whole sign-off was started on this layout. Its outcome is recorded in
``runs/signoff.rst``.

8 Not checked
=============

The floorplan check passes on the new placement. On the final DEF it fails,
because its chain trace does not pass the hold and antenna cells that now sit
in the scan chains, so it is run on the placement only. No metal fill was
added, so the FILL layer mapping of the stream does not arise. Power sources
were not given, so the drop analysis feeds the met5 straps over their whole
length.
