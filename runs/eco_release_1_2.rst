.. ----------------------------------------------------------------------------
.. eco_release_1_2.rst
.. Record of the release 1.2 functional ECO
.. ----------------------------------------------------------------------------

=====================================
Release 1.2 functional ECO (run 33)
=====================================

1 The change
============

Release 1.2 adds TX_CONTROL.invert, which negates tx_out_q of every valid
sample with one setting per frame, and reads revision 0x02 in ID
(specification, section 14). It was made with ``make eco`` on the routed
release 1.1 database (build/flow/11_final.odb), which stays as ``make``
rebuilds it. The patch (eco/release_1_2.patch) changes four RTL files, the
model, the testbench and the documents of a copy under build/eco/src.

The register-by-register comparison of the release 1.1 netlist with the
patched RTL found the two flit data registers of an ID read different. The
cone script added the eleven output registers of tx_out_q[11:1], which read
a new register, and the two new flip-flops. The cone report
(build/eco/cones.tsv) gives the size of the patch, from which the goals of
signoff/prut_rcg_eco.toml were set.

=============================================== ======== ======== ============
Registers                                       Count    Gates    Boundary
                                                                  nets
=============================================== ======== ======== ============
u_ring.flit_q[1][3:2] (ID read bits 1 and 0)    2        220 each 237 to 238
u_tx.u_pipeline.out_quadrature_q[11:1]          11       2 to 7   3 to 13
u_tx.u_write.invert_q, sample_invert_q (new)    2        4 each   4 and 6
all, with gates shared between cones            15       261      262
=============================================== ======== ======== ============

The two flit registers take the whole read multiplexer of the ring, because
synthesis folds the ID constant into it, so 440 of the copied gates serve two
bits. A cone copy was kept, since 261 gates are under 1% of the block.

2 Development of the script
===========================

Five trial runs of the ECO script on the same database decided its steps.
They were made before the committed flow existed and are not separate rows
of the runs table.

1. Cone cells placed at the centre of their cone's registers, loads joined
   straight to the existing drivers. Placement estimates gave -0.249 ns at
   ss on u_tx.u_write.write_data_q[1] to the channel ring: the new load of
   the invert cone, 560 um away, slowed that flop's own path, which had
   +1.162 ns on release 1.1. The 440 gates of the flit cones piled up at
   x 1,190 to 1,250 um in the north band, global routing left an overflow of
   722, and detailed routing still had 249 violations after 28 iterations,
   so the run was stopped.
2. New cells moved over 30 rounds to the centre of the pins that they
   connect to, and a new load over 60 um from an existing driver hung from
   a buffer of its own beside that driver. Overflow fell to 51, but the
   copied nor4_1 of the frame setting drove 470 um (5.28 ns), and the path
   into sample_invert_q had -0.473 ns.
3. Every start cell and net held by dont_touch while repair_design and
   repair_timing worked on the new wires. Repair also takes out copied
   buffers, so the list of new cells is taken again after it. The run routed
   with 0 violations and no antenna violation.
4. The dead-logic sweep took out a full adder whose sum had lost its load
   while its carry still drove the next adder, and equivalence failed on the
   undriven carry. The sweep now takes a cell only when none of its outputs
   has a load.

3 The ECO run
=============

The run of ``make eco`` at commit 76396c2 (run 33) took 2 minutes at 8
threads. Its
figures are listed below, from the script's log and sign-off's frozen
check.

===================================== ===========================================================
Figure                                Value
===================================== ===========================================================
cells added                           438: 247 copied gates, 56 tap buffers, 133 repair cells
                                      (64 load_slew, 51 rebuffer, 18 remap), 2 flip-flops
