.. ----------------------------------------------------------------------------
.. metal_trial.rst
.. Record of the metal-only revision trial on release 2.0
.. ----------------------------------------------------------------------------

========================================================
Metal-only revision trial, ID 0x20 to 0x21 (runs 45, 46)
========================================================

1 The change
============

The trial shows that the revision cells of release 2.0 can be changed in
metal alone, and that the ECO flow can make a change without touching the
base layers. It is not a release. ``make metal-trial`` copies the checkout
to build/eco/trial/src, applies eco/revision_0x21.patch (bit 0 of the
revision wrapper from LO to HI, and the testbench's expected revision 0x21),
synthesizes the copy, and runs the metal-only mode of the ECO script
(eco/metal.tcl) on the routed release 2.0 database with the reconnection of
eco/revision_0x21.tcl. The base was build/flow/11_final.def of commit
47fb351, byte for byte the layout of the sign-off run 44.

The connections changed are listed below, from the script's report. In the
netlist every tie output has a net of its own, so the two nets swap pins:
bit 0's net with its load moves to HI, and the unused net of the HI pin
takes LO.

========================= ===== ============ ===========
Instance                  Pin   Net before   Net after
========================= ===== ============ ===========
u_ring.u_revision.u_bit0  LO    _01079_      _01078_
u_ring.u_revision.u_bit0  HI    _01078_      _01079_
========================= ===== ============ ===========

2 Layout
========

The script turned every other net into fixed special wiring (49,065 nets,
1,103,035 shapes), routed the two changed nets on li1 and met1 in 7 s with
no violation and no antenna violation, and wrote the base DEF again with
only the two nets' entries replaced. The DEF of the trial differs from the
base in those 11 lines alone. The log lines were::

    Metal ECO: 49065 nets held as 1103035 special shapes, 2 nets to route, 0.55 s
    Metal ECO: route up to met2 leaves 0 violations and 0 antenna violations
    Metal ECO: routed in 7.181 s
    Metal ECO: 2 pins reconnected, 2 net entries replaced in build/eco/trial/src/build/flow/11_final.def

The new wire of _01079_ runs about 7 um on met1 from the HI pin of u_bit0
to input B2 of _19700_, the a22o_1 of the ring's read multiplexer that
reads bit 0. The net carries a constant from a tie cell, so no timed path
starts on it and no slack of a changed path was measured; the block's slack
on the trial layout is in section 3.

3 Proof and sign-off
====================

The equivalence checker proved the trial netlist equal to the copy's RTL (revision 0x21).
As a control, the unchanged release 2.0 netlist against the same RTL ended
NOT-EQUIVALENT (exit 1) with the read multiplexer's gates as suspects, so
the proof sees the change.

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace ...
    Verdict: NOT-EQUIVALENT (exit 1)

Run 45 was ``make metal-trial-signoff`` on the trial layout (the command on
signoff/prut_rcg_trial.toml). Every check passed but record, which needs a
row of the configuration in runs/signoff.csv::

    PASS  frozen       6 of 6 items passed, 415 s
    PASS  lvs          11 of 11 items passed, 1371 s
    PASS  drc          3 of 3 items passed, 2497 s
    PASS  goals        12 of 12 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for prut_rcg_trial: run once with --record, and commit it
    SIGNOFF FAIL prut_rcg_trial (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

Run 46 is the same run with --record, in 37 minutes, which wrote the
configuration's row into runs/signoff.csv. It ended SIGNOFF PASS. Its frozen
check and goals gave::

    base_layers 0 changes
    ports 0 changes
    pins 0 changes
    pin_order 0 changes
    outline 0 changes
    clock_tree 0 changes
    cells_added 0 (at most 0)
    cells_removed 0 (at most 0)
    cells_moved 0 (at most 0)
    cells_resized 0 (at most 0)
    nets_rerouted 1 (at most 2)
    PASS  drc          3 of 3 items passed, 2194 s
    SIGNOFF PASS prut_rcg_trial: 31 passed; not applicable: rebuilt, levels, record

The command counts one rerouted net, _01079_; the bound of 2 allows for the
one-pin net that changed pin without wiring. Slack on the trial layout is
that of the base: setup +1.448 ns, hold +0.121 ns.

4 What the trial leaves open
============================

The trial changes a constant, so it takes no spare cell. A functional
metal-only change will connect spare gates and flops: their tied inputs
come off the group's tie net, the taken gate's output joins the path, and a
spare flop's D, RESET_B and scan links are reconnected, with the flop kept
in its chain. Those changes reroute more nets, whose held neighbours leave
the router less room, and each new load costs the delay that the
specification's spare reach allows (section 14.2). None of this was tried
here.
