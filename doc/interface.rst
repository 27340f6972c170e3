.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and memory windows of Prut-RCG
.. ----------------------------------------------------------------------------

==============================
Prut-RCG interface description
==============================

This description is of release 3.0 (ID revision 0x30), which has the
function of release 2.1 with the repairs that sections 3 and 4 state. Release
2.1 differed from release 2.0 in the TX_CONTROL cw field and the revision in
ID (sections 1, 3.2, 3.3 and 4). Release 2.0 had the ports, registers and
timing at the pins of release 1.2, and release 1.2 differed from release 1.1
in the TX_CONTROL invert field and the revision.

1 Transmit samples
==================

The transmit port sends one slot per tx_clk cycle. In a valid slot
tx_out_valid is 1, tx_out_tag is the channel and tx_out_i and tx_out_q are the
sample of section 5.3 of the specification. In every other cycle all four
outputs are 0. Channel c's sample of frame f is on the pins in the cycle after
rising edge S(f, c) + 9, where S(f, c) = k0 + 2 + (n + f) * CHANNELS + c and k0
is the edge that sampled the starting epoch. n is 0, or 1 when a rotation or
a drain frame has not ended by edge k0 + 2 (specification, section 5.1). The
outputs show the values below.

============================================ =============================================
Condition                                    tx_out_valid and data
============================================ =============================================
tx in reset, or before frame 0 of a start    0
side running, channel enabled, words present 1, sample of the slot
channel disabled or a code word missing      0 for that slot
drain frame after TX_CONTROL.enable falls    0
rotation for a write to a stopped side       0
============================================ =============================================

When TX_CONTROL.invert is 1 (release 1.2), tx_out_q of every valid slot is
the negation of the quadrature sample of section 5.3 of the specification, so
the transmitted spectrum is inverted. The sample lies within -2047 to 2047, so
the negation is exact. tx_out_i, tx_out_tag and tx_out_valid do not change,
and an invalid slot still shows 0 on every output. All samples of one frame at
the pins use one setting. Frame f uses the value that the transmit side holds
after edge S(f, 0) + 7, so a TX_CONTROL write that the transmit side performs
at edge W (section 3.3) applies from the first frame f with S(f, 0) + 7 >= W.
The outcomes of a write in each state of the side are listed below.

Every TX_CONTROL write sets both fields, so a change of invert while the side
runs must keep enable at 1. A write that keeps enable at 1 does not restart a
running side.

============================================ =============================================
TX_CONTROL write performed at edge W         First samples that use its invert value
============================================ =============================================
side running, enable kept at 1               frame f, the first with S(f, 0) + 7 >= W
side running, enable 0                       none: the current frame completes and the drain
                                             frame follows (specification, section 5.5)
side stopped, waiting or in the drain        frame 0 of the start that follows, if the write
frame, enable 1                              sets enable; a later write before the start
                                             replaces the value
side stopped or in the drain frame, enable 0 none: the side stays stopped, and the write that
                                             next sets enable decides the value
tx reset                                     invert is 0 from the reset on
============================================ =============================================

When TX_CONTROL.cw is 1 (release 2.1), every channel stores the +1 chip in
each slot instead of its spread chip, so once its chip history holds only
zeros each valid sample is the shaped +1 chip rotated by the carrier: a
continuous-wave tone (specification, section 5.7). The carrier and code
NCOs, the command bit count and the consumption of command words go on, so
software stops pushing commands to a channel that it calibrates. A
channel's history holds only zeros after three chip advances that follow
its first cw slot, or four counting that slot's own advance. With invert
also set the tone is conjugated. tx_out_valid and tx_out_tag do not change.
All samples of one frame at the pins use one cw setting. Frame f uses the
value that the transmit side holds after edge S(f, 0), because the chip of
channel c is stored at edge S(f, c) + 2 and channel CHANNELS-1's at
S(f + 1, 0) + 1, so a TX_CONTROL write that the transmit side performs at
edge W applies to the chips stored from the first frame f with
S(f, 0) >= W. The outcomes of a write in each state of the side are listed
below.

============================================ =============================================
TX_CONTROL write performed at edge W         First chips stored with its cw value
============================================ =============================================
side running, enable kept at 1               frame f, the first with S(f, 0) >= W
side running, enable 0                       the drain frame, if it starts at or after W;
                                             its slots are invalid, but the chips it stores
                                             enter the history at the next start
