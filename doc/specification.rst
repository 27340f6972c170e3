.. ----------------------------------------------------------------------------
.. specification.rst
.. Prut-RCG block specification
.. ----------------------------------------------------------------------------

===================================
Prut-RCG block specification
===================================

This specification is of release 3.0, an all-layer revision with the
function of release 2.1 (spectral inversion of the transmitted samples,
TX_CONTROL.invert, section 5.3, and the continuous-wave tone, TX_CONTROL.cw,
section 5.7), revision cells that give ID[7:0] = 0x30, spare cells for later
metal-only changes (section 14), and clock gates on the register banks that
are written far less often than every cycle (section 3.5).

1 Design
========

Prut-RCG generates the ranging and command uplink for up to 16 satellites and
tracks their turnaround signals. It sits in the uplink baseband ASIC of a
phased-array ground antenna, between the transmit beam combiner to the north
and the receive front end to the south.

The transmit side runs on tx_clk (81.84 MHz). One channel slot is served per
cycle, so each of the ``CHANNELS`` channels produces 81.84 / CHANNELS MS/s
(5.115 MS/s at 16 channels). Each slot advances a carrier NCO with second-order
Doppler prerotation and a code NCO, spreads the channel's ranging code with its
command bits, shapes the chips through a root-raised-cosine table and rotates
them by the prerotation phase.

The receive side runs on rx_clk (76.8 MHz). Every front-end sample (4.8 MS/s)
visits 16 channel slots, one per cycle. Each channel wipes off its carrier,
correlates against early, prompt and late replicas of its code, and dumps its
six sums every 1 ms. A time-shared loop filter closes the delay and carrier
loops, and every dump carries a round-trip range.

A register ring on ring_clk (20 MHz) configures both sides and reads the
results. Seven sky130 1RW+1R SRAM macros hold the codes, the command buffer,
the dumps and the range log. The block is one flat level, ``prut_rcg``, in
sky130_fd_sc_hd.

The parameters are listed below.

============== ======= =====================================================
Parameter      Value   Meaning
============== ======= =====================================================
CHANNELS       16      channels served (12 to 16; 12, 15 or 16 with a 1 ms epoch)
SCAN_CHAINS    40      scan chains (tx 14, rx 23, ring 3 in release 3.0)
CODE_CHIPS     4092    chips in one ranging code period (4 ms)
BIT_CHIPS_MAX  1024    longest command bit, in chips
============== ======= =====================================================

2 Ports
=======

The ports are listed below. Every input except the clocks, resets and the test
pins is sampled on the rising edge of its clock, and every output changes after
the rising edge of its clock.

=================== ==== ===== ===== ========= =====================================
Port                Dir  Width Edge  Clock     Function
=================== ==== ===== ===== ========= =====================================
tx_clk              in   1     north           transmit clock, 81.84 MHz
tx_rst_n            in   1     north           transmit reset, active low
tx_out_i            out  12    north tx_clk    in-phase sample, two's complement
tx_out_q            out  12    north tx_clk    quadrature sample
tx_out_tag          out  4     north tx_clk    channel of the sample
tx_out_valid        out  1     north tx_clk    sample valid
rx_clk              in   1     south           receive clock, 76.8 MHz
rx_rst_n            in   1     south           receive reset, active low
rx_in_i             in   8     south rx_clk    in-phase sample, two's complement
rx_in_q             in   8     south rx_clk    quadrature sample
rx_in_valid         in   1     south rx_clk    sample valid
ring_clk            in   1     west            ring clock, 20 MHz
ring_rst_n          in   1     west            ring reset, active low
ring_in_valid       in   1     west  ring_clk  flit valid
ring_in_write       in   1     west  ring_clk  write (1) or read (0)
ring_in_addr        in   16    west  ring_clk  word address
ring_in_data        in   32    west  ring_clk  write data or read data
ring_in_done        in   1     west  ring_clk  a station has served the flit
ring_in_error       in   1     west  ring_clk  the serving station refused it
ring_out_*          out        east  ring_clk  the same six fields, leaving
epoch_in            in   1     east  tx_clk    station epoch, one cycle high
scan_clk            in   1     west            scan shift clock and capture trigger
scan_en             in   1     west            scan shift enable
test_mode           in   1     west            test mode
scan_in             in   40    west  scan_clk  scan chain inputs
scan_out            out  40    west  scan_clk  scan chain outputs, 0 unless scan_en
=================== ==== ===== ===== ========= =====================================

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The four clocks are mutually asynchronous. Their timing is listed below.

========= ========== ========== ================= ================
Clock     Frequency  Period     Setup uncertainty Hold uncertainty
========= ========== ========== ================= ================
tx_clk    81.84 MHz  12.218 ns  0.35 ns           0.05 ns
rx_clk    76.8 MHz   13.020 ns  0.40 ns           0.05 ns
ring_clk  20 MHz     50.0 ns    1.0 ns            0.05 ns
scan_clk  25 MHz     40.0 ns    1.0 ns            0.05 ns
========= ========== ========== ================= ================

3.2 Resets
----------

Each domain has its own asynchronous active-low reset pin. The internal reset
is asserted with the pin and released through a two-stage synchronizer in its
own domain, followed by a stretch counter. The internal reset therefore lasts
at least 400 ns after the pin is released, however short the pulse at the pin
(tx 33 cycles, rx 31 cycles, ring 8 cycles after the synchronizer). The stretch
makes sure that the 20 MHz ring domain samples every other domain's reset, and
has cleared its own side of each crossing before that domain runs again. In
test mode the synchronizer and counter are bypassed by a multiplexer, so the
tester drives the internal reset directly.

Each domain's in-reset flag is high exactly while its internal reset is
asserted. The ring synchronizes the flags of tx and rx, rx that of tx and of
the ring, and tx that of the ring. Nothing in tx depends on the rx domain. A reset of one domain
alone leaves the other two running, with the effects below.

========== ============================================ ======================================================
Reset      What the domain itself shows                 What the other domains do
========== ============================================ ======================================================
tx alone   tx_out_valid 0 and all tx outputs 0; every   ring: posted writes to tx end with error; a tx write
           tx register cleared (channel configuration,  in flight is lost and sets TX_WRITE_LOST; command
           command pointers, frame count, invert); the  write pointers held at 0 (buffers emptied) from the
           side is disabled after the reset             flag until two ring cycles after it falls.
                                                        rx: ranges marked invalid until a new epoch reference
                                                        arrives after the reset (section 7.3)
rx alone   samples ignored; every rx register cleared   ring: posted writes to rx end with error; a write in
           but the memory port registers and the words  flight is lost and sets RX_WRITE_LOST; dump bank bits
           they take (section 8); the side is disabled  and range-log count read 0 until new dumps arrive
           after the reset
ring alone ring_out_valid and every ring output 0;      tx and rx keep running with their configuration;
           flits entering are lost; ring registers      they take no request from the ring while its flag is
           cleared, except the posted-write address     set, and a command buffer's read pointer is held at 0
           and data; command write pointers 0           from the flag until two cycles after it falls.
                                                        Command words that tx has already read are sent, and
                                                        words still in the buffers are dropped
========== ============================================ ======================================================

No port accepts a transfer while the logic behind it is in reset, and the first
cycle after a reset ends is an ordinary cycle: a flit or sample arriving then
is taken.

3.2.1 Pin release
~~~~~~~~~~~~~~~~~

A reset pin is released at any time relative to the clocks. Apart from the
first stages of synchronizers, every register that a pin clears must keep its
reset value at the first rising edge of its own clock after the release, so
a release close to that edge cannot disturb it. The registers are listed
below.

=========================== ================================== ============================================
Unit                        Registers                          Held by
=========================== ================================== ============================================
reset synchronizer, each    count_q, release_q, in_reset_q     second stage of the release synchronizer
OCC, tx and rx              occ_count_q, occ_enable_q,         mode synchronizers, which reset to test mode
                            occ_trigger_last_q
=========================== ================================== ============================================

Both synchronizers have two stages, so these registers in fact hold for the
first two edges, and the testbench checks both.

3.3 Modes
---------

The block has three timing modes, set by two static pins.

========= ========= ======= ===========================================================
Mode      test_mode scan_en Clocks at the registers
========= ========= ======= ===========================================================
func      0         0       tx_clk, rx_clk, ring_clk
shift     1         1       scan_clk everywhere
capture   1         0       two tx_clk and two rx_clk pulses per trigger, scan_clk to ring
========= ========= ======= ===========================================================

Each fast domain has an on-chip clock controller (OCC) at the root of its tree.
The functional clock passes a pulse gate (a clock-gate cell whose enable is
registered on the ungated functional clock), and a plain multiplexer then
selects the gated clock (scan_en 0) or scan_clk (scan_en 1). In func mode the
gate is open. In capture, a rising edge of scan_clk is synchronized into the
functional domain and opens the gate for exactly two functional pulses. The
ring domain has a multiplexer only, which selects scan_clk when test_mode is 1.

The OCC is correct only under the tester protocol below, because a plain
multiplexer is used (a glitch-free one cannot switch away from a stopped
scan_clk).

1. test_mode changes only while scan_en is low, so the pulse gate closes on its
   synchronized copy of test_mode before anything else moves. test_mode also
   selects the ring multiplexer directly, so it changes only while ring_clk
   and scan_clk are both low, at least 2 ns after a fall of either clock at
   its pin and 5 ns before its next rise.
