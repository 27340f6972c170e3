.. ----------------------------------------------------------------------------
.. design_review.rst
.. Findings of the plan reviews and their coverage
.. ----------------------------------------------------------------------------

=====================
Prut-RCG plan reviews
=====================

1 Findings
==========

The plan was reviewed twice before the RTL was written, against the
requirements alone, by working concrete cases through it (R1 to R13, then S1
to S4). S5 was found while the transmit unit was written, and the
specification was changed the same way. The clock structure of release 1.1
(clock controllers beside the scan_clk pin, clock pins moved to them, inv_16
trunks) was reviewed once more the same way, against the requirements and the
changed plan alone (C1 to C8). The release 1.2 change (TX_CONTROL.invert and
revision 0x02, made as an ECO) was reviewed against the change request and
the changed specification and interface description, with a directed
simulation of the transmit unit (E1 to E4). The plan of release 2.0 (the
release 1.2 function in the main RTL, revision cells and spare cells, a new
layout on the outline and pins of release 1.2) was reviewed once more against
the requirements and the change plan alone, by working concrete cases
through it (V1 to V5). The plan of release 2.1 (TX_CONTROL.cw as a
metal-only change on the 2.0 database) was reviewed once against the
requirements, the change plan and the block as released, by working cases
through the RTL, the spare placement and the metal-only ECO script (W1 to
W5). The plan of release 3.0 (register-bank clock gates in the release 2.1
function, a new layout on the 2.1 outline and pins) was reviewed once
against the requirements, the change plan and the block as released 2.1, by
working cases through the RTL, the clock tree script, the insertion budget
and the run records (X1, X2). Every finding that held is listed
below with the fix that the specification now carries and the test or run
that covers it. Test names are runs of prut_rcg_tb (test=NAME)
unless stated otherwise.

==== ================================================================ ======== ====================================================== ===============================
No.  Failing case                                                     Severity Fix                                                    Covered by
==== ================================================================ ======== ====================================================== ===============================
R1   16 channels dump on one sample: 96 words due through one port    high     dump holding register per channel, drained one word    test=dump_burst
     in 16 cycles                                                              per cycle (specification 6.3)
R2   epoch_in on a free-running ring puts channel 0's first slot      high     ring holds until the first epoch; later epochs must    test=epoch (epochs in a write
     anywhere in 9 to 23 cycles                                                fall on frame boundaries or are counted; an epoch that rotation and a drain frame),
                                                                               meets a turning ring starts frame 0 on its grid (5.1)  workload figures
R3   clearing the Gray count at an epoch flips several bits; rx never high     free-running count, reference by toggle, rx marks      test=loop
     sees a tx reset                                                           ranges invalid after a tx reset (7)
R4   reset of one domain alone desynchronizes handshakes and command  high     receiver takes the synchronized toggle on leaving      test=tx_reset, rx_reset,
     pointers                                                                  reset; pointers held at zero around a reset (4.3, 9)   ring_reset
R5   a write to a disabled side never completes; a disable leaves a   high     write receiver ungated, one rotation per write, drain  test=enable
     stale sample                                                              frame on disable (3.4, 5.5)
R6   a glitch-free clock multiplexer cannot leave a stopped scan_clk  high     pulse gate and plain multiplexer with a tester         OCC bench (tb/prut_occ_tb.sv)
                                                                               protocol (3.3)
R7   a command word can be read while it is being written             high     pointers advance the edge after the write completes    SRAM model assertion, test=command
R8   rotation used the previous slot's phase; SRAM read stations      medium   lookup from the T1 phase; two flit stages per SRAM     every test (sample and ring
     returned stale data                                                       read (5.2, 4.1)                                        checks)
R9   testbench periods of 12.219 ns fall below the throughput goal    medium   bench runs at exactly 12.218 and 13.020 ns             workload figures
R10  scan-shift insertion delay above 3.5 ns with buffer trunks       high     met3 trunks; release 1.1: controllers within one       clock check, runs 13 to 31
                                                                               inverter stage of scan_clk, inv_16 trunks (11)
R11  unbalanced trunk taps exceed 0.6 ns skew                         high     near taps padded to far ones (11)                      clock check, run 24
R12  register total and chain split miscounted                        medium   recounted, 32 chains (12)                              floorplan and scan check in CI
R13  seven macros in one row leave 20 um channels                     high     256x32 macros stacked west, 60 um channels (10)        global route, floorplan check,
                                                                                                                                        runs 20 to 24
