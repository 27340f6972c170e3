diff --git a/rtl/prut_revision.sv b/rtl/prut_revision.sv
index 0c1d8df..fc65c6d 100644
--- a/rtl/prut_revision.sv
+++ b/rtl/prut_revision.sv
@@ -10,8 +10,8 @@ module prut_revision (
   output logic [7:0] revision
 );
 
-  // Revision 0x20
-  sky130_fd_sc_hd__conb_1 u_bit0 (.HI(), .LO(revision[0]));
+  // Revision 0x21
+  sky130_fd_sc_hd__conb_1 u_bit0 (.HI(revision[0]), .LO());
   sky130_fd_sc_hd__conb_1 u_bit1 (.HI(), .LO(revision[1]));
   sky130_fd_sc_hd__conb_1 u_bit2 (.HI(), .LO(revision[2]));
   sky130_fd_sc_hd__conb_1 u_bit3 (.HI(), .LO(revision[3]));
diff --git a/rtl/prut_tx.sv b/rtl/prut_tx.sv
index ecbd906..22665bf 100644
--- a/rtl/prut_tx.sv
+++ b/rtl/prut_tx.sv
@@ -41,6 +41,7 @@ module prut_tx
   logic                 ring_hold;
   logic                 side_enable;
   logic                 invert;
+  logic                 cw;
   logic                 rotation_request;
   logic [FIELDS-1:0]    inject;
   logic [31:0]          write_data;
@@ -88,6 +89,7 @@ module prut_tx
     .ring_hold        (ring_hold),
     .side_enable      (side_enable),
     .invert           (invert),
+    .cw               (cw),
     .rotation_request (rotation_request),
     .advance_next     (advance_next),
     .head_next        (head_next),
@@ -172,6 +174,7 @@ module prut_tx
     .clk                     (gated_clk),
     .rst_n                   (rst_n),
     .running                 (running),
+    .cw                      (cw),
     .head                    (head),
     .inject                  (inject),
     .write_data              (write_data),
diff --git a/rtl/prut_tx_channel.sv b/rtl/prut_tx_channel.sv
index d63cc60..f33fd09 100644
--- a/rtl/prut_tx_channel.sv
+++ b/rtl/prut_tx_channel.sv
@@ -10,6 +10,7 @@ module prut_tx_channel
   input  logic                 clk,
   input  logic                 rst_n,
   input  logic                 running,
+  input  logic                 cw,
   input  logic [HEAD_BITS-1:0] head,
   input  logic [FIELDS-1:0]    inject,
   input  logic [31:0]          write_data,
@@ -40,6 +41,8 @@ module prut_tx_channel
   channel_state_t [CHANNELS-1:0] ring_q;
   channel_state_t [CHANNELS-1:0] ring_next;
   logic [CHANNELS-2:0]           last_chip_q;
+  logic                          cw_frame_q;
+  logic                          spread_chip;
   logic [CHANNELS-1:0]           enable_q;
   logic                          slot_valid_q;
   logic [HEAD_BITS-1:0]          slot_channel_q;
@@ -181,19 +184,35 @@ module prut_tx_channel
   // -------------------------------------------------------- T2: spreading ---
   // The spread chip of a slot enters a last_chip ring that starts at ring
   // position CHANNELS-2, in every slot, and a code phase write does not
-  // clear it. An invalid slot either recomputes the stored chip or follows a
-  // code phase write, and the first valid slot after such a write cannot
-  // advance a chip (code_frac starts at 0), so it overwrites last_chip before
-  // a history shift reads it.
+  // clear it. Outside a continuous-wave pass an invalid slot either
+  // recomputes the stored chip or follows a code phase write, and the first
+  // valid slot after such a write cannot advance a chip (code_frac starts at
+  // 0), so it overwrites last_chip before a history shift reads it.
   assign code_bit    = ring_q[TAIL].code_current[ring_q[TAIL].code_chip[4:0]];
   assign command_bit = ring_q[TAIL].command_current_valid &
                        ring_q[TAIL].command_current[ring_q[TAIL].bit_index];
 
+  // ------------------------------------------------------ Continuous wave ---
+  // The setting of a ring pass is taken on the edge that moves channel 0
+  // into T1, one edge before channel 0's chip is stored. Channel
+  // CHANNELS-1's chip of the pass is stored on the edge that takes the next
+  // pass's setting, so it still sees the old one.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cw_frame_q <= 1'b0;
+    end else if (head == '0) begin
+      cw_frame_q <= cw;
+    end
+  end
+
+  // Every slot of a continuous-wave pass stores the +1 chip, valid or not
+  assign spread_chip = (code_bit ^ command_bit) & !cw_frame_q;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       last_chip_q <= '0;
     end else begin
-      last_chip_q <= {code_bit ^ command_bit, last_chip_q[CHANNELS-2:1]};
+      last_chip_q <= {spread_chip, last_chip_q[CHANNELS-2:1]};
     end
   end
 
diff --git a/rtl/prut_tx_write.sv b/rtl/prut_tx_write.sv
index a3adf81..1b6c100 100644
--- a/rtl/prut_tx_write.sv
+++ b/rtl/prut_tx_write.sv
@@ -21,6 +21,7 @@ module prut_tx_write
   output logic                 ring_hold,
   output logic                 side_enable,
   output logic                 invert,
+  output logic                 cw,
   output logic                 rotation_request,
   input  logic                 advance_next,
   input  logic [HEAD_BITS-1:0] head_next,
@@ -41,6 +42,7 @@ module prut_tx_write
   logic [31:0]          write_data_q;
   logic                 side_enable_q;
   logic                 invert_q;
+  logic                 cw_q;
   logic                 inject_any_q;
   logic [FIELDS-1:0]    inject_q;
   logic                 new_request;
@@ -130,9 +132,11 @@ module prut_tx_write
     if (!rst_n) begin
       side_enable_q <= 1'b0;
       invert_q      <= 1'b0;
+      cw_q          <= 1'b0;
     end else if (pending_q & write_control_q) begin
       side_enable_q <= write_data_q[0];
       invert_q      <= write_data_q[1];
+      cw_q          <= write_data_q[2];
     end
   end
 
@@ -157,6 +161,7 @@ module prut_tx_write
   assign ack_toggle       = ack_q;
   assign side_enable      = side_enable_q;
   assign invert           = invert_q;
+  assign cw               = cw_q;
   assign rotation_request = pending_q & !write_control_q;
   assign inject           = inject_q;
   assign write_data       = write_data_q;
diff --git a/tb/prut_rcg_tb_pkg.sv b/tb/prut_rcg_tb_pkg.sv
index 49abba3..fb76b6d 100644
--- a/tb/prut_rcg_tb_pkg.sv
+++ b/tb/prut_rcg_tb_pkg.sv
@@ -36,7 +36,7 @@ package prut_rcg_tb_pkg;
   localparam bit [15:0] RLOG_BASE       = 16'h2100;
   localparam bit [15:0] WINDOW_END      = 16'h4000;
 
-  localparam bit [7:0]  ID_REVISION = 8'h20;
+  localparam bit [7:0]  ID_REVISION = 8'h21;
   localparam bit [31:0] ID_VALUE    = {16'h5052, 8'(CHANNELS), ID_REVISION};
 
   // STATUS bits