2. scan_en changes only while scan_clk is low and the pulse gate is closed,
   at least 2 ns after a fall of scan_clk at the pin and 12 ns before its next
   rise.

The margins cover the different delays of the pins to the multiplexers at ss
on the routed layout, which the table below lists for release 2.0 and
release 1.1 (rise and fall, with a buf_4 driving each pin). In release 1.1
scan_en reached the rx controller's multiplexer through the buffers that
hold its shift-mode paths to the registers, and a first 2.0 layout took
14.65 ns that way. In release 2.0 the controllers' scan_en loads have a
held net of their own along the scan_clk runs (flow/detail_place.tcl and
flow/clock_tree.tcl). The pin-level bench (make clock-pins-sim) reads the
delays from the layout, passes at the margins above, and shows a cut pulse
when rule 1 or rule 2 is broken. Release 1.1 was handed off with 5 ns on
both sides in rule 2, which cut the rx clock's high phase to 16.0 ns on that
layout.

==================================== =============== ===============
Path at ss                           2.0, ns         1.1, ns
==================================== =============== ===============
scan_en to the tx multiplexer select 1.51 / 1.28     3.72 / 3.56
scan_en to the rx multiplexer select 1.85 / 1.50     9.45 / 9.71
test_mode to the ring multiplexer    2.69 / 2.77     2.43 / 2.34
scan_clk to the tx and rx data input 0.62 / 0.52     0.56 / 0.48
scan_clk to the ring data input      0.90 / 0.83     0.89 / 0.81
ring_clk to the ring data input      0.48 / 0.45     0.47 / 0.44
==================================== =============== ===============

3. The capture trigger (a rising edge of scan_clk with scan_en low) comes at
   least eight functional cycles after scan_en falls, and the next one at least
   eight functional cycles after the second pulse.

Under this protocol no mode switch cuts a clock pulse at the OCC output, and
each trigger gives exactly two pulses. The OCC's multiplexer and the trees
below it pass a rising edge faster than a falling one, so at the registers
the low phase is shorter than half a period. On the release 2.0 layout
(``make low-phase``, late arrivals with the 5% derate) the low phase is
shorter by up to 0.87 ns at ss in func mode (5.64 ns at
u_rx.u_store.records_q[2543] on the ungated rx tree, 0.28 ns of it from the
multiplexer) and by up to 0.73 ns in shift mode, and by up to 0.29 ns at
ff. The shortest low phase is 5.42 ns, on the gated tx tree, and at the SRAM
clock pins it is 5.57 ns (tx) and 5.94 ns (rx). The high phase is never more
than 0.04 ns shorter than half a period. Release 1.1 had been measured at
0.46 ns by a different method, which is not kept.
The timing checks time every half-cycle path, the SRAM reads among them, with
the edges as they arrive. The two pulses
are adjacent functional cycles and start two to three cycles after the
trigger. A trigger that comes while the two pulses are still due is ignored.
The pulse gate is closed while the domain's reset pin is low, and opens in
func mode about three cycles after the pin is released, once the synchronized
test_mode is seen low. The domain is therefore reset without a clock, which
its asynchronous reset allows.

3.4 Datapath clock gates
------------------------

Each side has a datapath clock gate below its OCC, which stops the channel ring
and slot pipeline while the side is stopped. The write receiver, the epoch and
frame-count logic and the output valid register sit on the ungated clock. The
gate's test enable is driven by test_mode, so every register is clocked in
shift and capture.

3.5 Register-bank clock gates
-----------------------------

Register banks that are written far less often than every cycle are clocked
through clock gates of their own (prut_bank_gate, the same latch-based cell as
the datapath gates) in place of hold multiplexers. A gate's enable is the
bank's write condition, so a gated register loads at the rising edge that
follows a cycle in which its enable is high, exactly as the multiplexer form
loaded, and holds otherwise. Each write condition has a gate of its own. A
bank whose fields are written under different conditions gets one gate for
each condition, and a bank whose conditions cannot be split keeps its
multiplexers. Every bank gate sits on its domain's ungated clock, and its test
enable is driven by test_mode, as the datapath gates' are, so every bank
register is clocked in shift and capture.

The gates are listed below. Each enable rate is the share of the domain's
cycles in which the enable is high under the testbench's workload (16
channels, every channel dumping once a millisecond, a 1 ms station epoch).

=============================== ===== ========= ==== ===================================== ===========
Gate                            Count Registers Clk  Enable                                Rate
=============================== ===== ========= ==== ===================================== ===========
u_rx.u_store dump gate          16    152 each  rx   dump of channel c (sums, code phase,  1.3e-5
                                                     sequence number, shifts)
u_rx.u_store range gate         16    33 each   rx   range of channel c completed (range,  1.3e-5
                                                     range valid), two cycles after its
                                                     dump
u_tx.u_reference phase gate     16    16 each   tx   capture of channel c's slot in the    1.2e-5
                                                     epoch frame
u_tx.u_reference frame gate     1     24        tx   epoch accepted                        1.2e-5
code memory port 1 read gate    4     32 each   tx   read issued in the cycle before       1.6e-3
code memory port 0 read gate    4     32 each   rx   read issued in the cycle before       1.7e-3
command memory port 1 read gate 1     32        tx   read issued in the cycle before       below 1e-3
u_rx.u_loop operand gate        1     112       rx   operands loaded from the taken        2.1e-4
                                                     channel's record
u_rx.u_loop update gate         1     64        rx   result released at the round's end    2.1e-4
u_tx.u_write request gate       1     39        tx   new posted write from the ring        below 1e-3
=============================== ===== ========= ==== ===================================== ===========

The 61 gates clock 3,743 registers. The dump and range gates of a channel are
separate because the range is formed two cycles after the dump, when the
dumping slot has moved on. The reference phases are written one channel a
cycle during capture, so each channel has its own gate. The receive range
unit's copy of the reference phases (u_rx.u_range.phase_q) keeps its
multiplexers, because it hangs from an unpadded tap across the macro row
that holds the latest receive sink in func mode (section 11.1). The receive
write receiver's address and data (45 registers) keep theirs too: they lie
over 1.3 mm of the receive band and into the macro row, and with a gate their
leaf tree overflowed global routing at a channel mouth north of the row. The enable of
every gate comes from registers of its own domain and is timed as any other
path, with no exception.

4 Register ring
===============

4.1 Flits
---------

The ring carries one flit per ring_clk cycle. A flit has the fields valid,
write, addr, data, done and error. The block serves addresses 0x0000 to 0x3FFF.
A flit that is not valid, that arrives with done set, or whose address lies
outside that window passes through unchanged. A flit that the block serves
leaves with done set. Its error flag is set when the access was refused, and
the access was then not performed. A read returns its data in the data field;
a write leaves its data unchanged.

Every flit takes exactly RING_LATENCY = 6 ring_clk cycles from ring_in to
ring_out, whatever it addresses: a flit sampled at rising edge k leaves after
rising edge k + 6. Reads are answered from values held in the ring domain, so a
flit never waits for another clock domain.

4.2 Register map
----------------

The registers and memory windows are listed in the interface description
(doc/interface.rst). Writes to the transmit and receive domains are posted
through a one-entry buffer per domain. A write that finds that buffer busy, or
finds the destination domain in reset (by its synchronized in-reset flag),
leaves with error set and is not performed.

4.3 Posted writes
-----------------

A posted write holds its address and data in the ring domain and flips a
request toggle. The receiving domain synchronizes the toggle, performs the
write and flips its acknowledge toggle, which returns to the ring. The buffer
is busy from the flit until the synchronized acknowledge equals the request.

The handshake survives a reset of either end.

* A receiver leaving reset takes the synchronized request as its last-seen
  value and as its acknowledge, so no request is replayed.
* While the sender's synchronized in-reset flag is set, the receiver copies the
  synchronized request into its last-seen value and acknowledge and performs
  nothing. The request passes one more register stage at the receiver than the
  flag does, so the flag always arrives first.
* A sender leaving reset issues no request until the synchronized acknowledge
  equals its request.
* A sender's reset clears its request toggle but not the address and data,
  which change only when the sender accepts its next write. A receiver that
  takes the request before the flag arrives therefore performs the write as
  it was posted.
* A write in flight when its destination enters reset is lost, and the sticky
  status bit TX_WRITE_LOST or RX_WRITE_LOST records it. The acknowledge also
  passes one more register stage in the ring than the destination's in-reset
  flag, so a receiver reset that clears its acknowledge is never mistaken for
  a completed write.

A write to a channel register is performed when that channel next passes the
injection stage of its side's channel ring. A write to a side that is stopped
opens the side's datapath clock gate for exactly one rotation of its channel
ring (CHANNELS cycles on tx, 16 on rx), during which the outputs stay invalid
and no channel state advances. The acknowledge follows the injection.

A posted write keeps its buffer busy for at most 9 ring_clk cycles from the
edge k that samples its flit, so a flit sampled at edge k + 9 or later finds
the buffer free. The request toggle flips at edge k + 1 and reaches the
destination within six of its clock edges (5 plus one for a metastable
sample, 73.3 ns on tx and 78.1 ns on rx). A channel register waits up to one
rotation for its channel (195.5 ns on tx, 208.3 ns on rx), a code load up to
four rx_clk cycles. The acknowledge flips one edge after the write and passes
three ring stages, so the busy flag falls by edge k + 1 + 6 + 2. A write that
meets a pending transmit start (5.1) waits up to CHANNELS + 2 more tx_clk
cycles, and keeps the buffer busy for at most 14 ring cycles.

