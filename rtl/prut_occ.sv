// ----------------------------------------------------------------------------
// prut_occ.sv
// On-chip clock controller for at-speed capture
// ----------------------------------------------------------------------------

module prut_occ (
  input  logic func_clk,
  input  logic func_rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk
);

  // The registers below run on the ungated functional clock and are left out
  // of the scan chains, because they generate the capture clock. Their names
  // carry occ_ so that scan stitching can find them.

  localparam logic [1:0] CAPTURE_PULSES = 2'd2;

  logic       test_mode_sync;
  logic       scan_en_sync;
  logic       scan_clk_sync;
  logic       occ_trigger_last_q;
  logic [1:0] occ_count_q;
  logic       occ_enable_q;
  logic       capture_trigger;
  logic [1:0] count_next;
  logic       gated_clk;

  // Mode and trigger synchronizers
  prut_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_occ_test_sync (
    .clk   (func_clk),
    .rst_n (func_rst_n),
    .d     (test_mode),
    .q     (test_mode_sync)
  );

  prut_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_occ_scan_en_sync (
    .clk   (func_clk),
    .rst_n (func_rst_n),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  prut_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_occ_trigger_sync (
    .clk   (func_clk),
    .rst_n (func_rst_n),
    .d     (scan_clk),
    .q     (scan_clk_sync)
  );

  // Capture pulse counter
  assign capture_trigger = scan_clk_sync & !occ_trigger_last_q
                         & test_mode_sync & !scan_en_sync
                         & (occ_count_q == 2'd0);

  always_comb begin
    if (capture_trigger) begin
      count_next = CAPTURE_PULSES;
    end else if (occ_count_q != 2'd0) begin
      count_next = occ_count_q - 2'd1;
    end else begin
      count_next = 2'd0;
    end
  end

  // The gate is closed during reset and opens in functional mode once the
  // synchronized test_mode is seen low, so that no stray pulse leaves the
  // controller while the mode is still unknown.
  always_ff @(posedge func_clk or negedge func_rst_n) begin
    if (!func_rst_n) begin
      occ_trigger_last_q <= 1'b1;
      occ_count_q        <= 2'd0;
      occ_enable_q       <= 1'b0;
    end else begin
      occ_trigger_last_q <= scan_clk_sync;
      occ_count_q        <= count_next;
      occ_enable_q       <= !test_mode_sync | (count_next != 2'd0);
    end
  end

  // Pulse gate
  prut_clock_gate u_pulse_gate (
    .clk         (func_clk),
    .enable      (occ_enable_q),
    .test_enable (1'b0),
    .gclk        (gated_clk)
  );

  // Shift clock select
  prut_clock_mux u_clock_mux (
    .clk0   (gated_clk),
    .clk1   (scan_clk),
    .select (scan_en),
    .clk    (clk)
  );

endmodule