side stopped, waiting or in the drain        the next ring pass: the rotation of a channel
frame, enable 1                              write, or frame 0 of the start that follows; a
                                             later write before it replaces the value
side stopped or in the drain frame, enable 0 none: the side stays stopped, and the write that
                                             next sets enable decides the value
tx reset                                     cw is 0 from the reset on, and the ring's chips
                                             are 0
============================================ =============================================

epoch_in is sampled at every rising edge of tx_clk. It should be high for one
cycle. A high epoch_in in consecutive cycles counts as one epoch at its first
cycle. Whenever TX_CONTROL.enable is 1 and the side is not running, the first
epoch is taken, from the edge W that performs the enabling write on. This
includes an epoch during the rotation of a channel write and one during a
drain frame in which the enable has been set again, or in the edge after it.
Frame 0 then starts on the epoch's frame grid once the ring stands with
channel 0 at its head (section 4).

2 Receive samples
=================

A sample (rx_in_i, rx_in_q with rx_in_valid 1) is accepted when the receive
side runs and at least 16 rx_clk cycles have passed since the previous accepted
sample (section 6.1). The outcomes are listed below.

================================================ ===================================
Condition                                        Outcome
================================================ ===================================
rx in reset or the side stopped                  ignored, not counted
fewer than 16 cycles since the last accepted one dropped, RX_OVERRUNS + 1
otherwise                                        accepted, integrated by every enabled
                                                 channel whose code words are present
================================================ ===================================

3 Register ring
===============

3.1 Flit handling
-----------------

Each flit leaves exactly 6 ring_clk cycles after it enters. The handling of a
valid flit is listed below, in order of precedence.

==================================================== ==========================================
Flit                                                 Leaves with
==================================================== ==========================================
done already set                                     unchanged
address 0x4000 or above                              unchanged
address in the window that no register decodes       done, error
read of a write-only register, write to a read-only  done, error
write that a rule below refuses                      done, error, nothing written
accepted read                                        done, data = register or memory word
accepted write                                       done, data unchanged
==================================================== ==========================================

A refused flit leaves with its data field unchanged. A flit whose valid is 0
passes unchanged. While the ring domain is in reset every ring output is 0.

3.2 Ring-domain registers
-------------------------

These registers are read from the ring domain. Values from the other domains
are snapshots, refreshed about every 300 ns, or synchronized counts.

======= =========== ====== ==================================================================
Address Name        Access Fields
======= =========== ====== ==================================================================
0x0000  ID          R      [31:16] 0x5052, [15:8] CHANNELS, [7:0] revision (0x30)
0x0001  STATUS      R/W1C  [0] TX_WRITE_LOST, [1] RX_WRITE_LOST (sticky, written 1 clears);
                           [2] tx in reset, [3] rx in reset (synchronized flags);
                           [4] tx running: from frame 0 of a start to the start of
                           the drain frame, 0 while the side waits for an epoch;
                           [5] rx running: RX_CONTROL.enable as the receive side
                           holds it (both snapshots);
                           [6] tx buffer busy, [7] rx buffer busy
0x0002  TX_STATUS   R      [15:0] channel enables, [23:16] TX_EPOCH_MISALIGNED,
                           [24] reference valid, a reference sent since the tx reset
                           (snapshot)
0x0003  RX_STATUS   R      [15:0] channel enables, [23:16] RX_OVERRUNS, [31:24] RX_LOOP_DROPS
                           (snapshot)
0x0004  DUMP_BANK   R      [15:0] bank of the newest complete dump of each channel
0x0005  RLOG_COUNT  R      [7:0] range-log entries written, modulo 256, and 0 while rx is in
                           reset
======= =========== ====== ==================================================================

The revision byte of each release is listed below. The high nibble counts
all-layer releases and the low nibble metal-only revisions of one all-layer
release, so a metal-only revision changes the low nibble alone. Each bit
comes from a tie cell whose output is chosen by one metal connection
(specification, section 14.1).

