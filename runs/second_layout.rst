.. ----------------------------------------------------------------------------
.. second_layout.rst
.. Open layout items of the first layout, and their fixes
.. ----------------------------------------------------------------------------

======================================
Second layout: open items of the first
======================================

1 Run
=====

The flow of the first layout (``first_layout.rst``) was changed step by step
and taken to GDS again (``make gds clock-check``). The RTL received fixes in
the transmit unit during this work, so the last runs start from a new
synthesis. The whole flow takes under 6 minutes on 8 threads. The state of
each item is listed below.

=============================== ==================== ===========================
Item                            First layout         This layout
=============================== ==================== ===========================
Scan outputs without a buffer   40                   0 (40 named buffers)
Global route overflow           323                  0
Detailed route violations       0                    0
Floorplan check, final DEF      fails (6,234 faults) passes
Insertion at ss, worst          5.199 ns (shift rx)  4.441 ns (shift rx)
Crossing entries                none                 11
=============================== ==================== ===========================

2 Electrical
============

Each scan_out port now gets a buffer in the detail placement step
(insert_buffer, renamed ``scan_out_buffer_K``), because buffer_ports passes
ports under case analysis by. Repair after the tree and on the global routes
keeps 5% of every slew limit in hand (``repair_design -slew_margin 5``) for
the range-log data pin din0[28], which reached 1.023 ns against 1.0. The
electrical check of sign-off was not run on this layout.

3 Hold in shift mode
====================

Hold is now repaired in each mode in turn, after the tree and again on the
global routes. Before the repair the flow saw -0.213 ns in shift mode at ss
and -0.192 ns at ff. After it, and on the global routes, the worst hold slack
of every scene is listed below in ns (global-route estimates, maximum RC).

======= ====== ====== =======
Mode    ss     ff     Setup ss
======= ====== ====== =======
func    +0.467 +0.137 +1.181
shift   +0.467 +0.137 +9.785
capture +0.467 +0.137 +1.181
======= ====== ====== =======

The slack check of sign-off was not run on this layout, so the 26 endpoints
of the first layout are not confirmed as mended on extracted wires.

4 Clock insertion
=================

4.1 Where the time goes
-----------------------

``scripts/clock_check.tcl`` now prints the stages of the latest clock path of
each domain and mode at ss, with each stage's output arrival and the wire
that it drives. On the first layout the receive path in func mode spent
0.77 ns up to the pulse gate (the pin's wire of 579 um was driven by the
neighbour's buf_4, and the pin buffer stood at the controller), 0.31 ns in
the pulse gate, 0.35 ns in the multiplexer, 0.48 ns in the always-open gate
copy, 1.78 ns in four trunk stages and one pad, and 0.45 ns in the leaves.
Each trunk stage drove a fork of 1.0 to 2.0 mm and took 0.40 to 0.53 ns, and
the pads put in on placement estimates made their own taps the latest after
routing. In shift mode scan_clk took 1.45 ns to reach the multiplexers, and
their input edge was so slow that each took 0.55 ns.

The trunk nets do run on met3 under the trunk rule, but they step onto met4
with a 1.36 um jog at every met4 strap, 13.6 um apart (about 150 to 380 um of
met4 per net). A met3 spacing of 0.45 um in the rule did not remove the jogs,
so the rule is back at twice the width and spacing. Per stage the trunk
still costs about 0.23 ns/mm, near the 0.214 ns/mm of the segment alone, so
the jogs are not where the time goes.

4.2 Attempts
------------

Three attempts were made, each routed, extracted and checked.

1. Pin buffers at their pins, a met3 spacing of 0.45 um in the trunk rule,
   pads only where a tap is early by its pad step and 0.1 ns, a clkinv_8 as
   the first inverter of each root pair, and one inverter for both fast
   controllers at a corner between them.
2. No gate copy ahead of the ungated trunk (its extra trunk level made up
   for the gate), taps up to 900 um apart, so that every trunk has two
   levels, and a second scan_clk inverter beside each multiplexer.
3. An even level count and a root pair in every trunk, taps across the macro
   row beside their trunk tap so that the run across the row loads the tap,
   and the three second scan_clk inverters at the ring multiplexer, each
   driving its own run.

The insertion delay at ss is listed below in ns, with the skew in brackets.
Capture mode equals func mode for tx and rx and shift mode for the ring.

============ ============ ============ ============ ============ ============
Mode, domain First layout Attempt 1    Attempt 2    Attempt 3    Final
============ ============ ============ ============ ============ ============
func tx      4.088 (0.44) 4.091 (0.56) 3.544 (0.43) 3.513 (0.38) 3.522 (0.36)
func rx      4.615 (0.39) 4.304 (0.57) 3.825 (0.54) 3.812 (0.40) 3.704 (0.37)
func ring    3.193 (0.38) 2.894 (0.54) 3.173 (0.28) 2.753 (0.35) 2.853 (0.42)
shift tx     4.932 (0.44) 5.199 (0.56) 4.600 (0.43) 4.265 (0.38) 4.336 (0.36)
shift rx     5.199 (0.39) 5.309 (0.57) 4.810 (0.54) 4.451 (0.40) 4.441 (0.37)
shift ring   4.001 (0.38) 3.404 (0.54) 4.080 (0.28) 3.067 (0.35) 3.245 (0.42)
============ ============ ============ ============ ============ ============

The final column is the layout of attempt 3 on the new synthesis, with the
trunks spread apart for routing (section 5). At ff every domain stays below
1.7 ns. The ring meets 3.5 ns in every mode. tx and rx still miss at ss, by
0.02 and 0.20 ns in func mode and by 0.84 and 0.94 ns in shift mode, and the
clock check fails on these six rows.

The latest func path of rx now reads: pin buffer 0.39 ns, pulse gate 0.36,
multiplexer 0.43, datapath gate 0.44, root pair 0.48, two trunk levels 0.78,
leaves 0.81 (3.70 ns). Against the plan's budget, the controller (0.79 ns for
0.4) and the datapath gate with the leaves (1.25 ns for 0.9) take the most.
In shift mode scan_clk still needs about 0.7 ns more than the functional
clock to reach the multiplexers, because it crosses 1.6 mm to the ring
multiplexer and 1.4 to 1.5 mm more to each fast controller. The cell change
in the clock controller (a larger multiplexer) was not tried: no clock gate
larger than sdlclkp_4 exists, and the multiplexer drives only 0.02 pF.

