// ----------------------------------------------------------------------------
// prut_rx_status.sv
// Receive status snapshot sender
// ----------------------------------------------------------------------------

module prut_rx_status
  import prut_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [CHANNELS-1:0] channel_enables,
  input  logic [7:0]          overruns,
  input  logic [7:0]          drops,
  input  logic                running,
  output logic                snap_toggle,
  output logic [32:0]         snap_data,
  input  logic                snap_ack
);

  logic        ack_sync;
  logic        toggle_q;
  logic [32:0] data_q;
  logic        take;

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

  // A new snapshot is taken once the ring has acknowledged the last one
  assign take = (ack_sync == toggle_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_q <= 1'b0;
    end else if (take) begin
      toggle_q <= !toggle_q;
    end
  end

  // The word has no reset. An rx reset clears the toggle while the ring may
  // still take it, so the word must keep the last snapshot.
  always_ff @(posedge clk) begin
    if (take) begin
      data_q <= {running, drops, overruns, 16'(channel_enables)};
    end
  end

  assign snap_toggle = toggle_q;
  assign snap_data   = data_q;

endmodule
