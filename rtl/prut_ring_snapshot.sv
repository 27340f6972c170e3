// ----------------------------------------------------------------------------
// prut_ring_snapshot.sv
// Status snapshot receiver with shadow registers
// ----------------------------------------------------------------------------

module prut_ring_snapshot #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             source_in_reset,
  input  logic             snap_toggle,
  input  logic [WIDTH-1:0] snap_data,
  output logic             snap_ack,
  output logic [WIDTH-1:0] shadow
);

  logic             toggle_sync;
  logic             ack_q;
  logic [WIDTH-1:0] shadow_q;

  prut_sync2 u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_toggle),
    .q     (toggle_sync)
  );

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
    end else if (toggle_sync != ack_q) begin
      shadow_q <= snap_data;
    end
  end

  assign snap_ack = ack_q;
  assign shadow   = shadow_q;

endmodule