======== ======== ==========================================================
Release  ID[7:0]  Change
======== ======== ==========================================================
1.0      0x01     first release
1.1      0x01     clock structure and SRAM port placement; function unchanged
1.2      0x02     TX_CONTROL.invert, made as a functional ECO on 1.1
2.0      0x20     all-layer revision: revision cells and spare cells
2.1      0x21     TX_CONTROL.cw, made as a metal-only revision on 2.0
3.0      0x30     all-layer revision with the 2.1 function: register-bank clock gates
======== ======== ==========================================================

Bits that the tables do not list read 0 (STATUS [31:8], TX_STATUS [31:25]).
The three counters saturate at 255 and are cleared only by their domain's
reset. A write to STATUS clears the sticky bits whose data bits are 1 and
leaves with done. Its other bits are read-only and ignore the write.

3.3 Transmit registers
----------------------

These registers are write-only and posted to the transmit domain (a read
leaves with error). Channel c's registers lie at 0x0200 + 8c + k. A channel
number of CHANNELS or more, or k of 6 or 7, is refused.

========== ================= =============================================================
Address    Name              Fields
========== ================= =============================================================
0x0100     TX_CONTROL        [0] enable, [1] invert, [2] cw (section 1); other bits are
                             ignored
+0         TX_CHANNEL_CTRL   [0] enable, [25:16] bit_period (chips per command bit - 1)
+1         TX_CARRIER_PHASE  carrier_phase
+2         TX_CARRIER_RATE   carrier_rate
+3         TX_CARRIER_ACCEL  [23:0] carrier_accel
+4         TX_CODE_PHASE     [11:0] code_chip; also clears code_frac, bit_chips, bit_index,
                             history, last_chip and both code words
+5         TX_CODE_RATE      code_rate
========== ================= =============================================================

A TX_CODE_PHASE write whose 32-bit data is 4092 or more is refused.

A TX_CODE_PHASE write marks the channel stale, and the channel's range valid
reads 0 until a reference captured after the write reaches the receive side
(specification, section 7.3). The host discards channel c's ranges for one
round trip after it writes that channel's code phase, because a dump whose
sample left before the write and arrives after the new reference carries a
wrong range with range valid 1. A channel disable and a stop of the side mark
the channel in the same way.

The transmit side performs a TX_CONTROL write at edge W, the fifth rising edge
of tx_clk after the ring_clk edge k + 1, where k is the edge that samples the
write's flit at ring_in. The request crosses a three-stage toggle
synchronizer (specification, section 9), so on silicon W can be one tx_clk
edge later. A TX_CONTROL write whose request the transmit side has taken
before the ring's in-reset flag reaches it is still performed, although the
ring is reset, so software writes TX_CONTROL again after a ring reset. All
three fields take their new values at edge W, and the enable acts as section
5.5 of the specification states. A channel register write is performed at
the same edge W and applies from the channel's first slot with S(f, c) >= W,
and the rotation for a write to a stopped side starts there. The invert field
exists from release 1.2 on
(ID[7:0] 0x02 or later) and the cw field from release 2.1 on (0x21 or later).
Earlier releases ignore bit 2, so software may write it to any release and
reads ID[7:0] to know whether it acts.

3.4 Receive registers
---------------------

These registers are write-only and posted to the receive domain. Channel c's
registers lie at 0x0300 + 8c + k. A channel number of CHANNELS or more, or k of
5 to 7, is refused.

========== ================= =============================================================
Address    Name              Fields
========== ================= =============================================================
0x0180     RX_CONTROL        [0] enable
+0         RX_CHANNEL_CTRL   [0] enable, [1] loop, [11:8] dll_shift, [15:12] pll_shift
+1         RX_CARRIER_PHASE  carrier_phase
+2         RX_CARRIER_RATE   carrier_rate
+3         RX_CODE_PHASE     [11:0] code_chip; also clears code_frac, the six accumulators
                             and both code words
+4         RX_CODE_RATE      code_rate
========== ================= =============================================================

An RX_CODE_PHASE write whose 32-bit data is 4092 or more is refused.

The receive side performs RX_CONTROL writes and code loads at edge W, the
fifth rising edge of rx_clk after the ring_clk edge k + 1, where k is the edge
that samples the write's flit at ring_in. A code load that meets a fetch of
its memory there waits up to four cycles (section 4). A channel register
write applies from the channel's first slot after that edge.

3.5 Command buffer
------------------

