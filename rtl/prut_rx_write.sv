// ----------------------------------------------------------------------------
// prut_rx_write.sv
// Posted-write receiver of the receive side
// ----------------------------------------------------------------------------

module prut_rx_write
  import prut_pkg::*;
  import prut_rx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_in_reset,
  input  logic                 req_toggle,
  // The ring posts only RX_CONTROL, valid channel registers and code words,
  // so bits 12 and 9 tell them apart and the other upper bits are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]          req_data,
  output logic                 ack_toggle,
  output logic                 side_enable,
  output logic                 rotation_request,
  input  logic                 advance_next,
  input  logic [SLOT_BITS-1:0] slot_next,
  output logic [FIELDS-1:0]    inject,
  output logic [31:0]          write_data,
  output logic                 cancel,
  output logic [SLOT_BITS-1:0] write_channel,
  output logic                 load,
  output logic [1:0]           load_memory,
  output logic [8:0]           load_address,
  input  logic                 load_taken,
  output logic [CHANNELS-1:0]  channel_enables
);

  logic                 ring_reset_sync;
  logic [1:0]           ring_reset_delay_q;
  logic                 ring_hold;
  logic                 request_sync;
  logic                 request_q;
  logic                 last_seen_q;
  logic                 ack_q;
  logic                 pending_q;
  logic                 code_q;
  logic                 channel_q;
  logic [10:0]          address_q;
  logic [31:0]          data_q;
  logic                 side_enable_q;
  logic                 inject_any_q;
  logic [FIELDS-1:0]    inject_q;
  logic [CHANNELS-1:0]  channel_enables_q;
  logic                 new_request;
  logic                 done;
  logic                 inject_next;
  logic [SLOT_BITS-1:0] channel;
  logic [2:0]           field;

  // ------------------------------------------------------------ Ring reset ---
  // The flag resets to 1 and is stretched by two cycles, so the request
  // synchronizer has flushed before a request is taken after either side
  // leaves reset.
  prut_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_in_reset),
    .q     (ring_reset_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_reset_delay_q <= 2'b11;
    end else begin
      ring_reset_delay_q <= {ring_reset_delay_q[0], ring_reset_sync};
    end
  end

  assign ring_hold = ring_reset_sync | (|ring_reset_delay_q);

  // ------------------------------------------------------- Request toggle ---
  // One stage more than the ring reset flag, so the flag always arrives first
  prut_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request_sync;
    end
  end

  assign new_request = !ring_hold & (request_q != last_seen_q);

  // ------------------------------------------------------------- Handshake ---
  // RX_CONTROL takes one cycle. A code load waits until port 0 takes it, and
  // a channel register waits for its channel at the head of the ring.
  assign done = pending_q & (load_taken | (!code_q & (!channel_q | inject_any_q)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_seen_q <= 1'b0;
      ack_q       <= 1'b0;
      pending_q   <= 1'b0;
    end else if (ring_hold) begin
      last_seen_q <= request_q;
      ack_q       <= request_q;
      pending_q   <= 1'b0;
    end else if (new_request) begin
      last_seen_q <= request_q;
      pending_q   <= 1'b1;
    end else if (done) begin
      ack_q       <= last_seen_q;
      pending_q   <= 1'b0;
    end
  end

  // Address and data are stable while the request is outstanding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_q    <= 1'b0;
      channel_q <= 1'b0;
    end else if (new_request) begin
      code_q    <= req_addr[12];
      channel_q <= !req_addr[12] & req_addr[9];
    end
  end

  // Address and data drive the code memories' write address and data, so
  // they carry no reset. A reset then cannot change a load's address or word
  // between clock edges, and pending_q masks them until the first request.
  always_ff @(posedge clk) begin
    if (new_request) begin
      address_q <= req_addr[10:0];
      data_q    <= req_data;
    end
  end

  assign channel = address_q[SLOT_BITS+2:3];
  assign field   = address_q[2:0];

  // --------------------------------------------------------------- Control ---
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_enable_q <= 1'b0;
    end else if (pending_q & !code_q & !channel_q) begin
      side_enable_q <= data_q[0];
    end
  end

  // ------------------------------------------------------------- Injection ---
  // The field selects are registered a cycle ahead from the next slot, which
  // keeps the address compare off the head update.
  assign inject_next = pending_q & channel_q & !inject_any_q & !ring_hold & advance_next &
                       (slot_next == channel);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_any_q <= 1'b0;
      inject_q     <= '0;
    end else begin
      inject_any_q <= inject_next;
      for (int k = 0; k < FIELDS; k++) begin
        inject_q[k] <= inject_next & (field == 3'(k));
      end
    end
  end

  // Channel enables as the ring holds them, for the status snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enables_q <= '0;
    end else if (inject_q[FIELD_CONTROL]) begin
      channel_enables_q[channel] <= data_q[0];
    end
  end

  // --------------------------------------------------------------- Outputs ---
  assign ack_toggle       = ack_q;
  assign side_enable      = side_enable_q;
  assign rotation_request = pending_q & channel_q & !inject_any_q;
  assign inject           = inject_q;
  assign write_data       = data_q;
  assign cancel           = inject_any_q & !inject_q[FIELD_CARRIER_PHASE];
  assign write_channel    = channel;
  assign load             = pending_q & code_q;
  assign load_memory      = address_q[10:9];
  assign load_address     = address_q[8:0];
  assign channel_enables  = channel_enables_q;

endmodule