S1   a ring reset after an odd number of posted writes makes the      high     receiver copies the toggle while the sender's flag is  test=ring_reset (reset 63 to 93
     receiver perform a false write                                            set; the request path is one stage longer; the posted  ns after a write's flit, both
                                                                               address and data have no reset, so a request taken     sides)
                                                                               before the flag performs the write that was posted
                                                                               (4.3)
S2   the range ignores when the channel's code was transmitted        high     each channel's code phase at the epoch is latched and  test=loop (R against the true
                                                                               enters the range formula; the count is taken when the  round trip over six starts, a
                                                                               sample is accepted, with a channel term and a signed   code phase write, and samples
                                                                               frame difference, and a channel off its reference line taken just before an epoch
                                                                               has no valid range until the next reference (7)        frame)
S3   a short tx reset is missed by the ring, and old commands are     high     internal resets stretched to at least 400 ns (3.2)     test=tx_reset (12 ns pulse)
     sent again
S4   a loop update computed before a ring write overwrites it         medium   a ring write cancels earlier loop updates, counted     test=loop
                                                                               (6.4)
S5   channels of one code memory that enter a new word in one frame   high     a slot needs only its own chip's word; the next word   test=fetch (loads aimed at a
     queue for the return buffer and lose up to three slots                    is fetched in the same visit; a fetch takes code port  running channel's fetch)
                                                                               0 before a load (5.4, 6.2, 8)
C1   inv_16 stages pass a rise faster than a fall, so the low phase   medium   pulse rule stated at the OCC output; the split is      sign-off slack, sram-margin
     at the registers is shorter than half a period                            measured (0.46 ns at ss) and timed as it comes (3.3)   (run 31)
C2   test_mode selects the ring multiplexer directly; a change while  medium   rule 1: test_mode changes with ring_clk and scan_clk   make clock-pins-sim
     ring_clk is high cuts a short pulse into the ring tree                    low, 2 ns after a fall and 5 ns before a rise (3.3)    (cases keep, break_rule1)
C3   rule 2 gave no margin at the pins; scan_en can reach a           medium   rule 2: scan_en 2 ns after a fall of scan_clk and      make clock-pins-sim
     multiplexer before the fall of scan_clk does                              12 ns before a rise at the pins; 5 ns was too little   (keep, break_rule2, with
                                                                               for the rx select, 9.7 ns behind the pin in 1.1 (3.3)  the layout's pin delays)
C4   restart after a reset given only as about three cycles           medium   none: the internal reset ends at least 400 ns after    test=tx_reset, rx_reset
                                                                               the pin (3.2), long after the gate opens
C5   the feed inverter was named as the clkinv_8                      low      text: an inv_16 feed inverter (11.1)                   clock check, run 30
C6   the ring domain had no budget line                               low      ring path stated (11.1)                                clock check, run 30
C7   the clock of the OCC's own registers was not stated              low      clocked from the pin, left out of the domain (11.1)    clock check
C8   planned and routed run lengths were mixed, overruns not listed   low      both lengths and every overrun given (11.1)            clock check, run 30
E1   the invert table ignored that every TX_CONTROL write also sets   medium   table by side state and enable value; a change while   test=enable (running, drain,
     enable: 0x2 to a stopped side showed nothing at the next start,           running keeps enable at 1 (interface 1)                stopped, waiting cases)
     whose enabling write set invert from its own bit
E2   the copy's testbench and model still expected revision 0x01 and  high     model of invert with the frame rule, ID 0x02, cases    test=enable, tx_reset,
     had no invert, so nothing checked the change                              for W at S(f, 0) + 7 and + 8                           ring_reset, errors, workload
E3   a TX_CONTROL write taken just before the ring's in-reset flag    low      stated as the outcome, TX_CONTROL rewritten after a    test=ring_reset for channel
     arrives is still performed during a ring reset                            ring reset (interface 3.3 and 4); the write performed  writes; a TX_CONTROL write in
                                                                               is the one posted (4.3)                                the window is not tested
E4   chain length, changed-section list and the synchronizer's stage  low      text corrected                                         none (text)
     count disagreed between documents
V1   spare spacing from the period (a nor4_1 drives 1,050 um in       high     spacing from a delay budget of 1.0 ns at ss on the     make check-floorplan,
     12.218 ns) puts groups 1 mm apart; release 1.2 had paths with             paths that a fix touches, with buffers in the mix      check-floorplan-fault
     0.5 ns of slack, and one load 560 um away cost 1.4 ns                     (specification 14.2)                                   (broken group)
V2   nothing showed that a change can be made without touching the    high     metal-only mode of the ECO script and a trial on the   make metal-trial,
     base layers; the 1.2 ECO removed fillers and placed new cells             2.0 database (ID 0x20 to 0x21) kept to base_layers     metal-trial-signoff
                                                                               (14.3)                                                 (runs/metal_trial.rst)
V3   spare flops only on the ungated tree cannot stand in for a       medium   spare flops of each fast domain on the ungated tree    clock check (spares as sinks),
     flop behind the datapath gate (1.2 needed sample_invert_q)                and behind each datapath gate, in their domain's       scan shift simulation,
                                                                               chains (14.2)                                          floorplan check
V4   equal LEF PIN statements cannot hold, because their antenna      medium   the views check compares SIZE and each pin's name,     make views-check,
     figures follow the new routes                                             direction, use, layer and rectangles with release      views-pins-check-fault
                                                                               1.2; moved antenna figures are listed (integration 11)
V5   the tie repair of detailed placement gives every tied spare      medium   each group shares one tie cell; spare gates, tie       make check-floorplan
     input its own tie cell, about three times a nand2_1's area                cells and tie nets are dont_touch; spare area counts   (tie and mix per group)
                                                                               the tie cells (14.2)
W1   the metal mode gave no spare output a net, and rerouting a reset high     new-net and tie-to-function steps in the metal mode;   sign-off frozen and goals,
     leaf as a whole rips up its wiring to every sink, whose recovery          the router cannot hold a net's old wiring, so every    make metal-release_2_1-paths
     checks hold the worst setup                                               sink of every changed net is timed before and after    (runs/release_2_1.rst)
                                                                               (15.1)
W2   a frame register loaded like invert's (at S(f, 0) + 2) gives     medium   the edge is derived from the chip register: frame f    test=cw (writes at S(f, 0) - 1,
     channel 0 of a frame the old setting and the rest the new one             uses the value after S(f, 0) (5.7, interface 1)        S(f, 0) and S(f, 0) + 1)