5 Global route
==============

Soft blockages now lie along the south faces of the five row macros, 40 um
deep, and the macro tie cells are merged to one for each macro and value and
moved out of them. The rows under the channel mouths are cut, because the
met4 straps' via stacks on their rails took a third of the vertical tracks
at the mouths. The trunks run at least 43 um apart, because each wide trunk
wire takes two of the ten met3 tracks of a cell row. The layer shares kept
back are now 0.20, 0.20, 0.00 and 0.10 on met1 to met4, set in the global
route step only. The overflow of each run is listed below.

================================================= ========
Change                                            Overflow
================================================= ========
First layout                                      323
Face blockages 30 um deep under the pins          218
Full faces, 40 um, met3 share 0.12                13
Blockages on north faces as well (taken out)      32
Mouth rows cut, trunks apart, shares 0.25 to 0.15 12
Shares 0.20, 0.20, 0.00, 0.10                     0
================================================= ========

Shares of 0.25 to 0.40 on met1 still left 6 to 24 single tracks over, on
edges that had free tracks (GRT-9010), at the side pins of the channels. The
global route step now stops when its congestion report lists any overflow.
The tightest area is at 109% of what detailed routing can fill, and the
detailed route finished with no violation.

6 Crossings
===========

The configuration now lists the crossings of specification section 9 under
11 entries: the reset pins with scheme reset in func mode and scheme other
in shift and capture, where a multiplexer bypasses the reset synchronizers,
the capture trigger, the toggles, the in-reset flags, the Gray counts and
the dump bank bits as synchronisers, and the posted writes, status
snapshots and epoch reference as qualified data. The entries were written
from the drafts of the whole sign-off of the first layout. The crossings,
structure, equiv and rtl checks were not run on this layout.

7 Floorplan check
=================

The scan-chain trace of ``scripts/check_floorplan.tcl`` now passes buffers,
hold delay cells and antenna repeaters, skips antenna diodes, and counts
inverters, because repair put inverter pairs into the chains. It passes on
the final DEF (``make check-floorplan-final``, also run by ``make signoff``)
and fails, as it must, on a placed DEF whose first scan output buffer is an
inverter (``tests/cases/check_floorplan_inverted_chain.sed``, in
``make check-floorplan-fault``).

8 Not checked
=============

No sign-off check was run on this layout: electrical, slack, crossings,
structure, equiv and rtl are still to run. The inverted-chain case and the
floorplan check on the last final DEF were not run after the renaming of the
scan output buffers. ``make ci-flow``, ``make equiv`` and ``make early`` were
not run after the changes.
