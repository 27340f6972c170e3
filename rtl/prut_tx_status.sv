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

  prut_sync2 u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_ack),
    .q     (ack_sync)
  );

  // A new snapshot is taken once the ring has copied the last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_q     <= 1'b0;
      enables_q    <= '0;
      misaligned_q <= '0;
      ref_valid_q  <= 1'b0;
      running_q    <= 1'b0;
    end else if (ack_sync == toggle_q) begin
      toggle_q     <= !toggle_q;
      enables_q    <= enables;
      misaligned_q <= misaligned;
      ref_valid_q  <= ref_valid;
      running_q    <= running;
    end
  end

  assign snap_toggle = toggle_q;
  assign snap_data   = {running_q, 7'd0, ref_valid_q, misaligned_q, 16'(enables_q)};

endmodule