W3   "the chip of every valid slot is 0" is not what the gate gives:  medium   the function is stated as the gate gives it, in every  test=cw (drain frame, restart,
     invalid and drain-frame slots store 0 too, and the history is             slot of a cw pass, with the count of advances (5.7)    stopped and waiting writes)
     zero only at the fourth advance
W4   the floorplan check cannot pass once the ECO takes cells from    medium   the mapping prefers groups few registers rely on; the  check-floorplan-final and
     groups that alone cover some registers                                    check holds unused cells to the mix less the cells     check-floorplan-final-fault
                                                                               taken and reports the registers that lost coverage     on the 2.1 layout
W5   a control proof of the 2.0 netlist fails on ID bit 0 alone, so   low      controls: the trial netlist, and the 2.1 netlist with  make release-2-1-controls
     it cannot show that the proof sees cw                                     the chip register's D back on the ungated chip, each
                                                                               NOT-EQUIVALENT at the chip register
X1   a bank gate in place of the first leaf inverter clocks the bank  high     bank gates on the ungated trunk only (the clock script make clock-check (bank-gated
     on the falling edge, and with the polarity kept takes insertion           stops on one below a datapath gate), each on the half  sinks of every mode and domain,
     to 3.55 to 3.80 ns and receive skew to 0.58 to 0.88 ns                    inverter of its tap share at its bank's centre, with   latest bank path), insertion
                                                                               a leaf tree of its own; a bank on an unpadded across   budget (11.1)
                                                                               tap keeps its multiplexers (3.5, 11)
X2   one gate per bank loads the dump records and the reference       high     a gate for each write condition: a dump gate and a     test=dump_burst, loop, epoch,
     phases in the wrong cycles (range fields two cycles early or              range gate per channel, a phase gate per channel;      workload; equivalence of the
     late, channel 15's phase in every reference register)                     gate table in the specification (3.5)                  layout's netlist with the RTL
==== ================================================================ ======== ====================================================== ===============================

2 State
=======

Every finding of R1 to R13 and S1 to S5 is closed by the test or run named in
the table. R10 was closed in release 1.1, after six attempts had left shift
mode at 3.527 ns: with the clock controllers within one inverter stage of the
scan_clk pin and inv_16 trunks, the routed layout meets 3.5 ns in every mode
and domain, 3.317 ns at most (func rx) and 3.290 ns in shift mode, with skew
of 0.532 ns at most (ring), and the sign-off run of that layout passed the
clock check (run 31, runs/closure.rst). Of the review of that change, C1 and
C4 to C8 are closed. C2 and C3 are closed by the pin-level bench of the clock
multiplexers and controllers (tb/prut_clock_pins_tb.sv), which drives
test_mode, scan_en and the clocks at the pins with the pin-to-multiplexer
delays of the routed layout at ss. It passes with every rule kept, and shows
the short pulse that each rule avoids when the rule is broken. It also showed
that rule 2's margin of release 1.1, 5 ns before a scan_clk rise, cuts the rx
domain's scan_clk high phase to 16.0 ns, because scan_en reaches the rx
multiplexer 9.7 ns after the pin. The rule now asks for 12 ns before a rise
(specification, section 3.3).

E1, E2 and E4 are closed in the release 1.2 copy: its interface description
states the outcome of a TX_CONTROL write for every state of the side, and its
testbench checks the switching frame exactly, the revision and the latency
with invert at 1. E3 is a property of release 1.1's write receiver that
release 1.2 keeps, and is stated rather than changed.

V1 to V5 of the release 2.0 plan are closed by the runs of the 2.0 layout
(runs/release_2_0.rst). Every register lies within 107.8 um of a complete
group of its domain against a reach of 110 um, and the floorplan check fails
on a group whose mix is broken (V1, V5). The spare flops of both clock kinds
are sinks of the clock check in every mode and pass the scan shift
simulation in their chains (V3). The views check holds the LEF to release
1.2's pins and lists the moved antenna figures (V4). The metal-only trial
changed ID to 0x21 with every base layer kept (V2, runs/metal_trial.rst).
The pin-level bench, now fed from the layout, showed that the first 2.0
layout brought scan_en to the rx multiplexer 14.65 ns after the pin, which
broke rule 2's 12 ns margin; the selects now have a held net of their own
and follow the pin by 1.85 ns (specification, section 3.3).

W1 to W5 of the release 2.1 plan are closed by the runs of the 2.1 layout
(runs/release_2_1.rst). The metal mode now gives spare outputs nets of their
own and takes spare inputs off their ties, and sign-off's frozen check and
goals pass on the 2.1 layout. The router routes a net only as a whole, so
W1's other fix applies: every sink of the 34 changed nets was timed on both
layouts, and the two tx reset leaves' recovery checks lost 0.10 and 0.11 ns
and keep 3.7 ns (W1). The testbench writes cw at S(f, 0) - 1, S(f, 0) and
S(f, 0) + 1 and checks channels 0 and CHANNELS-1 of the frames around them,
and checks the drain frame, the rotation of a stopped side and the restart
against the model, which stores the chip in every slot (W2, W3). The
floorplan check holds the unused spares to the mix less the cells taken,
fails on an untaken input moved off its tie, and reports 97 registers
without a complete group within the reach, worst 179.2 um (W4). Both
control proofs end NOT-EQUIVALENT at the chip register (W5). The two
registers' resets cannot be seen at the pins, so the tests do not cover
them.

X1 and X2 of the release 3.0 plan are covered by the runs of the 3.0 layout
(runs/release_3_0.rst, runs/repairs_3_0.rst and runs/range_sign_3_0.rst).
No bank gate hangs below a datapath gate, and the clock check counts every
bank-gated register as a sink of its domain in every mode: 480 transmit and
3,264 receive registers behind 61 gates, latest 3.376 ns (func rx), within
the 3.428 ns of the domain (X1, run 85). The gates stand
on the trunk at the second inversion rather than in the place of the pads,
because below the third inversion the 1.3 mm wide dump banks needed leaf
trees that took the receive domain to 3.70 ns. X1 stays open on the bank
leaves: with the insertion limit met, their clock-pin slew is 268 ps at tt
against sign-off's 150 ps (signoff/pending). Each channel's dump and range
fields and each reference phase load through gates of their own, the
testbench's dump, range and epoch runs pass, and the layout's netlist is
proved equal to the RTL (X2).

Later simulation and reading of the release 3.0 RTL found faults in the
fixes of S1, S2, S5 and R2, and in rules that no row covers. A ring reset
while a posted write crossed cleared its address and data under a request
that the receiver still took, so it performed TX_CONTROL = 0 or RX_CONTROL = 0
(S1). The range depended on the channel and on the sample's wait for slot 0,
and a code phase write between epochs left a stale reference (S2). A code
load on port 0 cost a running channel a slot (S5). An epoch that met a
turning ring was dropped (R2). The ring judged a code write only by status
snapshots that lag its own posted enables. The range-log count, the command
pointers and the SRAM write ports were exposed to the spread of a reset
tree. Each fault was mended at its cause, and each has a case in the run
named in the table (test=errors for the code write after an enable,
test=rx_reset for the range-log count and the code write port). Each case
failed on the RTL before the repair and passes after it.
