diff --git a/doc/interface.rst b/doc/interface.rst
index c4ca884..c120c44 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -7,6 +7,9 @@
 Prut-RCG interface description
 ==============================
 
+This description is of release 1.2. It differs from release 1.1 in the
+TX_CONTROL invert field and the revision in ID (sections 1, 3.2 and 3.3).
+
 1 Transmit samples
 ==================
 
@@ -27,6 +30,26 @@ drain frame after TX_CONTROL.enable falls    0
 rotation for a write to a stopped side       0
 ============================================ =============================================
 
+When TX_CONTROL.invert is 1 (release 1.2), tx_out_q of every valid slot is
+the negation of the quadrature sample of section 5.3 of the specification, so
+the transmitted spectrum is inverted. The sample lies within -2047 to 2047, so
+the negation is exact. tx_out_i, tx_out_tag and tx_out_valid do not change,
+and an invalid slot still shows 0 on every output. All samples of one frame at
+the pins use one setting. Frame f uses the value that the transmit side holds
+after edge S(f, 0) + 7, so a TX_CONTROL write that the transmit side performs
+at edge W (section 3.3) applies from the first frame f with S(f, 0) + 7 >= W.
+The outcomes of a write in each state of the side are listed below.
+
+============================================ =============================================
+TX_CONTROL write performed at edge W         First samples that use the new invert value
+============================================ =============================================
+side running                                 frame f, the first with S(f, 0) + 7 >= W
+side stopped or waiting for an epoch         frame 0 of the next start, if S(0, 0) + 7 >= W
+during the drain frame                       frame 0 of the next start (the drain frame and
+                                             every cycle while stopped show 0)
+tx reset                                     invert is 0 again when the reset ends
+============================================ =============================================
+
 epoch_in is sampled at every rising edge of tx_clk. It should be high for one
 cycle. A high epoch_in in consecutive cycles counts as one epoch at its first
 cycle.
@@ -80,7 +103,7 @@ are snapshots, refreshed about every 300 ns, or synchronized counts.
 ======= =========== ====== ==================================================================
 Address Name        Access Fields
 ======= =========== ====== ==================================================================
-0x0000  ID          R      [31:16] 0x5052, [15:8] CHANNELS, [7:0] 0x01
+0x0000  ID          R      [31:16] 0x5052, [15:8] CHANNELS, [7:0] 0x02 (revision)
 0x0001  STATUS      R/W1C  [0] TX_WRITE_LOST, [1] RX_WRITE_LOST (sticky, written 1 clears);
                            [2] tx in reset, [3] rx in reset (synchronized flags);
                            [4] tx running, [5] rx running (snapshots);
@@ -107,7 +130,7 @@ number of CHANNELS or more, or k of 6 or 7, is refused.
 ========== ================= =============================================================
 Address    Name              Fields
 ========== ================= =============================================================
-0x0100     TX_CONTROL        [0] enable
+0x0100     TX_CONTROL        [0] enable, [1] invert (section 1); other bits are ignored
 +0         TX_CHANNEL_CTRL   [0] enable, [25:16] bit_period (chips per command bit - 1)
 +1         TX_CARRIER_PHASE  carrier_phase
 +2         TX_CARRIER_RATE   carrier_rate
@@ -119,6 +142,14 @@ Address    Name              Fields
 
 A TX_CODE_PHASE value of 4092 or more is refused.
 
+The transmit side performs a TX_CONTROL write at edge W, the fifth rising edge
+of tx_clk after the ring_clk edge k + 1, where k is the edge that samples the
+write's flit at ring_in. The request crosses a two-stage synchronizer, so on
+silicon W can be one tx_clk edge later. Both fields take their new values at
+edge W, and the enable acts as section 5.5 of the specification states. The
+revision in ID[7:0] is 0x02 from release 1.2 on, the first with the invert
+field, and 0x01 in release 1.1.
+
 3.4 Receive registers
 ---------------------
 
@@ -193,4 +224,6 @@ posted write in flight when its domain resets     lost; TX_WRITE_LOST or RX_WRIT
 write to a stopped side                           performed within one rotation; outputs stay invalid
 ring reset with a write in flight                 the receiver performs nothing; see section 4.3 of the specification
 two writes to one register                        the later one wins