5 Transmit
==========

5.1 Frames and the epoch
------------------------

A slot frame is CHANNELS consecutive tx_clk cycles, in which channel c is
served in the c-th cycle. The transmit channel ring is a circular shift register
of CHANNELS channel states that advances once per cycle while the side runs, so
channel c's state is at the head of the ring in its slot.

After a tx reset, and whenever the side is enabled, the ring holds with channel
0 at its head, and tx_out_valid stays low until epoch_in is sampled high. An
epoch sampled high at rising edge k0 while the side is enabled and not running
is always taken. This holds while a rotation for a channel write (4.3) turns
the ring, in a drain frame after the enable has been set again (5.5), and in
the edge after that drain frame. An epoch sampled at the very edge that
performs the enabling TX_CONTROL write is taken as well. Frame 0 starts at the
first edge k0 + 2 + n * CHANNELS (n >= 0) at which the ring stands with
channel 0 at its head, so channel c's slot in frame f starts at edge

   S(f, c) = k0 + 2 + (n + f) * CHANNELS + c

n is 0 whenever the ring stands still at edge k0 + 2. A rotation or a drain
frame brings channel 0 back to the head only at the end of its turn. If that
turn ends at edge E, an epoch from E - CHANNELS to E - 3 gives n = 1, and one
at E - 2 or later gives n = 0. For a rotation E is W + CHANNELS, where W is
the edge that performs the channel write (interface description, section
3.3), and for a drain frame that starts at edge D it is D + CHANNELS. Frame 0
therefore always lies on the epoch's own frame grid, and later epochs, the
frame count and the epoch frame follow k0.

The start is pending from the epoch to S(0, 0), and no rotation begins in
that time. A channel write that arrives then is performed when its channel
next passes the head, as for a running side. A second epoch in that time is
ignored and not counted.

Later epochs must fall on frame boundaries, that is be sampled at an edge
k0 + m * CHANNELS. One that does not is counted in TX_EPOCH_MISALIGNED and
moves nothing. The station epoch period must therefore be a whole number of
frames. With a 1 ms epoch (81,840 cycles) CHANNELS can be 12, 15 or 16, and
with a 1 s epoch any value that divides 81,840,000. Epochs must lie at least
8 frames apart, and one on the grid that comes less than 8 frames after the
last one taken is counted in TX_EPOCH_MISALIGNED and moves nothing.

A frame count F (24 bits) advances at every frame boundary, counted by a slot
counter on the ungated clock that runs from reset, and is never cleared by
epoch_in. The first epoch after a start realigns the slot counter to edge
k0 + 2, so the frame it cuts may be shorter. Frame 0 of the start is the epoch
frame, in which the reference phases are captured, and F_ref is its count
(section 7). F is held in Gray code for its crossing into rx_clk.

5.2 Slot pipeline
-----------------

The slot pipeline has the stages below. The latency from slot start S(f, c) to
the rising edge that loads the output register is exactly 9 cycles for every
channel (limit 11), so channel c's sample of frame f is on the pins in the
cycle after edge S(f, c) + 9.

===== ============================================================================ ======
Stage Work                                                                         Cycles
===== ============================================================================ ======
T0    slot start: channel state at the ring head, ring writes and fetched words in 0
T1    carrier NCO and code NCO update (5.3), command bit count                     1
T2    chip select from the code word, command bit select                           1
T3    spreading (chip XOR command bit), chip history                               1
T4-T5 root-raised-cosine lookup on chip history and sub-chip phase                 2
T2-T4 sine and cosine lookup of the prerotation phase from T1, in parallel         (3)
T6-T7 rotation, two pipelined multipliers                                          2
T8    rounding and saturation to 12 bits, tag                                      1
T9    output register at the north pins                                            1
===== ============================================================================ ======

5.3 Channel arithmetic
----------------------

Each channel holds the state below. All additions wrap in their width.

================ ===== =====================================================
Field            Bits  Meaning
================ ===== =====================================================
carrier_phase    32    prerotation phase, turns x 2^32, unsigned
carrier_rate     32    phase step per slot, signed
carrier_accel    24    rate step per slot, signed, sign-extended to 32
code_chip        12    chip index, 0 to 4091
code_frac        32    chip fraction x 2^32
code_rate        32    chips per slot x 2^32, unsigned (below one chip)
bit_period       10    chips per command bit minus 1
bit_chips        10    chips sent of the current command bit
bit_index        5     bit of the current command word, LSB first
history          3     spread chips before the current one, newest in bit 0
last_chip        1     spread chip stored by the channel's slot of the previous
                       ring pass (5.7)
enable           1     channel enabled
================ ===== =====================================================

In a valid slot (5.4) the update is:

* carrier_phase' = carrier_phase + carrier_rate, and carrier_rate' =
  carrier_rate + carrier_accel. The prerotation phase of the slot is
  P = carrier_phase'[31:24].
* {code_chip, code_frac} advance by code_rate, with code_chip wrapping from
  4091 to 0. A carry out of code_frac is a chip advance.
* On a chip advance, bit_chips' = bit_chips + 1, unless bit_chips equals
  bit_period, in which case bit_chips' = 0 and the command bit ends:
  bit_index' = bit_index + 1, and when bit_index wraps from 31 to 0 the command
  word ends (5.5).
* The code chip is bit (code_chip' mod 32) of the code word that holds
  code_chip' (word code_chip' / 32). The command bit is bit bit_index' of the
  current command word, or 0 when there is none.
* The spread chip is d = code chip XOR command bit. The slot stores
  last_chip' = d, or 0 in a continuous-wave pass (5.7). On a chip advance the
  history shifts, history' = {history[1:0], last_chip}, otherwise history' =
  history. The lookup index is {history'[2:0], last_chip', code_frac'[31:29]}
  (7 bits): the three previous chips, the current chip and the sub-chip
  phase.
* s = RRC[index] (11 bits signed), c = COS[P], n = SIN[P] (11 bits signed).
* tx_out_i = sat12((s * c + 128) >> 8), tx_out_q = sat12((s * n + 128) >> 8),
  where >> is an arithmetic shift and sat12 limits to -2047 to 2047.
  tx_out_tag = c (the channel number).
* With TX_CONTROL.invert set, tx_out_q is negated in T9, which conjugates the
  sample. The setting is taken when channel 0 enters T8, so every sample of a
  frame uses the same setting (interface description, section 1).

In an invalid slot nothing advances, and tx_out_valid, tx_out_i, tx_out_q and
tx_out_tag are all 0 for that slot. The same holds in every cycle in which the
side is not running. The last_chip register is written in every slot of
every ring pass, valid or not (5.7).

The tables come from the committed generator scripts/gen_tables.py, which
writes rtl/prut_tables_pkg.sv (RRC_TABLE, COS_TABLE, SIN_TABLE). COS[k] = round(1023 cos(2
pi k / 256)) and SIN[k] = round(1023 sin(2 pi k / 256)). RRC is a
root-raised-cosine pulse with roll-off 0.5, four chips long, sampled at eighths
of a chip and scaled so that the largest table entry is 1023. Entry
{a3, a2, a1, a0, m} is the sum over k of (1 - 2 ak) g(m / 8 + k - 2), where g
is the pulse and a0 the current chip. Values are rounded half up.

5.4 Code and command words
--------------------------

Channel c's code lives in code memory c / 4, words (c mod 4) * 128 to
(c mod 4) * 128 + 127: chip k is bit k mod 32 of word k / 32. Word 127 holds
chips 4064 to 4091 in bits 0 to 27. Each channel holds the code word of its
current chip and the following word (word 0 follows word 127), each with a
valid flag, so a slot never waits for a memory.

A slot is valid when the side runs, the channel is enabled and the word that
holds the slot's chip (code_chip') is present: the current word, or the
following word when the slot's chip advance enters it. When a chip advance
enters a new word, the following word becomes the current one, and the word
after it is fetched in the same visit. It is then present long before the
chip reaches it (32 chips, at least 160 slots at 16 channels), so a running
channel never loses a slot. Writing TX_CODE_PHASE clears both words.

Words are fetched through one return buffer per code memory, in the channel's
visits to the head of the ring. In a visit, a word waiting in the buffer for
this channel is first taken in, before the slot is computed (into the current
word if that is missing, else into the following word), and the buffer is then
free. After the slot's update, if the channel is enabled, a word is missing and
the buffer is free, one read is issued for the missing word (the current one
first), and the word waits in the buffer until the channel's next visit.
Channels are served in the order in which they reach the head, and the fetch
of a channel that enters a new word is issued in the same visit. Fetches run
whenever the ring turns: in running frames, in drain frames and in rotations
for writes. After an epoch, channel c's first valid slot is therefore the
first visit in which its current word has been taken in, which depends only on
the channels ahead of it on the same memory.

The command buffer (5.6) is read through one return buffer for the command
memory. Each channel holds a current and a next command word with valid flags.
A channel whose next command word is missing and whose buffer has words
waiting fetches one, whether or not it is enabled. A fetched word always enters
the next word, which becomes current, at bit 0, when the current word ends
(with no current word, when bit_index wraps).

5.5 Enable and disable
----------------------

TX_CONTROL.enable starts and stops the side. When it is set by a write that
the side performs at edge W, the side waits for an epoch (5.1) and then runs.
It takes epochs sampled from W on. When it is cleared at W, the frame in
which W falls, including one that starts at W, completes, and the next frame
drains: it rotates with every slot invalid, and the datapath clock gate then
closes with channel 0 at the head.
tx_out_valid is 0 from the first slot of the drain frame on, and no stale
sample is held. A later enable waits for a new epoch. Every channel is marked
stale for the range from the drain frame until the reference of the next
start is sent (section 7.3).