================ ============== ====== =====================================================
Address          Name           Access Fields
================ ============== ====== =====================================================
0x0400 + c       COMMAND_PUSH   R/W    write: the word joins channel c's buffer;
                                       read: [5:0] words waiting, as the ring sees them
================ ============== ====== =====================================================

A push into a full buffer (32 words waiting as the ring sees them), or while tx
is in reset and for two ring cycles after, is refused. During that time the
read returns 0.

3.6 Memory windows
------------------

================= ============ ====== ==================================================
Address           Name         Access Contents
================= ============ ====== ==================================================
0x1000 + 128c + w CODE         W      word w of channel c's code (posted to rx)
0x2000 + a        DUMP         R      dump memory word a (section 6.3 of the specification);
                                      word 6 holds R as a signed number (section 7.2)
0x2100 + a        RLOG         R      range-log entry a; bits [26:0] hold R as a signed number
================= ============ ====== ==================================================

A code write is refused when channel c is enabled on either side in the latest
snapshots, when the ring has posted an enable of channel c (TX_CHANNEL_CTRL or
RX_CHANNEL_CTRL with bit 0 set) that the snapshots may not show yet
(specification, section 8), when the receive buffer is busy, or when rx is in
reset.

4 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is
listed below.

================================================= ===================================================================
Case                                              Outcome
================================================= ===================================================================
ring write and loop update of one channel         the ring write is taken; every loop update from an earlier dump of
                                                  that channel is dropped and counted in RX_LOOP_DROPS
two dumps of one channel before its loop update   the newer update replaces the older, which is counted as dropped
code load and replica fetch on one port 0         the fetch is taken; the load waits in the write receiver until no
                                                  fetch of its memory is issued (at most four cycles)
code load and transmit read of one word           cannot occur: loads need the channel disabled on both sides,
                                                  counting enables that the ring has posted
command push and command read of one word         cannot occur: the write pointer advances after the write completes
command push in flight at a ring reset            the word is written whole or not at all, and the buffer is emptied
dump write and ring read of one word              undefined read data, exposed by the sequence numbers in word 7;
                                                  a bank read within 1 ms of its DUMP_BANK change never meets a write
range-log write and ring read of one entry        undefined read data; entries below RLOG_COUNT are complete and are
                                                  rewritten only 256 dumps later
second write while the buffer is busy             refused with error
write to a domain in reset                        refused with error
posted write in flight when its domain resets     lost; TX_WRITE_LOST or RX_WRITE_LOST is set. A code load in flight
                                                  is written whole or not at all, and is reported as lost either way
write to a stopped side                           performed within one rotation; outputs stay invalid
epoch and the rotation of a channel write         the epoch is taken; frame 0 starts at k0 + 2 + CHANNELS for an
                                                  epoch from W to W + CHANNELS - 3, else at k0 + 2 (specification,
                                                  section 5.1)
epoch and a drain frame, enable set again         the epoch is taken if it comes at or after the enabling write;
                                                  frame 0 starts at k0 + 2 + CHANNELS for an epoch from D to
                                                  D + CHANNELS - 3, else at k0 + 2, where D starts the drain frame
channel write and a pending frame start           no rotation; the write is performed when its channel next passes
                                                  the head
disable and a pending frame start                 the start goes on; frame 0 runs and frame 1 is the drain frame
enable set again before the drain frame           the side keeps running and no drain frame follows
ring reset with a write in flight                 a write that the receiver has taken before the ring's in-reset flag
                                                  reaches it is performed as posted, a channel register only if its
                                                  channel passes first; any other is not performed (section 3.3,
                                                  specification section 4.3)
two writes to one register                        the later one wins
TX_CONTROL.invert write and a running frame       the frame keeps its setting; the new value applies from the first
                                                  frame f with S(f, 0) + 7 >= W (section 1)
TX_CONTROL.cw write and a running frame           the frame keeps its setting; the new value applies to the chips
                                                  stored from the first frame f with S(f, 0) >= W (section 1)
cw and invert written together                    each follows its own rule: for S(f, 0) < W <= S(f, 0) + 7 frame f
                                                  is already inverted but still spread, and the tone starts with
                                                  frame f + 1
cw and a chip advance in the same slot            the advance shifts in the chip stored in the previous pass, and the
                                                  slot stores 0 (specification, section 5.7)
================================================= ===================================================================
