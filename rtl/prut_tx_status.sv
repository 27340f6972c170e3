// ----------------------------------------------------------------------------
// prut_tx_status.sv
// Transmit status snapshot sender
// ----------------------------------------------------------------------------

module prut_tx_status
  import prut_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [CHANNELS-1:0] enables,
  input  logic [7:0]          misaligned,
  input  logic                ref_valid,
  input  logic                running,
  input  logic                snap_ack,
  output logic                snap_toggle,
  output logic [32:0]         snap_data
);

  logic                ack_sync;
  logic                toggle_q;
  logic [CHANNELS-1:0] enables_q;
  logic [7:0]          misaligned_q;
  logic                ref_valid_q;
  logic                running_q;
  logic                take;

  // The acknowledge reads 1 in reset, so no snapshot is taken until the
  // ring's acknowledge has been seen after the release
  prut_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_ack),
    .q     (ack_sync)
  );

  // A new snapshot is taken once the ring has copied the last one
  assign take = (ack_sync == toggle_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_q <= 1'b0;
    end else if (take) begin
      toggle_q <= !toggle_q;
    end
  end

  // The word has no reset. A tx reset clears the toggle while the ring may
  // still take it, so the word must keep the last snapshot.
  always_ff @(posedge clk) begin
    if (take) begin
      enables_q    <= enables;
      misaligned_q <= misaligned;
      ref_valid_q  <= ref_valid;
      running_q    <= running;
    end
  end

  assign snap_toggle = toggle_q;
  assign snap_data   = {running_q, 7'd0, ref_valid_q, misaligned_q, 16'(enables_q)};

endmodule