An enable that is set again at or before the edge of the current frame's last
slot keeps the side running, and no drain frame follows. One that is set again
during the drain frame makes the side wait for an epoch at once. An epoch at
or after that write, inside the drain frame or in the edge after it, is
taken, and frame 0 starts after the drain frame on the epoch's grid (5.1).
Clearing the enable while a start is pending does not cancel the start. Frame
0 runs, and frame 1 is the drain frame.

5.6 Command buffer
------------------

Each channel has a circular buffer of 32 command words in the command memory,
words c * 32 to c * 32 + 31. The ring writes it through COMMAND_PUSH, which
writes the word at the channel's write pointer and advances the pointer on the
clock edge after the memory write has completed. The transmit side reads at its
read pointer and advances it after the read. Both pointers are 6 bits (5 bits
of address and a wrap bit) and cross in Gray code. A push into a full buffer
(32 words waiting) leaves with error.

5.7 Continuous wave
-------------------

TX_CONTROL.cw (release 2.1) makes every channel send its carrier alone,
without code or command spreading, so that the beam combiner can measure
each element path on a clean tone. The channel ring turns in passes of
CHANNELS edges that start with channel 0 at the head: each frame while the
side runs, the drain frame, and the rotation that a channel write to a
stopped side causes (4.3). Each pass takes one cw setting. The last_chip
register of a channel is written in every slot of every pass:

================================ ===============================================
Pass and slot                    Stored chip last_chip'
================================ ===============================================
cw 1, any slot                   0, the +1 chip, whatever the code chip and the
                                 command bit
cw 0, valid slot                 d, the code chip XOR the command bit
cw 0, invalid slot               the chip recomputed from the held state:
                                 code_current[code_chip mod 32] XOR the command
                                 bit of bit_index, which equals the stored chip
                                 unless a cw pass or a code phase write came
                                 between
================================ ===============================================

Everything else of the slot update goes on in a cw pass: the carrier and
code NCOs, bit_chips, bit_index, the code and command word fetches, and the
consumption of command words. Software must therefore stop pushing commands
to a channel that it calibrates. After a code phase write the first valid
slot cannot advance a chip, because code_frac starts at 0, so the
recomputed chip after such a write is overwritten before a history shift
reads it.

A chip advance shifts in the chip that the channel stored in the previous
pass. The first cw slot's own advance therefore still shifts in the chip
stored before cw (in a valid slot, after a stop or a rotation, the chip of
the drain frame or of the rotation). Counted from a channel's first cw slot,
its history holds only zeros after the third chip advance that follows that
slot, or after the fourth counting that slot's own advance when it has one.
From then on the lookup index of every valid slot is {000, 0, m} with
m = code_frac'[31:29], and the sample is the shaped +1 chip rotated by the
prerotation phase P:

   tx_out_i = sat12((RRC[{000, 0, m}] * COS[P] + 128) >> 8)

   tx_out_q = sat12((RRC[{000, 0, m}] * SIN[P] + 128) >> 8)

With invert set as well, tx_out_q is negated, so the tone is conjugated.
The magnitude follows RRC[{000, 0, m}] and stays constant when code_rate is
0.

Frame edge. The chip of channel c in a pass that starts at edge S is formed
from the T1 register, which loads the slot's updated state at S + c + 1, and
stored at S + c + 2. Channel CHANNELS-1's chip of frame f is thus stored at
S(f + 1, 0) + 1, in the first cycles of the next frame. The register that
holds the pass's setting (cw_frame_q) is loaded at S(f, 0) + 1, on the
decode of channel 0 at the ring head, and holds through S(f + 1, 0) + 1.
Frame f therefore uses the cw value that the transmit side holds after edge
S(f, 0), and a rotation that starts at edge R the value held after R. The
interface description (section 1) gives the rule for writes.

6 Receive
=========

6.1 Samples and slots
---------------------

A slot counter (0 to 15) advances once per rx_clk cycle while the side runs.
The receive channel ring advances in the cycles in which the counter is below
CHANNELS, so channel c is at the head when the counter is c.

A sample is accepted when rx_in_valid is high, the side runs, and at least 16
cycles have passed since the previous accepted sample. A sample that arrives
earlier is dropped and counted in RX_OVERRUNS. An accepted sample waits for
the next cycle in which the slot counter is 0, and is then held for one round
of 16 cycles, in which channel c processes it in slot c.

After RX_CONTROL.enable falls, no sample is accepted. The held sample and the
waiting one complete their rounds, and the side stops with channel 0 at the
head at the end of the first round that has neither.

6.2 Channel arithmetic
----------------------

Each channel holds carrier_phase (32), carrier_rate (32, signed), code_chip
(12), code_frac (32), code_rate (32), the six accumulators EI, EQ, PI, PQ, LI,
LQ (20 bits each, two's complement, wrapping), its code words (as on transmit),
the dump sequence number (8) and enable, loop and gain fields from
RX_CHANNEL_CTRL. A slot is valid when the side runs, a sample is held, the
channel is enabled and both code words are present. On receive the current
word is the one that holds the late chip, so the early, prompt and late chips
always lie in the current or the following word. When the late chip enters a
new word the fetch of the word after it is issued and taken in within the
same visit, so a running channel never loses a slot. After RX_CODE_PHASE is
written, the two words arrive in the channel's next two visits. In a valid
slot:

* carrier_phase' = carrier_phase + carrier_rate, P = carrier_phase'[31:24].
* {code_chip, code_frac} advance by code_rate, wrapping at 4092 chips.
* Wipe-off: I' = i * COS[P] + q * SIN[P], Q' = q * COS[P] - i * SIN[P], and
  wi = (I' + 2048) >> 12, wq = (Q' + 2048) >> 12 (arithmetic shifts).
* Replicas, from the updated phase: prompt chip k = code_chip'; early chip
  k + 1 if code_frac'[31] is 1, else k; late chip k - 1 if code_frac'[31] is 0,
  else k (indices modulo 4092). A code bit 0 counts as +1, a 1 as -1.
* A dump occurs when code_chip' is 0, 1023, 2046 or 3069 after a chip advance
  (the prompt crossed a 1 ms boundary). In a dump slot the six sums before this
  sample are copied into the channel's dump holding register, and every
  accumulator restarts with this sample's term (acc' = term). Otherwise
  acc' = acc + term. In an invalid slot every accumulator holds.

Each accumulator update is one 20-bit addition and a 3:1 selection (add,
restart, hold) within one rx_clk cycle.

6.3 Dumps
---------

The dump holding register of a channel keeps the six sums, the prompt code
phase at the dump Phi_rx = {code_chip', code_frac'[31:28]} (16 bits), the range
word and its valid flag (7), and the sequence number, which counts the
channel's dumps from 0. A dump writer drains the holding registers into the
dump memory, one word per rx_clk cycle, lowest channel first among those
waiting. It writes only the dump memory. Even when every channel dumps on one
sample, the 16 x 8 words are written within 8 sample periods.

The dump memory holds two banks. Dump n of channel c goes to bank n mod 2,
words bank * 128 + c * 8 + w, as listed below.

=== =====================================================================
w   Contents
=== =====================================================================
0-5 EI, EQ, PI, PQ, LI, LQ, sign-extended to 32 bits
6   range word R, signed (7.2)
7   [31:24] sequence number, [23] range valid, [19:16] channel, [15:0] Phi_rx
=== =====================================================================

Bits that the tables of this section do not list read 0 (word 7 [22:20]).

After the eighth word of a dump is written, the channel's bank bit in
DUMP_BANK is set to that bank on the following clock edge, so a read never
meets a word being written. A host reads word 7 first and last, and discards a
dump whose two sequence numbers differ.

The range unit writes one range-log entry per dump, two cycles after the
dump, in dump order, into a circular log of 256 entries: [31:28] channel,
[27] range valid, [26:0] R[26:0] (signed, section 7.2). RLOG_COUNT counts
the entries written, and advances on the clock edge after each write.

6.4 Loop filter
---------------

The loop filter is one sequential datapath with one shared 12 x 12 multiplier,
which serves the channels in the order of their dumps. For a dump of a channel
whose RX_CHANNEL_CTRL.loop is 1 it computes

* E = abs(EI) + abs(EQ), L = abs(LI) + abs(LQ), delay error e = E - L;
* Costas error p = PI[19:8] * PQ[19:8] (signed);
* code_rate increment (e <<< dll_shift) and carrier_rate increment
  (p <<< pll_shift): the error is sign-extended to 32 bits and shifted left,
  modulo 2^32,

and adds both increments to the channel's rates at the injection stage. Only
dumps of channels whose loop is 1 enter the queue. The filter keeps a queue
of dumps in the order in which they occurred (channel order within one round, where a round is the 16 cycles that start when the
slot counter is 0, with or without a sample). A dump is recognized five
slots after its own slot, so in slot 5 of each round every dump of the
previous round is queued and none of the current one. In that slot the
filter takes the oldest waiting dump, computes its update during the round
and adds it before the channel's slot in the next round. It takes exactly one
dump per round, so a dump cancelled after it was taken does not let the next
one start before the following round. The update of a dump that occurred in
round n with q dumps ahead of it in the queue is therefore added before the
channel's slot in round n + 2 + q, and that slot already uses the new
rates. A ring write to the channel's carrier rate, code rate,
code phase or control cancels every loop update of that channel that comes
from a dump before the write, whether it is waiting or being computed. A
cancelled update is counted in RX_LOOP_DROPS. A dump of a channel that arrives
while its previous update is still waiting replaces it, and the older update
is counted as dropped too.

