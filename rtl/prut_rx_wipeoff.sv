// ----------------------------------------------------------------------------
// prut_rx_wipeoff.sv
// Two-stage carrier wipe-off of one sample
// ----------------------------------------------------------------------------

module prut_rx_wipeoff
  import prut_rx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic signed [7:0]           sample_i,
  input  logic signed [7:0]           sample_q,
  input  logic signed [10:0]          cosine,
  input  logic signed [10:0]          sine,
  output logic signed [WIPE_BITS-1:0] wipe_i,
  output logic signed [WIPE_BITS-1:0] wipe_q
);

  // A product is at most 128 x 1023 in size, so 18 bits hold it. The rotated
  // sample is at most 181 x 1023, so 19 bits hold the sum and seven bits the
  // result after the shift by 12.

  localparam logic signed [18:0] ROUNDING = 19'sd2048;

  logic signed [17:0] i_cos_q;
  logic signed [17:0] q_sin_q;
  logic signed [17:0] q_cos_q;
  logic signed [17:0] i_sin_q;

  // Products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_cos_q <= '0;
      q_sin_q <= '0;
      q_cos_q <= '0;
      i_sin_q <= '0;
    end else begin
      i_cos_q <= 18'(sample_i * cosine);
      q_sin_q <= 18'(sample_q * sine);
      q_cos_q <= 18'(sample_q * cosine);
      i_sin_q <= 18'(sample_i * sine);
    end
  end

  // Rotation and rounding
  assign wipe_i = WIPE_BITS'((19'(i_cos_q) + 19'(q_sin_q) + ROUNDING) >>> 12);
  assign wipe_q = WIPE_BITS'((19'(q_cos_q) - 19'(i_sin_q) + ROUNDING) >>> 12);

endmodule