+TX_CONTROL.invert write and a running frame       the frame keeps its setting; the new value applies from the first
+                                                  frame f with S(f, 0) + 7 >= W (section 1)
 ================================================= ===================================================================
diff --git a/doc/specification.rst b/doc/specification.rst
index 8400b85..bbfe577 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -7,6 +7,11 @@
 Prut-RCG block specification
 ===================================
 
+This specification is of release 1.2, which adds spectral inversion of the
+transmitted samples (TX_CONTROL.invert, section 5.3) and reads revision 0x02
+in ID. Release 1.2 is a functional change made on the routed database of
+release 1.1, whose layout it keeps (section 14).
+
 1 Design
 ========
 
@@ -122,8 +127,8 @@ Reset      What the domain itself shows                 What the other domains d
 ========== ============================================ ======================================================
 tx alone   tx_out_valid 0 and all tx outputs 0; every   ring: posted writes to tx end with error; a tx write
            tx register cleared (channel configuration,  in flight is lost and sets TX_WRITE_LOST; command
-           command pointers, frame count); the side is  write pointers held at 0 (buffers emptied) from the
-           disabled after the reset                     flag until two ring cycles after it falls.
+           command pointers, frame count, invert); the  write pointers held at 0 (buffers emptied) from the
+           side is disabled after the reset             flag until two ring cycles after it falls.
                                                         rx: ranges marked invalid until a new epoch reference
                                                         arrives after the reset
 rx alone   samples ignored; every rx register cleared;  ring: posted writes to rx end with error; a write in
@@ -374,6 +379,9 @@ In a valid slot (5.4) the update is:
 * tx_out_i = sat12((s * c + 128) >> 8), tx_out_q = sat12((s * n + 128) >> 8),
   where >> is an arithmetic shift and sat12 limits to -2047 to 2047.
   tx_out_tag = c (the channel number).
+* With TX_CONTROL.invert set, tx_out_q is negated in T9, which conjugates the
+  sample. The setting is taken when channel 0 enters T8, so every sample of a
+  frame uses the same setting (interface description, section 1).
 
 In an invalid slot nothing advances, and tx_out_valid, tx_out_i, tx_out_q and
 tx_out_tag are all 0 for that slot. The same holds in every cycle in which the
diff --git a/rtl/prut_ring.sv b/rtl/prut_ring.sv
index 845d671..6d2bcef 100644
--- a/rtl/prut_ring.sv
+++ b/rtl/prut_ring.sv
@@ -233,7 +233,7 @@ module prut_ring
 
   always_comb begin
     case (index)
-      3'd0:    register_value = {16'h5052, 8'(CHANNELS), 8'h01};
+      3'd0:    register_value = {16'h5052, 8'(CHANNELS), 8'h02};
       3'd1:    register_value = {24'h000000, status};
       3'd2:    register_value = {7'h00, tx_shadow[TX_SHADOW_WIDTH-2:CHANNELS], 16'(tx_shadow[CHANNELS-1:0])};
       3'd3:    register_value = {rx_shadow[RX_SHADOW_WIDTH-2:CHANNELS], 16'(rx_shadow[CHANNELS-1:0])};
diff --git a/rtl/prut_tx.sv b/rtl/prut_tx.sv
index 491d9b6..ecbd906 100644
--- a/rtl/prut_tx.sv
+++ b/rtl/prut_tx.sv
@@ -40,6 +40,7 @@ module prut_tx
   logic                 gated_clk;
   logic                 ring_hold;
   logic                 side_enable;
+  logic                 invert;
   logic                 rotation_request;
   logic [FIELDS-1:0]    inject;
   logic [31:0]          write_data;
@@ -86,6 +87,7 @@ module prut_tx
     .ack_toggle       (ack_toggle),
     .ring_hold        (ring_hold),
     .side_enable      (side_enable),
+    .invert           (invert),
     .rotation_request (rotation_request),
     .advance_next     (advance_next),
     .head_next        (head_next),
@@ -194,6 +196,7 @@ module prut_tx
     .rst_n        (rst_n),
     .slot_valid   (slot_valid),
     .slot_channel (slot_channel),
+    .invert       (invert),
     .lookup_phase (lookup_phase),
     .lookup_index (lookup_index),
     .tx_out_i     (tx_out_i),
