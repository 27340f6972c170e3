.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of the runs
.. ----------------------------------------------------------------------------

=============
Prut-RCG runs
=============

1 Runs
======

Every run that decided something is listed below, with its record. Slack is
the worst setup slack over the clocks of func mode at ss, 1.60 V, 100 C, in
ns, and hold is at the same corner with ideal clocks. Area is the standard
cell area without the 1,804,117 um2 of the macros, as synthesized for run 1
and with taps and buffers for the placements.
Figures on SRAM paths rest on the typical-only SRAM model and are estimates.

=== =================== ============== ====== ===== ===== ======== === ==========
No. Record              Stage reached  WNS    TNS   Hold  Overflow DRC Area (um2)
=== =================== ============== ====== ===== ===== ======== === ==========
1   first_synthesis.rst stitch (stops) +0.12  n/a   n/a   n/a      n/a 565,508
2   first_placement.rst global route   +0.453 0.000 0.503 35,316   n/a 802,599
3   first_placement.rst global route   +0.715 0.000 0.503 90       n/a 794,066
4   trunk_segment.rst   trunk segment  n/a    n/a   n/a   n/a      n/a n/a
5   first_placement.rst early sign-off n/a    n/a   n/a   n/a      n/a n/a
=== =================== ============== ====== ===== ===== ======== === ==========

Run 1 gives the synthesis estimate of slack. Its stitch step stopped because
the registers need 36 chains and the RTL has 32. Runs 2 and 3 went through
detailed placement and a global route estimate, with 40 chains in a build copy
of the package. Run 2 stitched the chains in strips across the macro row and
run 3 on each side of it, on the same placement. Run 4 timed one routed clock
trunk segment at 0.214 ns per mm against the budget of 0.30. Run 5 held the
constraints and the taps of run 3 to the locked limits, with a trial sign-off
configuration, and led to three fixes in the constraints. No run has
reached the clock tree or detailed routing, so no DRC count exists yet.