After RX_CONTROL.enable falls, the loop filter keeps its queue and any update
that it is computing for the next rounds that the ring turns, and a write
rotation is such a round.

7 Range
=======

7.1 Reference and frame count
-----------------------------

At each aligned epoch the transmit side latches the count F_ref of the epoch
frame (frame 0 of a start), and, during that frame, each channel's code phase
after its slot's update, Phi_tx(c) = {code_chip', code_frac'[31:28]}. When the
frame ends, the reference crosses to rx_clk as data qualified by a toggle
synchronizer. It holds F_ref, the 16 phases, a valid bit and one valid bit per
channel (7.3).

The frame count crosses continuously on a two-stage synchronizer per Gray
bit. Its steps lie at least one tx_clk cycle apart (a frame apart, except
where the first epoch of a start shortens a frame), and the constraints keep
the skew between its bits below one tx_clk period, so every sample of it is a
count that it held. The receive side takes the synchronized count with each
accepted sample, at the rx_clk edge that accepts it, and keeps it with the
sample while it waits for its round and is held. This count is F_arr.

7.2 Range word
--------------

At each dump of channel c the receive side forms

   R = (CHANNELS * dF - c - 5 * (Phi_rx - Phi_tx(c))) mod 2^32

where dF = F_arr - F_ref is the 24-bit difference taken as a signed number
(-2^23 to 2^23 - 1) and F_arr is the count taken with the dump's sample. R is
the round trip in tx_clk cycles, modulo the code period of 4092 x 80 = 327,360
cycles, plus whole code periods that the host resolves. The round trip of a
dump runs from the time at which transmit channel c's code phase, interpolated
at the nominal rate between its slots, equalled Phi_rx, to the rx_clk edge
that accepted the dump's sample. The term c refers the
channel's phase to the start of its frame, because Phi_tx(c) follows slot
S(F_ref, c), which lies c cycles after that frame's start.

F_arr lags the arrival by the synchronizer's two rx_clk cycles, and neither
the wait for the round nor the channel's slot enters it. R therefore differs
from the round trip by a constant, which the transmit output latency joins and
calibration removes, and by at most one frame plus the resolution of the two
1/16-chip phases. From its smallest to its largest value the difference spans
at most CHANNELS + 10 tx_clk cycles, for every channel and every start of
either side. R assumes the nominal code rate since the epoch.

dF is -1 when a sample accepted in the frame before an epoch frame is dumped
after that epoch's reference has arrived, so R can be negative. The host
reads dump word 6 as a signed 32-bit number and bits [26:0] of a range-log
entry as a signed 27-bit number, and reduces either modulo the code period.
The dump word holds R for references less than 2^23 frames old (1.64 s at 16
channels), and the log entry for references up to (2^26 - 327,360) / CHANNELS
frames old (0.816 s), because the phase term reaches 327,355 cycles.

7.3 Range valid
---------------

The range valid flag is 1 when a reference has arrived since the last tx
reset, as rx sees it, its valid bit for the channel is set, and no stale mark
for the channel has come since that reference was sent.

The transmit side marks a channel stale whenever its code phase leaves the
line that its latched reference describes. The events are listed below.

====================================== ========================================
Event                                  Channels marked
====================================== ========================================
TX_CODE_PHASE write of channel c       c, at the write's edge W
invalid slot of a running frame        that channel (channel disabled, code
                                       word missing)
side not running (drain frame,         every channel, in every such cycle
stopped, waiting for an epoch)
tx reset                               every channel
====================================== ========================================

A mark stays set until a reference whose capture of the channel followed it
is sent. The reference's valid bit for a channel is 0 when a mark came after
that channel's capture, for example a write inside the epoch frame. The marks
cross to rx_clk as levels on a two-stage synchronizer per channel, one stage
fewer than the reference toggle, so the receive side sees a mark well before
any sample sent after it can be dumped. The receive side clears the channel's
range valid from the mark until it takes a reference sent after the mark fell.
A tx reset also clears the count, the reference and its valid bit, and rx
marks ranges invalid from its synchronized view of the tx in-reset flag until
a new reference arrives.

A dump whose sample left the transmit side before a TX_CODE_PHASE write and
arrives after the new reference carries a wrong range with range valid 1. The
host must therefore discard channel c's ranges for one round trip after it
writes that channel's code phase. The same holds after a channel disable and
after a stop of the side.

8 Memories
==========

Each SRAM sits behind a wrapper that registers the read data at the rising
edge after the macro's falling-edge output. A read requested at edge E has its
data registered at E + 1. A write at edge E completes before E + 1.

The read-data registers of every port, and the address, data and enable
registers that serve one port only, are held by placement regions beside that
port's pins (``flow/sram_groups.tcl``), because the SRAM paths rest on a
typical-only model and their margin must not go to wire. On the release 1.1
layout every read path ends 10 to 138 um from its read pin. Three
kinds of register cannot stand beside one port. The receive write address
and data registers feed all four code memories, so they stand in one region
along the four memories' south faces. Registers that also feed more than
eight other registers, such as the ring's flit register and the command
address bits, and registers more than two cells from the pin, such as the
command buffer's pointer compare, belong to the logic around them and are
placed with it. The worst path and distance of every port are listed in
runs/sram_margin.rst.

=========== ================================= ======================= ===================== =========================
Instance    Macro                             Port 0 (RW)             Port 1 (R)            Contents
=========== ================================= ======================= ===================== =========================
u_code_ram0 sky130_sram_2kbyte_1rw1r_32x512_8 rx_clk: loads, replicas tx_clk: spreading     channels 0 to 3
u_code_ram1 sky130_sram_2kbyte_1rw1r_32x512_8 rx_clk                  tx_clk                channels 4 to 7
u_code_ram2 sky130_sram_2kbyte_1rw1r_32x512_8 rx_clk                  tx_clk                channels 8 to 11
u_code_ram3 sky130_sram_2kbyte_1rw1r_32x512_8 rx_clk                  tx_clk                channels 12 to 15
u_cmd_ram   sky130_sram_2kbyte_1rw1r_32x512_8 ring_clk: pushes        tx_clk: command reads 32 words per channel
u_dump_ram  sky130_sram_1kbyte_1rw1r_32x256_8 rx_clk: dump writes     ring_clk: reads       two banks of 16 x 8 words
u_rlog_ram  sky130_sram_1kbyte_1rw1r_32x256_8 rx_clk: log writes      ring_clk: reads       256 range entries
=========== ================================= ======================= ===================== =========================

A code memory is written only for a channel that is disabled on both sides, as
the ring sees it, so its ports never meet on a live word. The ring takes a
channel as enabled when the latest status snapshot of either side shows it,
and also from its own TX_CHANNEL_CTRL or RX_CHANNEL_CTRL write with enable 1
until the second snapshot of that side taken after the write's acknowledge,
because the first can have been sampled before the write was performed. After
a ring reset every channel counts as enabled until the second snapshot of each
side, and a side in reset has none enabled. On port 0 a replica fetch takes
precedence over a code load. The load waits in the write receiver while a
fetch of its memory is issued, which is at most four cycles because the four
channels of a memory are visited in turn.

The registers that drive the chip select, write enable, address, data and
mask of every write port (port 0 of each macro) carry no asynchronous reset,
so these inputs change only at the port's clock edges. The chip select and
write enable registers are cleared at clock edges while the domain's reset,
seen through a two-stage synchronizer, is asserted. A code load in flight at
an rx reset is therefore written whole or not at all, and RX_WRITE_LOST
records it as lost either way. A push in flight at a ring reset is likewise
written whole or not at all.

9 Clock-domain crossings
========================

Every crossing goes through a synchronizer wrapper, as listed below. Each is
bounded in the constraints by set_max_delay -ignore_clock_latency with
set_false_path -hold, never by a clock group.

============ ========== ============================================== ==============================================
From         To         Signals                                        Scheme
============ ========== ============================================== ==============================================
ring         tx, rx     posted write request toggle, address and data  three-stage toggle synchronizer, data qualified
tx, rx       ring       write acknowledge toggle                       three-stage toggle synchronizer
tx, rx       ring       status snapshots with their toggle              two-stage synchronizer, data qualified
all          all        in-reset flags                                 two-stage synchronizer
tx           rx         Gray frame count                               two-stage synchronizer on each bit
tx           rx         epoch reference and valid bits, by toggle      two-stage synchronizer, data qualified
tx           rx         per-channel stale marks                        two-stage synchronizer on each bit
ring, tx     tx, ring   command pointers                               Gray code, three-stage synchronizer
rx           ring       dump bank bits                                 two-stage synchronizer
rx           ring       range-log count                                Gray code, three-stage synchronizer
pins         domains    resets                                         reset synchronizer
scan_clk     tx, rx     capture trigger in the OCC                     two-stage synchronizer
============ ========== ============================================== ==============================================

While one side of a command buffer is in reset, the other side holds that
buffer's pointers at zero and ignores the crossing pointer, from its
synchronized in-reset flag until two cycles after the flag falls. The pointer
passes one stage more than the flag, so a pointer that a reset clears never
arrives first. The ring reads the range-log count as 0 while its rx in-reset
flag is set, and the count passes one stage more than that flag for the same
reason.