cells removed                         5 gates of the old ID read path (_19545_ to _19550_)
cells moved, cells resized            0 and 0
nets rerouted                         976 (587 nets had their wires taken off; the router moved
                                      neighbours' wires too)
global route                          717 nets, 12 gcell edges over the adjusted capacity by 13
                                      tracks, each with free tracks
detailed route                        0 violations after 7 iterations; 24 nets bridged and 3
                                      diodes added for antennas by the router, 0 left
scan chains                           sample_invert_q in chain 3 (434 flops), invert_q in chain
                                      10 (433 flops)
equivalence                           the ECO netlist proved equal to the patched RTL
===================================== ===========================================================

The script's log shows the steps::

    ECO edits: 263 new cells, 2 of them flip-flops
    ECO taps: 149 buffers in front of new loads over 60 um from their driver
    ECO clock: u_tx.u_pipeline.sample_invert_q$_DFFE_PN0P_ takes the clock net of u_tx.u_channel.ring_q\[2462\]$_DFF_PN0_, 2.185 um away
    ECO clock: u_tx.u_write.invert_q$_DFFE_PN0P_ takes the clock net of u_tx.u_write.write_data_q\[29\]$_DFFE_PN0P_, 78.444 um away
    ECO removed: 5 cells that drive nothing
    ECO nets: 587 with their wires taken off
    ECO route round 1: 0 antenna violations

4 Paths through the changed logic
=================================

The worst paths into and out of the changed and new registers, on extracted
wires, are listed below for release 1.1 and for the ECO layout
(eco/changed_paths.tcl, in ns; a dash for a register that release 1.1
lacks). Setup is at ss (func and capture mode, which agree here, and shift
mode), hold at ss and ff.

======================== ===== ============== ============== ============== ============== ==============
Registers                Path  Setup func ss  Setup shift ss Hold func ss   Hold func ff   Hold shift ff
                               1.1 / 1.2      1.1 / 1.2      1.1 / 1.2      1.1 / 1.2      1.1 / 1.2
======================== ===== ============== ============== ============== ============== ==============
flit_q[1][3:2]           into  33.57 / 34.17  23.57 / 24.17  1.39 / 2.33    0.38 / 0.64    0.38 / 0.64
flit_q[1][3:2]           out   47.29 / 47.29  37.29 / 37.29  0.83 / 0.84    0.21 / 0.21    0.21 / 0.21
out_quadrature_q[11:1]   into  9.90 / 5.28    37.03 / 32.41  0.83 / 1.13    0.21 / 0.30    0.21 / 0.30
out_quadrature_q[11:1]   out   4.57 / 4.57    18.49 / 18.47  0.71 / 0.71    0.15 / 0.15    0.15 / 0.15
sample_invert_q          into  - / 8.13       - / 35.26      - / 2.03       - / 0.61       - / 0.61
sample_invert_q          out   - / 8.10       - / 35.23      - / 1.33       - / 0.38       - / 0.38
invert_q                 into  - / 8.16       - / 35.29      - / 2.18       - / 0.61       - / 0.61
invert_q                 out   - / 8.25       - / 35.39      - / 1.39       - / 0.40       - / 0.40
======================== ===== ============== ============== ============== ============== ==============

The negation costs the quadrature output registers 4.6 ns of their 9.9 ns
of setup slack. Every other path moved by less than 0.1 ns.

5 Slack of the block
====================

The table below compares sign-off's worst setup and hold slack of every mode
and corner, in ns, between release 1.1 (run 31) and the ECO layout (sign-off
of the ECO configuration with --only timing on this layout).

========= ========== ============ ============ ============ ============
Mode      Corner     Setup 1.1    Setup 1.2    Hold 1.1     Hold 1.2
========= ========== ============ ============ ============ ============
func      ss         0.544        0.538        0.521        0.521
func      tt         4.337        4.335        0.228        0.227
func      ff         4.733        4.732        0.119        0.119
shift     ss         9.311        9.311        0.509        0.513
shift     tt         10.647       10.647       0.227        0.227
shift     ff         11.138       11.138       0.119        0.120
capture   ss         0.977        0.976        0.521        0.521
capture   tt         4.337        4.335        0.228        0.227
capture   ff         4.733        4.732        0.119        0.119
========= ========== ============ ============ ============ ============

The worst setup check is still the recovery of the transmit reset, 6 ps
less than in release 1.1. The clock check on the ECO layout gives 3.317 ns
of insertion at most (func rx at ss) and 0.530 ns of skew at most (ring).

6 Picture
=========

The picture below (runs/eco_layout.png, ``make eco-image``) marks the 438
new cells in red on the ECO layout. The flit cones lie in the north band
west of the command memory, beside the ring's registers, and the output
cones at x 2,900 to 3,100 um below the tx_out_q pins.

.. image:: eco_layout.png
   :width: 900

7 Sign-off (runs 34 and 35)
===========================

Run 34 is one ``make signoff SIGNOFF_ARGS=--record`` of a clean checkout of
commit dce61ab, in 87 minutes at 8 threads. It rebuilt release 1.1 from
synthesis, ran the ECO, which gave the same 438 added and 5 removed cells
and the same layout as run 33, proved the ECO netlist equal to the patched
RTL, and ran the command and every own check on both layouts. The target
exited 0. The last lines of the two sign-off reports and of the ECO's own
checks were::

    PASS  drc          3 of 3 items passed, 2095 s
    SIGNOFF PASS prut_rcg: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace ...
    PASS  frozen       7 of 7 items passed, 225 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS prut_rcg_eco: 31 passed; not applicable: levels, faults, record
    CLOCK CHECK PASS: build/flow/11_final.def
    FLOORPLAN CHECK PASS: build/flow/11_final.def
    LATENCY PASS: 9 cycles, spread 0; inverted 9 cycles, spread 0
    VIEWS CHECK PASS
    SCAN PASS 40 chains, 17609 flops, longest 463, 575 bits a chain in 1038 cycles
    prut_xcheck_tb on build/flow/11_final.v: pass

Run 35 is ``signoff run --release`` on both configurations of the same
checkout and layouts::

    SIGNOFF PASS prut_rcg: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS prut_rcg_eco: 32 passed; not applicable: levels, faults

The checkout of that run lay outside the project's usual place, so the lock
check of the release 1.1 configuration had no locked files to compare and
was not applicable there; it passed in the release run of the same
checkout. The main figures of the ECO layout were cell area 777,230 um2
(774,522 for release 1.1), power 135.0 mW (135.2), wire 3.70 m (3.64) and a
static drop of 1.61% (1.61%).

8 Not checked
=============

The trial runs of section 2 are described from their logs, which are not
kept. The goals on the frozen figures were set from the cone report after
those trials, not before them.
