diff --git a/rtl/prut_revision.sv b/rtl/prut_revision.sv
--- a/rtl/prut_revision.sv
+++ b/rtl/prut_revision.sv
@@ -10,8 +10,8 @@
   output logic [7:0] revision
 );
 
-  // Revision 0x30
-  sky130_fd_sc_hd__conb_1 u_bit0 (.HI(), .LO(revision[0]));
+  // Revision 0x31
+  sky130_fd_sc_hd__conb_1 u_bit0 (.HI(revision[0]), .LO());
   sky130_fd_sc_hd__conb_1 u_bit1 (.HI(), .LO(revision[1]));
   sky130_fd_sc_hd__conb_1 u_bit2 (.HI(), .LO(revision[2]));
   sky130_fd_sc_hd__conb_1 u_bit3 (.HI(), .LO(revision[3]));
diff --git a/tb/prut_rcg_tb_pkg.sv b/tb/prut_rcg_tb_pkg.sv
--- a/tb/prut_rcg_tb_pkg.sv
+++ b/tb/prut_rcg_tb_pkg.sv
@@ -36,7 +36,7 @@
   localparam bit [15:0] RLOG_BASE       = 16'h2100;
   localparam bit [15:0] WINDOW_END      = 16'h4000;
 
-  localparam bit [7:0]  ID_REVISION = 8'h30;
+  localparam bit [7:0]  ID_REVISION = 8'h31;
   localparam bit [31:0] ID_VALUE    = {16'h5052, 8'(CHANNELS), ID_REVISION};
 
   // STATUS bits