A qualified word (posted-write address and data, status snapshot) has no
reset. A reset of its sender alone clears the toggle but never a word that
the toggle still qualifies. A snapshot sender takes no new word in reset, and
after the release only once it has seen the ring's acknowledge.

10 Floorplan
============

The die is 4:1, with the long edges north and south, sized for 45% starting
utilization of standard cells and macros over the core. The five 512x32 macros
stand in one row across the middle, and the two 256x32 macros are stacked at
the west end of the row. Transmit logic fills the north band and receive logic
the south band. Channels between macros are 60 um wide, the one east of the
column 70 um, and they hold no cells. The
row, from west to east, is listed below.

========================== =========== ==========================================
Position                   Orientation Note
========================== =========== ==========================================
west margin, 80 um                     ring and scan pins, ring logic
column: u_dump_ram (upper) R0          read port north, write port into the gap
column: u_rlog_ram (lower) MX          write port into the 60 um gap, read port south
channel, 70 um                         ring-domain side pins
u_cmd_ram                  R0          ring write port on its west edge
channel, 60 um                         tx side pins
u_code_ram0                MY
channel, 60 um                         rx side pins
u_code_ram1                R0
channel, 60 um                         tx side pins
u_code_ram2                MY
channel, 60 um                         rx side pins
u_code_ram3                R0
east margin                            tx side pins of u_code_ram3
========================== =========== ==========================================

Signals route on met1 to met4, and met5 carries power. The power grid has met1
rails, met4 vertical straps and met5 horizontal straps over the full length,
with met5 over the macros connected to their met4 rings.

The main sizes follow from the first synthesis (runs/first_synthesis.rst) and
are derived below. The five 512x32 macros take 5 x 284,538 um2 and the two
256x32 macros 2 x 190,713 um2, 1.804 mm2 in all. The cells with their scan
twins take 0.676 mm2, so 45% starting utilization needs a core of
(1.804 + 0.676) / 0.45 = 5.51 mm2, which at 4:1 is 4,734 um by 1,164 um (die
4,755 um by 1,186 um with its 10 um ring). The row takes 80 um of west margin,
the 480 um column, five channels of 60 um and five macros of 683 um, so
4,276 um, and leaves an east margin of 458 um. The channel east of the column
is 70 um, which leaves 448 um. It carries about 150 nets (the command memory's
ring pins and the write wires out of the column gap), and at 60 um global
routing overflowed there by one track once the SRAM port registers were held
beside their pins (section 8). The row's 417 um height leaves
bands of about 370 um north and south for the logic.

The RTL is frozen at commit 5d1fc6d, with CHANNELS 16. Its synthesis has
35,683 cells, 17,627 of them flip-flops. At the start of placement the
standard cells with their scan twins take 678,232 um2 and the macros
1,804,117 um2, so 45% starting utilization and the 4:1 outline give a core of
4,727.42 um by 1,166.88 um and a die of 4,747.66 um by 1,188.64 um
(5.643 mm2). The floorplan script sets this outline as constants, so it holds
for any later netlist, and the floorplan check reports the starting
utilization on it. Release 2.0 keeps the outline. Its synthesis has 35,792
cells, and the spare cells that the layout adds (section 14.2) are counted
apart. After the freeze an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

10.1 Pins
---------

Every pin stands at a designed position (``flow/pin_map.tcl``), and the
floorplan check holds each one to it within 0.01 um. Buses go in bit order at
a fixed pitch on the layer's track grid, grouped by interface. North and south
pins are on met2, west and east pins on met3. The groups and positions are
listed in the integration notes (section 2).

tx_clk (x 680.11 um) and rx_clk (x 1,250.05 um) stand above and below their
clock controllers, which stand within one inverter stage of scan_clk
(section 11). Release 1.0 had them at x 2,113.93 and 2,424.89 um, above and
below the centres of their trunks. The ring pins stand at the height of the
ring logic, in the north band west of the transmit clock controller, and the
scan pins below them. A map with the ring pins above the west column and the
scan pins below it made the receive clock's latest tap 0.2 ns later
(runs/closure.rst). scan_clk stands at y 190 um, beside the lower macro of
the west column, 1.65 mm of run from the transmit controller and 1.40 mm from
the receive controller. The transmit outputs stand over the transmit output
registers, and the receive inputs from x 2,560.13 um, as in release 1.0.

10.2 Power grid
---------------

The grid has met1 rails on every row, met4 straps 1.6 um wide every
27.14 um, and met5 straps 1.6 um wide every 54.4 um for each supply (22 VPWR,
21 VGND), each over the full 4,747.66 um of the die. The met5 straps are the
block's supply pins, and the chip feeds them at their west and east ends
only. The static drop is limited to 3% per rail (54 mV at 1.8 V).

The worst drop lies halfway along the straps. A strap of resistance R, fed at
both ends and loaded evenly with a current I, drops I R / 8 at its middle.
With the 135 mW of the workload at the typical corner (the seven macros at
4 mW each included), each supply carries 75 mA. met5 has 0.0285 ohm per
square, so a strap has 0.0285 x 4,747.66 / 1.6 = 84.6 ohm. On met5 alone,
the 21 VGND straps each carry 3.57 mA and drop 3.57 mA x 84.6 ohm / 8 =
37.7 mV (2.1%). The met1 rails run in parallel through the met4 straps: 215
rails of 0.48 um at 0.125 ohm per square conduct like 23.5 um of met5,
which with the 33.6 um of met5 lowers the bound to 22 mV (1.2%). The
sign-off ir check of the closure layout fed at those end points found 1.60%
(VPWR, 28.9 mV) and 1.59% (VGND), between the two bounds, so the grid needs no
change (runs/closure.rst). The release 1.1 layout gave 1.61% and 1.60%.


11 Clock structure
==================

Insertion delay is limited to 3.5 ns from the block pin to every flip-flop and
SRAM clock pin, through the clock controller, and skew to 0.6 ns within each
domain in every mode. The clock check judges both at ss with the 5% late
derate of the constraints and a sky130_fd_sc_hd__buf_4 driving each clock pin.

Each fast domain's OCC (pulse gate, multiplexer and the datapath clock gate
below it) stands in the domain's band close to the west column, within one
inverter stage of the scan_clk pin, and its functional clock pin stands on
the edge right above or below it. From the OCC each domain has two trunks on
met3, one behind the datapath clock gate and one on the ungated clock, built
from sky130_fd_sc_hd__inv_16 stages at single width with double spacing. A
feed inverter at the OCC drives to a pair of half inverters, which stand
halfway between the OCC and the trunk node farther from it. Each half
inverter drives a node a quarter of the trunk's span from its centre, where a
branch inverter for each side drives the taps of that side, at most 520 um
apart. A tap drives a leaf tree of its own, which the tree builder makes, and
taps are padded to the latest tap of their domain. Registers across the macro
row from their trunk hang from taps of their own on the same branch. A group
of at most ten such registers within one 150 um square hangs instead from an
inverter and a clkinv_4 leaf beside it, on the wire of its across tap, with
no leaf tree, because the tree builder gave a single register there six
levels. The ring domain has one trunk, whose multiplexer stands at the
centre of its span.

