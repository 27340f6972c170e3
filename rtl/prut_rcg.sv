// ----------------------------------------------------------------------------
// prut_rcg.sv
// Uplink ranging and command generator, top level
// ----------------------------------------------------------------------------

module prut_rcg
  import prut_pkg::*;
(
  // Transmit
  input  logic                   tx_clk,
  input  logic                   tx_rst_n,
  output logic [11:0]            tx_out_i,
  output logic [11:0]            tx_out_q,
  output logic [3:0]             tx_out_tag,
  output logic                   tx_out_valid,

  // Receive
  input  logic                   rx_clk,
  input  logic                   rx_rst_n,
  input  logic [7:0]             rx_in_i,
  input  logic [7:0]             rx_in_q,
  input  logic                   rx_in_valid,

  // Register ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic                   ring_in_write,
  input  logic                   ring_in_done,
  input  logic                   ring_in_error,
  input  logic [15:0]            ring_in_addr,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_write,
  output logic                   ring_out_done,
  output logic                   ring_out_error,
  output logic [15:0]            ring_out_addr,
  output logic [31:0]            ring_out_data,

  // Station epoch
  input  logic                   epoch_in,

  // Test
  input  logic                   scan_clk,
  input  logic                   scan_en,
  input  logic                   test_mode,
  // Read once the scan chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic tx_domain_clk;
  logic rx_domain_clk;
  logic ring_domain_clk;

  prut_occ u_tx_occ (
    .func_clk   (tx_clk),
    .func_rst_n (tx_rst_n),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .clk        (tx_domain_clk)
  );

  prut_occ u_rx_occ (
    .func_clk   (rx_clk),
    .func_rst_n (rx_rst_n),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .clk        (rx_domain_clk)
  );

  prut_clock_mux u_ring_clk_mux (
    .clk0   (ring_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (ring_domain_clk)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic tx_domain_rst_n;
  logic rx_domain_rst_n;
  logic ring_domain_rst_n;
  logic tx_in_reset;
  logic rx_in_reset;
  logic ring_in_reset;

  prut_reset_sync #(
    .STRETCH_CYCLES (TX_RESET_STRETCH)
  ) u_tx_reset (
    .clk       (tx_domain_clk),
    .pin_rst_n (tx_rst_n),
    .test_mode (test_mode),
    .rst_n     (tx_domain_rst_n),
    .in_reset  (tx_in_reset)
  );

  prut_reset_sync #(
    .STRETCH_CYCLES (RX_RESET_STRETCH)
  ) u_rx_reset (
    .clk       (rx_domain_clk),
    .pin_rst_n (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (rx_domain_rst_n),
    .in_reset  (rx_in_reset)
  );

  prut_reset_sync #(
    .STRETCH_CYCLES (RING_RESET_STRETCH)
  ) u_ring_reset (
    .clk       (ring_domain_clk),
    .pin_rst_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_domain_rst_n),
    .in_reset  (ring_in_reset)
  );

  // --------------------------------------------------------------------------
  // Crossing nets between the units
  // --------------------------------------------------------------------------

  // Posted writes and snapshots
  logic                   tx_req_toggle;
  logic [15:0]            tx_req_addr;
  logic [31:0]            tx_req_data;
  logic                   tx_ack_toggle;
  logic                   tx_snap_toggle;
  logic [32:0]            tx_snap_data;
  logic                   tx_snap_ack;
  logic                   rx_req_toggle;
  logic [15:0]            rx_req_addr;
  logic [31:0]            rx_req_data;
  logic                   rx_ack_toggle;
  logic                   rx_snap_toggle;
  logic [32:0]            rx_snap_data;
  logic                   rx_snap_ack;

  // Command pointers
  logic [CHANNELS*6-1:0]  cmd_wr_ptr_gray;
  logic [CHANNELS*6-1:0]  cmd_rd_ptr_gray;

  // Frame count and epoch reference
  logic [23:0]            frame_gray;
  logic                   ref_toggle;
  logic [23:0]            ref_frame;
  logic [CHANNELS*16-1:0] ref_phase;
  logic [CHANNELS-1:0]    ref_channel_ok;
  logic [CHANNELS-1:0]    stale;

  // Receive status
  logic [15:0]            dump_bank;
  logic [7:0]             rlog_count_gray;

  // --------------------------------------------------------------------------
  // Memory port nets
  // --------------------------------------------------------------------------

  // Code memories
  logic [3:0]             code_en0;
  logic [3:0]             code_we0;
  logic [4*9-1:0]         code_addr0;
  logic [4*32-1:0]        code_wdata0;
  logic [4*32-1:0]        code_rdata0;
  logic [3:0]             code_en1;
  logic [4*9-1:0]         code_addr1;
  logic [4*32-1:0]        code_rdata1;

  // Command memory
  logic                   cmd_en0;
  logic                   cmd_we0;
  logic [8:0]             cmd_addr0;
  logic [31:0]            cmd_wdata0;
  logic                   cmd_en1;
  logic [8:0]             cmd_addr1;
  logic [31:0]            cmd_rdata1;

  // Dump and range-log memories
  logic                   dump_en0;
  logic                   dump_we0;
  logic [7:0]             dump_addr0;
  logic [31:0]            dump_wdata0;
  logic                   dump_en1;
  logic [7:0]             dump_addr1;
  logic [31:0]            dump_rdata1;
  logic                   rlog_en0;
  logic                   rlog_we0;
  logic [7:0]             rlog_addr0;
  logic [31:0]            rlog_wdata0;
  logic                   rlog_en1;
  logic [7:0]             rlog_addr1;
  logic [31:0]            rlog_rdata1;

  // Port 0 read data of the write-only ports
  logic [31:0]            cmd_rdata0_unused;
  logic [31:0]            dump_rdata0_unused;
  logic [31:0]            rlog_rdata0_unused;

  // --------------------------------------------------------------------------
  // Transmit
  // --------------------------------------------------------------------------

  prut_tx u_tx (
    .clk             (tx_domain_clk),
    .rst_n           (tx_domain_rst_n),
    .test_mode       (test_mode),
    .epoch_in        (epoch_in),
    .tx_out_i        (tx_out_i),
    .tx_out_q        (tx_out_q),
    .tx_out_tag      (tx_out_tag),
    .tx_out_valid    (tx_out_valid),
    .ring_in_reset   (ring_in_reset),
    .req_toggle      (tx_req_toggle),
    .req_addr        (tx_req_addr),
    .req_data        (tx_req_data),
    .ack_toggle      (tx_ack_toggle),
    .snap_toggle     (tx_snap_toggle),
    .snap_data       (tx_snap_data),
    .snap_ack        (tx_snap_ack),
    .cmd_wr_ptr_gray (cmd_wr_ptr_gray),
    .cmd_rd_ptr_gray (cmd_rd_ptr_gray),
    .code_en1        (code_en1),
    .code_addr1      (code_addr1),
    .code_rdata1     (code_rdata1),
    .cmd_en1         (cmd_en1),
    .cmd_addr1       (cmd_addr1),
    .cmd_rdata1      (cmd_rdata1),
    .frame_gray      (frame_gray),
    .ref_toggle      (ref_toggle),
    .ref_frame       (ref_frame),
    .ref_phase       (ref_phase),
    .ref_channel_ok  (ref_channel_ok),
    .stale           (stale)
  );

  // --------------------------------------------------------------------------
  // Receive
  // --------------------------------------------------------------------------

  prut_rx u_rx (
    .clk             (rx_domain_clk),
    .rst_n           (rx_domain_rst_n),
    .test_mode       (test_mode),
    .rx_in_i         (rx_in_i),
    .rx_in_q         (rx_in_q),
    .rx_in_valid     (rx_in_valid),
    .ring_in_reset   (ring_in_reset),
    .tx_in_reset     (tx_in_reset),
    .req_toggle      (rx_req_toggle),
    .req_addr        (rx_req_addr),
    .req_data        (rx_req_data),
    .ack_toggle      (rx_ack_toggle),
    .snap_toggle     (rx_snap_toggle),
    .snap_data       (rx_snap_data),
    .snap_ack        (rx_snap_ack),
    .code_en0        (code_en0),
    .code_we0        (code_we0),
    .code_addr0      (code_addr0),
    .code_wdata0     (code_wdata0),
    .code_rdata0     (code_rdata0),
    .dump_en0        (dump_en0),
    .dump_we0        (dump_we0),
    .dump_addr0      (dump_addr0),
    .dump_wdata0     (dump_wdata0),
    .rlog_en0        (rlog_en0),
    .rlog_we0        (rlog_we0),
    .rlog_addr0      (rlog_addr0),
    .rlog_wdata0     (rlog_wdata0),
    .dump_bank       (dump_bank),
    .rlog_count_gray (rlog_count_gray),
    .frame_gray      (frame_gray),
    .ref_toggle      (ref_toggle),
    .ref_frame       (ref_frame),
    .ref_phase       (ref_phase),
    .ref_channel_ok  (ref_channel_ok),
    .stale           (stale)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  prut_ring u_ring (
    .clk             (ring_domain_clk),
    .rst_n           (ring_domain_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_in_done    (ring_in_done),
    .ring_in_error   (ring_in_error),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .ring_out_done   (ring_out_done),
    .ring_out_error  (ring_out_error),
    .tx_in_reset     (tx_in_reset),
    .rx_in_reset     (rx_in_reset),
    .tx_req_toggle   (tx_req_toggle),
    .tx_req_addr     (tx_req_addr),
    .tx_req_data     (tx_req_data),
    .tx_ack_toggle   (tx_ack_toggle),
    .rx_req_toggle   (rx_req_toggle),
    .rx_req_addr     (rx_req_addr),
    .rx_req_data     (rx_req_data),
    .rx_ack_toggle   (rx_ack_toggle),
    .tx_snap_toggle  (tx_snap_toggle),
    .tx_snap_data    (tx_snap_data),
    .tx_snap_ack     (tx_snap_ack),
    .rx_snap_toggle  (rx_snap_toggle),
    .rx_snap_data    (rx_snap_data),
    .rx_snap_ack     (rx_snap_ack),
    .cmd_en0         (cmd_en0),
    .cmd_we0         (cmd_we0),
    .cmd_addr0       (cmd_addr0),
    .cmd_wdata0      (cmd_wdata0),
    .cmd_wr_ptr_gray (cmd_wr_ptr_gray),
    .cmd_rd_ptr_gray (cmd_rd_ptr_gray),
    .dump_en1        (dump_en1),
    .dump_addr1      (dump_addr1),
    .dump_rdata1     (dump_rdata1),
    .rlog_en1        (rlog_en1),
    .rlog_addr1      (rlog_addr1),
    .rlog_rdata1     (rlog_rdata1),
    .dump_bank       (dump_bank),
    .rlog_count_gray (rlog_count_gray)
  );

  // --------------------------------------------------------------------------
  // Code memories: port 0 rx, port 1 tx
  // --------------------------------------------------------------------------

  prut_sram_512x32 #(
    .GATE_READ0 (1'b1),
    .GATE_READ1 (1'b1)
  ) u_code_ram0 (
    .test_mode (test_mode),
    .rst0_n    (rx_domain_rst_n),
    .rst1_n    (tx_domain_rst_n),
    .clk0   (rx_domain_clk),
    .en0    (code_en0[0]),
    .we0    (code_we0[0]),
    .wmask0 (4'hF),
    .addr0  (code_addr0[0*9 +: 9]),
    .wdata0 (code_wdata0[0*32 +: 32]),
    .rdata0 (code_rdata0[0*32 +: 32]),
    .clk1   (tx_domain_clk),
    .en1    (code_en1[0]),
    .addr1  (code_addr1[0*9 +: 9]),
    .rdata1 (code_rdata1[0*32 +: 32])
  );

  prut_sram_512x32 #(
    .GATE_READ0 (1'b1),
    .GATE_READ1 (1'b1)
  ) u_code_ram1 (
    .test_mode (test_mode),
    .rst0_n    (rx_domain_rst_n),
    .rst1_n    (tx_domain_rst_n),
    .clk0   (rx_domain_clk),
    .en0    (code_en0[1]),
    .we0    (code_we0[1]),
    .wmask0 (4'hF),
    .addr0  (code_addr0[1*9 +: 9]),
    .wdata0 (code_wdata0[1*32 +: 32]),
    .rdata0 (code_rdata0[1*32 +: 32]),
    .clk1   (tx_domain_clk),
    .en1    (code_en1[1]),
    .addr1  (code_addr1[1*9 +: 9]),
    .rdata1 (code_rdata1[1*32 +: 32])
  );

  prut_sram_512x32 #(
    .GATE_READ0 (1'b1),
    .GATE_READ1 (1'b1)
  ) u_code_ram2 (
    .test_mode (test_mode),
    .rst0_n    (rx_domain_rst_n),
    .rst1_n    (tx_domain_rst_n),
    .clk0   (rx_domain_clk),
    .en0    (code_en0[2]),
    .we0    (code_we0[2]),
    .wmask0 (4'hF),
    .addr0  (code_addr0[2*9 +: 9]),
    .wdata0 (code_wdata0[2*32 +: 32]),
    .rdata0 (code_rdata0[2*32 +: 32]),
    .clk1   (tx_domain_clk),
    .en1    (code_en1[2]),
    .addr1  (code_addr1[2*9 +: 9]),
    .rdata1 (code_rdata1[2*32 +: 32])
  );

  prut_sram_512x32 #(
    .GATE_READ0 (1'b1),
    .GATE_READ1 (1'b1)
  ) u_code_ram3 (
    .test_mode (test_mode),
    .rst0_n    (rx_domain_rst_n),
    .rst1_n    (tx_domain_rst_n),
    .clk0   (rx_domain_clk),
    .en0    (code_en0[3]),
    .we0    (code_we0[3]),
    .wmask0 (4'hF),
    .addr0  (code_addr0[3*9 +: 9]),
    .wdata0 (code_wdata0[3*32 +: 32]),
    .rdata0 (code_rdata0[3*32 +: 32]),
    .clk1   (tx_domain_clk),
    .en1    (code_en1[3]),
    .addr1  (code_addr1[3*9 +: 9]),
    .rdata1 (code_rdata1[3*32 +: 32])
  );

  // --------------------------------------------------------------------------
  // Command memory: port 0 ring, port 1 tx
  // --------------------------------------------------------------------------

  prut_sram_512x32 #(
    .GATE_READ1 (1'b1)
  ) u_cmd_ram (
    .test_mode (test_mode),
    .rst0_n    (ring_domain_rst_n),
    .rst1_n    (tx_domain_rst_n),
    .clk0   (ring_domain_clk),
    .en0    (cmd_en0),
    .we0    (cmd_we0),
    .wmask0 (4'hF),
    .addr0  (cmd_addr0),
    .wdata0 (cmd_wdata0),
    .rdata0 (cmd_rdata0_unused),
    .clk1   (tx_domain_clk),
    .en1    (cmd_en1),
    .addr1  (cmd_addr1),
    .rdata1 (cmd_rdata1)
  );

  // --------------------------------------------------------------------------
  // Dump and range-log memories: port 0 rx, port 1 ring
  // --------------------------------------------------------------------------

  prut_sram_256x32 u_dump_ram (
    .clk0   (rx_domain_clk),
    .en0    (dump_en0),
    .we0    (dump_we0),
    .wmask0 (4'hF),
    .addr0  (dump_addr0),
    .wdata0 (dump_wdata0),
    .rdata0 (dump_rdata0_unused),
    .clk1   (ring_domain_clk),
    .en1    (dump_en1),
    .addr1  (dump_addr1),
    .rdata1 (dump_rdata1)
  );

  prut_sram_256x32 u_rlog_ram (
    .clk0   (rx_domain_clk),
    .en0    (rlog_en0),
    .we0    (rlog_we0),
    .wmask0 (4'hF),
    .addr0  (rlog_addr0),
    .wdata0 (rlog_wdata0),
    .rdata0 (rlog_rdata0_unused),
    .clk1   (ring_domain_clk),
    .en1    (rlog_en1),
    .addr1  (rlog_addr1),
    .rdata1 (rlog_rdata1)
  );

  // --------------------------------------------------------------------------
  // Scan outputs
  // --------------------------------------------------------------------------

  prut_scan_out #(
    .CHAINS (SCAN_CHAINS)
  ) u_scan_out (
    .scan_en  (scan_en),
    .scan_out (scan_out)
  );

endmodule
