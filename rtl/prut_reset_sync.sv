// ----------------------------------------------------------------------------
// prut_reset_sync.sv
// Reset synchronizer with minimum-length stretch
// ----------------------------------------------------------------------------

module prut_reset_sync #(
  parameter int STRETCH_CYCLES = 8
) (
  input  logic clk,
  input  logic pin_rst_n,
  input  logic test_mode,
  output logic rst_n,
  output logic in_reset
);

  localparam int COUNT_WIDTH = $clog2(STRETCH_CYCLES + 1);
  localparam logic [COUNT_WIDTH-1:0] COUNT_LAST = COUNT_WIDTH'(STRETCH_CYCLES - 1);

  logic                   stage1_q;
  logic                   stage2_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic                   release_q;
  logic                   in_reset_q;
  logic                   release_next;

  // Release synchronizer
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Stretch counter
  assign release_next = release_q | (stage2_q & (count_q == COUNT_LAST));

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      count_q    <= '0;
      release_q  <= 1'b0;
      in_reset_q <= 1'b1;
    end else begin
      if (stage2_q & !release_q) begin
        count_q <= count_q + 1'b1;
      end
      release_q  <= release_next;
      in_reset_q <= !release_next;
    end
  end

  assign in_reset = in_reset_q;

  // Test-mode bypass, kept as one cell so that the tester drives reset directly
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (release_q),
    .A1 (pin_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