Register banks with a clock gate of their own (section 3.5) hang from the
ungated trunk of their domain. Each side of the trunk that serves banks has a
bank inverter beside its half inverter, fed by the same feed inverter, and
each bank gate hangs from the bank inverter of the side whose taps hold its
registers. Banks of more than 100 registers (the receive dump banks and the
loop filter's operands) hang from a second bank inverter of that side, a
clkinv_8, so that the wire to the small banks does not slow them. On one
inv_16 for both, the stage took 0.61 ns and the dump banks ended at
3.514 ns. A second inv_16 made their nearest leaves the earliest receive
sinks and the skew 0.605 ns. The gate stands on the trunk at the centre of its bank and drives
a spine inverter beside it, and the spine drives a clkinv_4 leaf inverter for
at most 10 of the bank's registers in each 150 um square that holds them. A
bank path therefore passes the feed inverter, the bank inverter, the gate,
the spine and a leaf, where another ungated path passes the feed, half,
branch and tap inverters and the tree builder's leaf tree. Both forms invert
the clock an even number of times. The dump banks hold 152 registers each
over 1.3 mm of the receive band, because the records lie along the bits of
the accumulators, and their spines are the weak point of the structure
(runs/release_3_0.rst, section 3). The bank gates are padded to
the latest tap like any tap. A bank is padded further while its nearest
leaves lie more than 0.45 ns before the domain's latest sink and its
farthest leaves stay within 0.1 ns of that sink, so that the skew limit
holds across the bank's spread (placement estimates). No bank gate hangs below a datapath gate, and
the clock tree script stops on one. The ring exit register
(u_ring.flit_exit_q), which drives ring_out_*, stands in a region by the east
pins, and hangs from the ring trunk's east half inverter through two
inverters that share the run of about 3.6 mm, with a leaf tree of its own.
scan_clk has an inverter at its pin, which drives one run to each
multiplexer. The runs to the two OCCs are one inverter each. The run to the
ring multiplexer, 2.1 mm, has three.

11.1 Insertion budget
---------------------

The budget follows the latest sink of each domain through every stage. A
stage is allotted the kit's delay of its cell at ss (1.60 V, 100 C) for the
edge that it passes, at the capacitance that it drives and an input slew of
0.1 to 0.3 ns, times the 5% derate. A wire counts 0.129 fF per um, as the
extracted trunk segment gave (runs/trunk_segment.rst), and an inverter
input 0.034 pF (inv_16) or 0.038 pF (clkinv_16). Wire resistance adds under
0.03 ns a stage and is left out. The table below holds the budget for the
latest transmit sink in shift mode, the worst case of both structures,
against the stages measured on the routed layouts at ss. Release 1.0 is the
closure layout, and release 1.1 the layout of the run that the README names
(runs/closure.rst).

================================= ================ =========== =========== ===========
Stage (1.0, then 1.1)             Drives           Allotted    Measured    Measured
                                                   ns          1.0, ns     1.1, ns
================================= ================ =========== =========== ===========
1.0 port driver and pin inverter  three runs       0.50        0.37
1.0 scan run, first inverter      1.55 mm          0.25        0.25
1.0 scan run, halfway inverter    1.55 mm          0.36        0.38
1.0 last inverter                 multiplexer      0.14        0.22
1.0 multiplexer                   gate, trunk      0.35        0.36
1.0 datapath gate                 clkinv_8         0.41        0.41
1.0 clkinv_8                      half pair        0.21        0.20
1.0 half inverter                 0.67 mm          0.24        0.23
1.0 branch inverter               0.60 mm, 4 taps  0.31        0.34
1.0 tap inverter                  0.52 mm          0.33        0.37
1.0 leaf tree, two levels         25 registers     0.45        0.40
**1.0 total**                                      **3.56**    **3.52**
1.1 port driver and pin inverter  three runs       0.42                    0.28
1.1 scan run, one inverter        1.46 mm          0.27                    0.28
1.1 multiplexer                   gate, trunk      0.47                    0.52
1.1 datapath gate                 feed inverter    0.46                    0.47
1.1 feed inverter                 1.10 mm          0.21                    0.21
1.1 half inverter                 1.07 mm          0.36                    0.39
1.1 branch inverter               0.59 mm, 4 taps  0.25                    0.32
1.1 tap inverter                  0.34 mm          0.43                    0.39
1.1 leaf tree, two levels         25 registers     0.43                    0.42
**1.1 total**                                      **3.30**                **3.28**
================================= ================ =========== =========== ===========

In release 1.0 no stage overran its allotment by more than 0.08 ns (the last
inverter, whose input is the slow edge at the end of a 1.55 mm run, and the
tap inverter), but the allotments themselves add up to 3.56 ns. The cause
was the structure. The OCC stood at the centre of the trunk, 2.1 mm east of
the west column, so scan_clk needed three inverters to reach the multiplexer
with a sharp edge, and the clkinv_8 after the gate was needed to keep the
inverter count even. Seven inverters between the pin and the taps, with the
multiplexer and the gate, left no margin.

Release 1.1 moves the OCC to within one inverter stage of the scan_clk pin.
The scan run loses two inverters, and an inv_16 feed inverter takes the place
of the clkinv_8 after the gate and carries the distance from the OCC to the
trunk. The functional clock
pins move with their OCCs, so func mode takes the same path from the
multiplexer on. inv_16 replaces clkinv_16 in trunk and run stages, because
its input takes 12% less capacitance and its rise and fall together are 6%
faster at ss. The allotments add up to 3.30 ns. The multiplexer (its input
edge is slow after 1.46 mm of routed run, planned as 1.65 mm), the half
inverter and the branch inverter (its taps include the taps of registers
across the macro row) run over by 0.05, 0.03 and 0.07 ns. The ring domain's
latest path, in shift mode, passes the pin inverter, a three-inverter run of
2.1 mm, the multiplexer, a clkinv_8, a half, a branch and an across tap
inverter, and a leaf tree of three levels, 2.92 ns in all.

The bank gates add the row "bank gate in place of pads" to the budget: on
an ungated tap the pads make up the datapath gate's 0.41 to 0.47 ns, and a
bank path carries its gate there instead. It is allotted the datapath gate's
0.46 ns, and the stages of the latest bank sink of each domain, measured on
the release 3.0 layout (run 85) at ss, are listed below in ns. The bank
inverter column is the arrival at its output, and the gate column holds the
pad cells ahead of the gate where the padding added them. Capture mode
equals func mode.

============= =========== ============== ========== ===== ====== ======
Domain, mode  Bank        Bank inverter  Gate       Spine Leaf   Sink
============= =========== ============== ========== ===== ====== ======
tx, func      command     1.821          0.892      0.170 0.180  3.063
              read data   (inv_16)       (pad 0.46)
tx, shift     same        1.891          0.893      0.170 0.180  3.134
rx, func      dump,       1.664          0.772      0.414 0.526  3.376
              channel 8   (clkinv_8)     (pad 0.34)
rx, shift     same        1.648          0.772      0.414 0.526  3.359
============= =========== ============== ========== ===== ====== ======

Without their pads the gates take 0.43 ns (tx) and 0.44 ns (rx), within the
allotment, and each bank sink stays below its domain's latest sink. The
spine of a dump bank drives 2.6 mm of wire and about 25 leaves, and its edge
at the leaves is too slow for sign-off's slew limits (signoff/pending).

The OCC's own registers (the capture synchronizer, the pulse counter and the
pulse gate's enable) are clocked from the functional clock pin ahead of the
pulse gate, so that the gate can open again after a reset. They drive only
the pulse gate. The clock check therefore leaves them out of the domain and
holds them to no skew limit. The
measured insertion of each mode, domain and corner is in the integration
notes (section 4) and runs/closure.rst.

12 Test
=======

Every functional flip-flop is scanned, except the OCC pulse-gate registers,
which control the capture clocks. Each chain holds at most 500 flip-flops of
one domain and is stitched by location after global placement, so no chain
needs a lockup latch. No chain ends on the first stage of a synchronizer.
scan_out is driven through an AND with scan_en, so it is 0 in func and
capture. The first synthesis gave 17,617 scannable flip-flops (tx 6,488,
rx 10,179, ring 950), so 36 chains were the least that meets the 500 limit,
and 40 were chosen: tx 15, rx 22 and ring 3, the longest 463. The spare
flip-flops join their domains' chains (section 14.2). The chains are shared
out among the domains by their flip-flop counts at stitching, and in
release 3.0 (run 85) they are tx 14, rx 23 and ring 3, the longest 473.
Outside test mode the test controller holds scan_in low.

13 Verification
===============

The reference model (model/) and the self-checking testbench prut_rcg_tb (tb/)
are written from this specification. The testbench runs the clocks at exactly
the SDC periods. Its workload run drives every channel on both sides and
prints the figures below.

========================================= =============================================================== ========
Figure line                               Meaning                                                         Goal
========================================= =============================================================== ========
FIGURE tx_msps_per_channel                valid transmit samples per channel per us, over whole frames    >= 5.115
FIGURE rx_msps                            receive samples integrated per us                               >= 4.8
FIGURE tx_latency_cycles                  slot start to output register, largest over channels            <= 11
FIGURE tx_latency_spread_cycles           largest minus smallest latency over channels                    0
FIGURE tx_latency_inverted_cycles         the same latency with TX_CONTROL.invert 1                       <= 11
FIGURE tx_latency_inverted_spread_cycles  the same spread with TX_CONTROL.invert 1                        0
FIGURE tx_latency_cw_cycles               the same latency with TX_CONTROL.cw 1                           <= 11
FIGURE tx_latency_cw_spread_cycles        the same spread with TX_CONTROL.cw 1                            0
========================================= =============================================================== ========

14 Release 2.0
==============

Release 2.0 is an all-layer revision. Its function at the pins is that of
release 1.2, apart from the revision in ID, and its outline, pin map, macro
places, power grid and clock structure are those of release 1.2. Its layout
is built again from synthesis. Its purpose is that later fixes can be made in
metal alone, so it adds revision cells (section 14.1) and spare cells
(section 14.2), which serve only later changes and no function of this
release. The releases of the block are listed below.

======== ======== ==============================================================
Release  ID[7:0]  Layout
======== ======== ==============================================================
1.0      0x01     first layout
1.1      0x01     new layout: clock controllers beside scan_clk, SRAM port regions
1.2      0x02     functional ECO on the 1.1 database (TX_CONTROL.invert)
2.0      0x20     new layout on the 1.2 outline and pins, with the 1.2 function,
                  revision cells and spare cells
2.1      0x21     metal-only revision of 2.0 on its spare cells (TX_CONTROL.cw)
3.0      0x30     new layout on the 2.1 outline and pins, with the 2.1 function and
                  register-bank clock gates (section 3.5)
======== ======== ==============================================================

14.1 Revision cells
-------------------

ID[7:0] is driven by eight tie cells (sky130_fd_sc_hd__conb_1) in the
wrapper prut_revision, u_ring.u_revision.u_bit0 to u_bit7, one per bit. Each
cell has a high and a low output, and the bit's net leaves from one of them,
so that a new revision is one changed metal connection per changed bit.
Synthesis keeps the cells as written and reads their outputs as signals, so
the ring's read multiplexer has a gate input for every bit (an a22o_1 in the
netlist of this release) and nothing of ID[7:0] is folded to a constant. The
layout places each cell beside the gate that it drives and holds the cell and
its net (dont_touch) through repair. Both outputs are li1 pins that met1
reaches through a contact, so a metal change can take either.

A metal-only revision changes the low nibble of ID[7:0] and an all-layer one
the high nibble (interface description, section 3.2).

14.2 Spare cells
----------------