diff --git a/rtl/prut_tx_pipeline.sv b/rtl/prut_tx_pipeline.sv
index acf427f..b3b8957 100644
--- a/rtl/prut_tx_pipeline.sv
+++ b/rtl/prut_tx_pipeline.sv
@@ -13,6 +13,7 @@ module prut_tx_pipeline
   input  logic                 rst_n,
   input  logic                 slot_valid,
   input  logic [HEAD_BITS-1:0] slot_channel,
+  input  logic                 invert,
   input  logic [7:0]           lookup_phase,
   input  logic [6:0]           lookup_index,
   output logic [11:0]          tx_out_i,
@@ -24,7 +25,9 @@ module prut_tx_pipeline
   // Stages T2 to T8 run on the gated clock with the channel ring, which
   // carries the slot's own fields up to T4. The output register (T9) runs on
   // the ungated clock. T8 holds zeros for every invalid slot, so the pins
-  // show zeros while the gate is closed.
+  // show zeros while the gate is closed. The spectral inversion setting is
+  // taken when channel 0 enters T8 and negates the quadrature output of the
+  // whole frame in T9.
 
   logic [7:2]                valid_q;
   logic [7:2][HEAD_BITS-1:0] channel_q;
@@ -37,12 +40,14 @@ module prut_tx_pipeline
   logic [11:0]               sample_quadrature_q;
   logic [3:0]                sample_tag_q;
   logic                      sample_valid_q;
+  logic                      sample_invert_q;
   logic [11:0]               out_in_phase_q;
   logic [11:0]               out_quadrature_q;
   logic [3:0]                out_tag_q;
   logic                      out_valid_q;
   logic [11:0]               in_phase_limited;
   logic [11:0]               quadrature_limited;
+  logic [11:0]               quadrature_out;
 
   // ----------------------------------------------------------- Slot flags ---
   always_ff @(posedge gated_clk or negedge rst_n) begin
@@ -118,6 +123,18 @@ module prut_tx_pipeline
     end
   end
 
+  // ---------------------------------------------------- Frame inversion ---
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sample_invert_q <= 1'b0;
+    end else if (channel_q[7] == '0) begin
+      sample_invert_q <= invert;
+    end
+  end
+
+  // The sample is within -2047 to 2047, so its negation cannot overflow
+  assign quadrature_out = sample_invert_q ? -sample_quadrature_q : sample_quadrature_q;
+
   // -------------------------------------------------- T9: output register ---
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -127,7 +144,7 @@ module prut_tx_pipeline
       out_valid_q      <= 1'b0;
     end else begin
       out_in_phase_q   <= sample_in_phase_q;
-      out_quadrature_q <= sample_quadrature_q;
+      out_quadrature_q <= quadrature_out;
       out_tag_q        <= sample_tag_q;
       out_valid_q      <= sample_valid_q;
     end
diff --git a/rtl/prut_tx_write.sv b/rtl/prut_tx_write.sv
index 8b7484d..a3adf81 100644
--- a/rtl/prut_tx_write.sv
+++ b/rtl/prut_tx_write.sv
@@ -20,6 +20,7 @@ module prut_tx_write
   output logic                 ack_toggle,
   output logic                 ring_hold,
   output logic                 side_enable,
+  output logic                 invert,
   output logic                 rotation_request,
   input  logic                 advance_next,
   input  logic [HEAD_BITS-1:0] head_next,
@@ -39,6 +40,7 @@ module prut_tx_write
   logic [2:0]           write_field_q;
   logic [31:0]          write_data_q;
   logic                 side_enable_q;
+  logic                 invert_q;
   logic                 inject_any_q;
   logic [FIELDS-1:0]    inject_q;
   logic                 new_request;
@@ -127,8 +129,10 @@ module prut_tx_write
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       side_enable_q <= 1'b0;
+      invert_q      <= 1'b0;
     end else if (pending_q & write_control_q) begin
       side_enable_q <= write_data_q[0];
+      invert_q      <= write_data_q[1];
     end
   end
 
@@ -152,6 +156,7 @@ module prut_tx_write
 
   assign ack_toggle       = ack_q;
   assign side_enable      = side_enable_q;
+  assign invert           = invert_q;
   assign rotation_request = pending_q & !write_control_q;
   assign inject           = inject_q;
   assign write_data       = write_data_q;
