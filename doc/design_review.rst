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
specification was changed the same way. Every finding that held is listed
below with the fix that the specification now carries and the test or run
that covers it. Test names are runs of prut_rcg_tb (test=NAME)
unless stated otherwise.

==== ================================================================ ======== ====================================================== ===============================
No.  Failing case                                                     Severity Fix                                                    Covered by
==== ================================================================ ======== ====================================================== ===============================
R1   16 channels dump on one sample: 96 words due through one port    high     dump holding register per channel, drained one word    test=dump_burst
     in 16 cycles                                                              per cycle (specification 6.3)
R2   epoch_in on a free-running ring puts channel 0's first slot      high     ring holds until the first epoch; later epochs must    test=epoch, workload figures
     anywhere in 9 to 23 cycles                                                fall on frame boundaries or are counted (5.1)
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
R10  scan-shift insertion delay above 3.5 ns with buffer trunks       high     met3 trunks of clkinv_16 pairs (11)                    clock check, runs 13 to 24,
                                                                                                                                        open (section 2)
R11  unbalanced trunk taps exceed 0.6 ns skew                         high     near taps padded to far ones (11)                      clock check, run 24
R12  register total and chain split miscounted                        medium   recounted, 32 chains (12)                              floorplan and scan check in CI
R13  seven macros in one row leave 20 um channels                     high     256x32 macros stacked west, 60 um channels (10)        global route, floorplan check,
                                                                                                                                        runs 20 to 24
S1   a ring reset after an odd number of posted writes makes the      high     receiver copies the toggle while the sender's flag is  test=ring_reset
     receiver perform a false write                                            set; the request path is one stage longer (4.3)
S2   the range ignores when the channel's code was transmitted        high     each channel's code phase at the epoch is latched and  test=loop
                                                                               enters the range formula (7)
S3   a short tx reset is missed by the ring, and old commands are     high     internal resets stretched to at least 400 ns (3.2)     test=tx_reset (12 ns pulse)
     sent again
S4   a loop update computed before a ring write overwrites it         medium   a ring write cancels earlier loop updates, counted     test=loop
                                                                               (6.4)
S5   channels of one code memory that enter a new word in one frame   high     a slot needs only its own chip's word; the next word   test=fetch
     queue for the return buffer and lose up to three slots                    is fetched in the same visit (5.4, 6.2)
==== ================================================================ ======== ====================================================== ===============================

2 State
=======

Every finding but R10 is closed by the test or run named in the table. R10
is open: after six attempts, clock insertion in shift mode at ss is 3.527 ns
(tx) and 3.525 ns (rx) on the closure layout (run 24, runs/closure.rst,
section 6), against the specification's 3.5 ns. The miss stands in
signoff/pending with that figure and its cause, the scan_clk run of 2.5 to
3.1 mm to each clock controller ahead of the datapath gate and four trunk
stages. Func and capture mode meet the limit in every domain (3.068 ns at
most), and skew is 0.40 ns at most in every mode.