Spare cells let a later metal-only change add logic. They serve no function
of this release, so they are counted apart from the design's cells. They
stand in groups spread over the standard-cell area of each domain: the
transmit band, the receive band and the ring logic at the west end with its
path along the north band. A group is placed by the flow after global
placement (flow/spares.tcl) and holds the cells below, whose kinds and sizes
follow the cells that the release 1.2 ECO needed (247 copied gates, 56 tap
buffers and 133 repair cells). Its buffers (buf_1 and buf_2 gave 137 of the
ECO's cells) also serve as repeaters for a fix that must reach further than
one group. The a22o_1 and a221oi_1 gates of the ECO (93 cells) came from the
ID read multiplexer, which the revision cells now avoid, so they are left out.

============ ======= ======== ==================================================
Cell         Count   Area     Use in a fix
                     (um2)
============ ======= ======== ==================================================
conb_1       1       3.75     tie of the group: every gate input and the
                              flop's D on LO, the flop's RESET_B on HI
buf_2        1       5.00     buffer, repeater
buf_4        1       7.51     repeater for a longer wire or a larger load
inv_2        2       7.51     inversion, a polarity of a select
nand2_1      1       3.75     gating, decoding
nor2_1       1       3.75     gating, decoding
xnor2_1      1       8.76     comparison, negation under control
a22oi_1      1       7.51     two-input multiplexer with an inverter
o21ai_1      1       5.00     and-or logic
a21oi_1      1       5.00     and-or logic
sdfrtp_1     1       31.28    register with reset, in full scan
group        12      88.83
============ ======= ======== ==================================================

Spacing. A metal fix puts a spare gate into a path: the path's driver gets a
wire to the gate, and the gate a wire back to the load. Release 1.2 had paths
with 0.538 ns of setup slack, and one new load 560 um from its driver took a
+1.162 ns path to -0.249 ns, while a metal-only change cannot add a buffer.
The spacing is therefore set by a delay budget, not by the period. A fix may
cost 1.0 ns at ss of wire and spare-gate delay, which the paths that a fix is
likely to touch can afford. ``make spare-reach`` (scripts/spare_reach.tcl)
times such a path at ss with a nand2_1 driver, a wire of L um each way, half
on met3 and half on met2, and each gate of the mix, against the same path
without the gate. The added delay is listed below in ns, for the slowest
input of each gate.

======= ====== ====== ====== ======= ====== ======= ======= ======= =======
L (um)  buf_2  buf_4  inv_2  nand2_1 nor2_1 xnor2_1 a22oi_1 o21ai_1 a21oi_1
======= ====== ====== ====== ======= ====== ======= ======= ======= =======
0       0.200  0.219  0.153  0.178   0.148  0.243   0.267   0.214   0.212
100     0.636  0.614  0.521  0.748   0.598  0.888   0.844   0.800   0.774
200     1.057  0.998  0.897  1.348   1.400  1.760   1.674   1.518   1.595
======= ====== ====== ====== ======= ====== ======= ======= ======= =======

The weakest gate, xnor2_1, reaches 1.0 ns at 113 um. The reach D is set to
110 um: every register of a domain lies within 110 um (Manhattan) of a
complete group of its own domain. With a dfrtp_1 driver the reach is 136 um,
and the buffers and inverters reach 250 to 300 um, so a fix over a longer
distance goes through the group's buf_4. The flow plans groups 15 um inside
D, so that legalization cannot take a register out of reach, and the
floorplan check holds every register to D and every group to the full mix.

Count and area. On the release 3.0 layout (run 85), covering every
register of the three domains within 110 um takes 76 transmit, 98 receive
and 45 ring groups, 219 in all, so 2,628 spare cells of 19,455 um2 (tie
cells included), 2.4% of the 796,093 um2 of standard cells (taps included,
macros not) at detailed placement. This is the usual share. The flops split
as below.

======== ======= ============= ===========
Domain   Groups  Ungated flops Gated flops
======== ======= ============= ===========
tx       76      51            25
rx       98      65            33
ring     45      45            0
======== ======= ============= ===========

Protection. Every spare gate, every group's tie cell and its two nets are
dont_touch, so that repair leaves them and the tie repair of detailed
placement does not give each tied input a tie cell of its own. A group's
gates share its tie cell.

Spare flip-flops. Each group has one scan flip-flop (sdfrtp_1) of its
domain, with D and RESET_B tied, SCE on the domain's scan enable and its
clock on the domain's tree. In the transmit and receive bands, groups with
a register behind the datapath clock gate within reach alternate between the
ungated tree and the gated one, so that a spare can stand in for a flop of
either kind with its clock source unchanged (release 1.2 needed one of each).
Every other group takes the ungated tree. Gated spares out in the ungated
logic would stretch the gated trunks over the whole band, which put 0.1 ns
on the latest sinks in a trial layout (shift tx 3.491 ns). Ring groups are
on the ring tree. The spare flops are left free to the tree builder and to repair,
which may resize them, and they are stitched into their domain's chains like
every other flop, so a flop taken into use stays in full scan. The clock
check counts them as sinks in every mode. The 40 chains hold tx 6,611,
rx 10,418 and ring 1,184 flip-flops in release 3.0, the longest 473.


14.3 Metal-only changes
-----------------------

A metal-only change reconnects existing cells, revision and spare cells,
and keeps every base layer: the same cells in the same places, fill
included. The ECO script's metal mode (eco/metal.tcl) reads the routed DEF
and a list of reconnections (instance, old pin, new pin), holds every other
net by turning its wiring into fixed special wiring, routes only the changed
nets, and writes the base DEF again with the wiring of those nets replaced.
It adds, removes and moves no cell and removes no filler. It stops if the
router leaves a violation or an antenna violation.

A trial of the method changes ID[7:0] from 0x30 to 0x31 (``make
metal-trial``; on release 2.0 it changed 0x20 to 0x21). A copy of the
checkout takes eco/revision_0x31.patch (the
revision wrapper and the testbench's expected value), the net of bit 0 moves
from the LO to the HI pin of u_ring.u_revision.u_bit0, and the trial netlist
is proved equal to the copy's RTL. Its sign-off configuration
(signoff/prut_rcg_trial.toml) keeps base_layers, ports, pins, pin order,
outline and the clock tree of the 2.0 layout, with the same limits. The
record of the trial is runs/metal_trial.rst. A functional metal-only change
uses the spare gates and flops in the same way, with more reconnections and
the nets of the taken spares.

14.4 Functional changes
-----------------------

A change that needs more logic than the spare cells hold is made as a
functional ECO on the routed database, as release 1.2 was. No tool computes
a functional patch, so the change is made by copying logic from a synthesis
of the changed RTL (``make eco ECO_PATCH=FILE``).

1. The changed RTL is synthesized with the script and settings of the
   release.
2. The release layout's netlist is compared with the changed RTL
   register by register. The registers that differ, the new ones and every
   register whose fan-in reads a new one are the changed registers.
3. The fan-in cone of each changed register's data input, back to registers,
   ports and macro pins, is copied from the new netlist into the routed
   database under new names. Register names match between the two, gate
   names do not. A new register takes the clock and reset nets of the
   nearest register on the same nets in the new netlist, and follows that
   register in its scan chain.
4. Cells of the old cones that drive nothing any more are removed.
5. The new cells start at the centre of the pins that they connect to. A new
   load more than 60 um from an existing driver takes a buffer of its own
   beside that driver, so the driver's own paths keep their timing. Every
   start cell and net is then held while the new wires are repaired, and the
   new cells are legalized with every other cell locked.
6. Only the nets whose pins changed are routed again, incrementally, followed
   by the antenna check and the fill.

The ECO netlist is proved equal to the changed RTL. Release 1.2 made this
way added 438 cells, removed 5 and moved none; 440 of its copied gates
served the two revision bits that synthesis had folded into the read
multiplexer, which the revision cells of release 2.0 avoid.

15 Release 2.1
==============

Release 2.1 adds TX_CONTROL.cw (section 5.7) to release 2.0 in metal alone
(its ECO script and patch stand in the checkout of its commit, and release
3.0 carries the function in its RTL):
every base layer stays as release 2.0 drew it, and only spare cells, one
revision cell and the nets between them change. ID[7:0] reads 0x21. The RTL
adds the cw register on the ungated transmit clock, the pass register
cw_frame_q on the gated one, and the gate on the stored chip.

15.1 Mapping
------------

The ECO script (eco/release_2_1.tcl on eco/metal.tcl) maps the change onto
16 spare cells of five transmit groups. The two registers are spare flops,
the cw register on the ungated tree and the pass register on the gated tree,
with their D and RESET_B taken off the group's tie and their clock, SCE and
scan links kept, so they stay in their chains. Their resets join a transmit
reset leaf beside them. The spread chip has one reader in the netlist, the D
pin of last_chip_q[14], so one gate in front of it covers the lookup and the
history shift. The head decode reuses the existing decode of head[3:2] == 0.
The decode and the cw register's output run about 1,100 to 1,400 um east to
the chip register through spare buffers as repeaters, one stage for about
640 um of wire, which the table of section 14.2 puts at about 1.0 ns per
stage at ss.

The groups were chosen by the registers that they alone cover within the
reach (section 14.2), so that most registers keep another complete group
within 110 um. The floorplan check holds every unused spare cell of the 2.1
layout to its group's mix less the cells taken, and reports the registers
that lost full-mix coverage. The mapping, the changed nets and the slack of
every changed path are in the record of the release (runs/release_2_1.rst).
