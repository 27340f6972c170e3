// ----------------------------------------------------------------------------
// prut_ring_snapshot.sv
// Status snapshot receiver with shadow registers
// ----------------------------------------------------------------------------

module prut_ring_snapshot
  import prut_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                source_in_reset,
  input  logic                snap_toggle,
  input  logic [WIDTH-1:0]    snap_data,
  output logic                snap_ack,
  output logic [WIDTH-1:0]    shadow,

  // Channel enables posted by the ring
  input  logic [CHANNELS-1:0] enable_posted,
  input  logic                write_busy,
  output logic [CHANNELS-1:0] posted
);

  logic                toggle_sync;
  logic                ack_q;
  logic [WIDTH-1:0]    shadow_q;
  logic                take;
  logic                enable_pending_q;
  logic [1:0]          settle_q;
  logic                settled;
  logic [CHANNELS-1:0] posted_q;

  prut_sync2 u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_toggle),
    .q     (toggle_sync)
  );

  assign take = (toggle_sync != ack_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= toggle_sync;
    end
  end

  // The shadow reads 0 while the source is in reset, as its registers do.
  // snap_data is held by the source while the toggle differs from the
  // acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_q <= '0;
    end else if (source_in_reset) begin
      shadow_q <= '0;
    end else if (take) begin
      shadow_q <= snap_data;
    end
  end

  // ------------------------------------------------------ Posted enables ---
  // An enable stays marked until the second snapshot taken after its
  // acknowledge, because the first can have been sampled before the write
  // was performed. A ring reset marks every channel, since a write taken
  // just before it may still be performed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_pending_q <= 1'b0;
    end else if (|enable_posted) begin
      enable_pending_q <= 1'b1;
    end else if (!write_busy) begin
      enable_pending_q <= 1'b0;
    end
  end

  assign settled = (settle_q == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= '0;
      posted_q <= '1;
    end else if (source_in_reset) begin
      settle_q <= '0;
      posted_q <= '0;
    end else begin
      if (enable_pending_q | (|enable_posted)) begin
        settle_q <= '0;
      end else if (take & !settled) begin
        settle_q <= settle_q + 2'd1;
      end
      posted_q <= (settled & !enable_pending_q ? '0 : posted_q) | enable_posted;
    end
  end

  assign snap_ack = ack_q;
  assign shadow   = shadow_q;
  assign posted   = posted_q;

endmodule
