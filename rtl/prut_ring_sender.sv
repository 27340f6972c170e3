// ----------------------------------------------------------------------------
// prut_ring_sender.sv
// One-entry posted-write buffer towards one domain
// ----------------------------------------------------------------------------

module prut_ring_sender #(
  parameter logic [15:0] ADDR_BITS = 16'hFFFF
) (
  input  logic        clk,
  input  logic        rst_n,

  // Destination state
  input  logic        dest_in_reset,
  output logic        dest_in_reset_sync,

  // Write from the ring station; address bits outside ADDR_BITS are not read
  input  logic        request,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] data,
  output logic        accepted,
  output logic        busy,

  // Lost-write status
  input  logic        lost_clear,
  output logic        lost,

  // Handshake
  output logic        req_toggle,
  output logic [15:0] req_addr,
  output logic [31:0] req_data,
  input  logic        ack_toggle
);

  logic        ack_sync;
  logic        ack_q;
  logic        req_toggle_q;
  logic [31:0] req_data_q;
  logic        pending_q;
  logic        lost_q;

  // Synchronizers
  prut_sync2 u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dest_in_reset),
    .q     (dest_in_reset_sync)
  );

  prut_sync2 u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // The acknowledge takes one stage more than the in-reset flag. A reset of
  // the destination clears its acknowledge, which must not look like the
  // completion of a write in flight before the flag is seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= ack_sync;
    end
  end

  // Buffer state
  assign busy     = req_toggle_q ^ ack_q;
  assign accepted = request & !busy & !dest_in_reset_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle_q <= 1'b0;
    end else if (accepted) begin
      req_toggle_q <= !req_toggle_q;
    end
  end

  // Address and data have no reset. A ring reset clears the toggle while the
  // receiver may still take the request it qualifies, so they must keep the
  // write that was posted.
  always_ff @(posedge clk) begin
    if (accepted) begin
      req_data_q <= data;
    end
  end

  // Address bits that no accepted write sets are tied low
  for (genvar b = 0; b < 16; b++) begin : g_addr
    if (ADDR_BITS[b]) begin : g_held
      logic held_q;

      always_ff @(posedge clk) begin
        if (accepted) begin
          held_q <= addr[b];
        end
      end

      assign req_addr[b] = held_q;
    end else begin : g_low
      assign req_addr[b] = 1'b0;
    end
  end

  // Write in flight and lost-write flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (accepted) begin
      pending_q <= 1'b1;
    end else if (dest_in_reset_sync | !busy) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_q <= 1'b0;
    end else if (pending_q & dest_in_reset_sync) begin
      lost_q <= 1'b1;
    end else if (lost_clear) begin
      lost_q <= 1'b0;
    end
  end

  assign lost       = lost_q;
  assign req_toggle = req_toggle_q;
  assign req_data   = req_data_q;

endmodule
