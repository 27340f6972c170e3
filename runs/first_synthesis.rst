.. ----------------------------------------------------------------------------
.. first_synthesis.rst
.. First synthesis of the full RTL
.. ----------------------------------------------------------------------------

=================================
First synthesis of the full RTL
=================================

1 Run
=====

The whole RTL (the 41 files under ``rtl/`` as they stood before the units'
first commit, SHA-256 of the files in name order ``b1d7f91c278f``) was
synthesized flat at ss, 1.60 V, 100 C against the functional constraints, with
CHANNELS at 16 and SCAN_CHAINS at 32 (``make synth``). Synthesis aims 0.4 ns
earlier than the constraints on tx_clk and rx_clk, which is the extra setup
of the scan twins that replace the flops after the floorplan. The run took
10 s of CPU on 8 threads.

2 Size
======

The netlist is compared below with the size estimate that the block was
planned with. Cell area leaves out the seven macros, which take 1,804,117 um2.

======================= ============ ==============================
Figure                  Netlist      Plan
======================= ============ ==============================
Cells                   35,101       37,900 before buffers and ties
Registers               17,637       15,250
Cell area (plain flops) 565,508 um2  about 500,000 um2
Cell area (scan twins)  676,075 um2
Buffers and inverters   1,261
======================= ============ ==============================

The registers of each clock domain are counted below by tracing every clock
pin back to its clock controller or to the ring multiplexer.

================== ========= ======
Domain             Registers Plan
================== ========= ======
tx                 6,488     5,800
rx                 10,179    8,500
ring               950       900
Clock controllers  20        50
================== ========= ======

The units that hold most of the difference are listed below.

=================== ========= ===================================
Unit                Registers Plan
=================== ========= ===================================
``u_tx.u_channel``  5,220     4,800 (channel ring)
``u_rx.u_ring``     5,679     5,300 (channel ring)
``u_rx.u_store``    2,960     2,000 (dump holding registers)
``u_rx.u_range``    521       300 (range and status)
``u_tx.u_fetch``    449       400 (code and command fetch)
=================== ========= ===================================

3 Scan chains
=============

With at most 500 flops in a chain and every chain inside one domain, the
domains need 13, 21 and 2 chains, 36 in all. With SCAN_CHAINS at 32 the
stitch step stops, as it must::

   Error: scan_stitch.tcl, 46 the registers need 36 chains of 500, and the block has 32

The placement run (``first_placement.rst``) used a build copy of the package
with SCAN_CHAINS at 40, which gives 15, 22 and 3 chains of at most 463 flops
and leaves room for growth of the RTL. The number of chains is set in the
package, and the Prut-RCG block specification (section 1) names 32 chains
split 12, 18 and 2, so the count has to be changed there before the chains
are final.

4 Timing estimate
=================

Synthesis met the 12.218 ns clock with 0.12 ns to spare by its own estimate
of the layout, with the scan allowance above. Its latest path runs through the
receive channel ring (``u_rx.u_ring.ring_q[194]`` to ``ring_q[567]``). The
placed timing is in ``first_placement.rst``.

5 Not checked
=============

This run checks size and structure only. The testbench, the crossing check
and sign-off were not run on this netlist. The RTL was still changing while
the run was made, so later counts will differ.
