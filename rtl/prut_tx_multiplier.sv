// ----------------------------------------------------------------------------
// prut_tx_multiplier.sv
// Two-stage signed multiplier with rounding to 1/256
// ----------------------------------------------------------------------------

module prut_tx_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [10:0] a,
  input  logic signed [10:0] b,
  output logic signed [12:0] scaled
);

  // scaled = (a * b + 128) >>> 8. Both operands come from the tables and lie
  // within -1023 to 1023, which sets the widths below.
  //
  // b is split into a signed upper part and an unsigned lower part. The six
  // low bits of the lower partial product cannot carry into the result, so
  // only its upper bits are kept, and the rounding constant enters as 2.

  logic signed [14:0] upper_q;
  logic signed [10:0] lower_q;
  logic signed [12:0] scaled_q;
  // The low bits of both below are dropped on purpose
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [16:0] lower;
  logic signed [15:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign lower = a * $signed({1'b0, b[5:0]});
  assign sum   = 16'(upper_q) + 16'(lower_q) + 16'sd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_q  <= '0;
      lower_q  <= '0;
      scaled_q <= '0;
    end else begin
      upper_q  <= a * $signed(b[10:6]);
      lower_q  <= lower[16:6];
      scaled_q <= sum[14:2];
    end
  end

  assign scaled = scaled_q;

endmodule
