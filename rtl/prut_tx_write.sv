// ----------------------------------------------------------------------------
// prut_tx_write.sv
// Posted-write receiver of the transmit side
// ----------------------------------------------------------------------------

module prut_tx_write
  import prut_pkg::*;
  import prut_tx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 ring_in_reset,
  input  logic                 req_toggle,
  // The ring posts only TX_CONTROL and valid channel registers, so bit 9
  // tells them apart and the upper address bits are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]          req_data,
  output logic                 ack_toggle,
  output logic                 ring_hold,
  output logic                 side_enable,
  output logic                 invert,
  output logic                 cw,
  output logic                 rotation_request,
  input  logic                 advance_next,
  input  logic [HEAD_BITS-1:0] head_next,
  output logic [FIELDS-1:0]    inject,
  output logic [31:0]          write_data
);

  logic                 ring_reset_sync;
  logic [1:0]           ring_reset_delay_q;
  logic                 request_sync;
  logic                 request_q;
  logic                 last_seen_q;
  logic                 ack_q;
  logic                 pending_q;
  logic                 write_control_q;
  logic [HEAD_BITS-1:0] write_channel_q;
  logic [2:0]           write_field_q;
  logic [31:0]          write_data_q;
  logic                 side_enable_q;
  logic                 invert_q;
  logic                 cw_q;
  logic                 inject_any_q;
  logic [FIELDS-1:0]    inject_q;
  logic                 new_request;
  logic                 done;
  logic                 inject_next;

  // ----------------------------------------------------------- Ring reset ---
  // The flag resets to 1 and is stretched by two cycles, so the request
  // synchronizer below has flushed before a request can be taken after
  // either side leaves reset. The same hold clears the command read
  // pointers.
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
      ring_reset_delay_q <= '0;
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

  assign new_request = (request_q != last_seen_q);
  assign done        = pending_q & (write_control_q | inject_any_q);

  // ------------------------------------------------------------ Handshake ---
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

  // Address and data are stable while the request is outstanding, and load
  // through a clock gate of their own.
  logic request_clk;

  prut_bank_gate u_request_gate (
    .clk         (clk),
    .enable      (new_request),
    .test_enable (test_mode),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_control_q <= 1'b0;
      write_channel_q <= '0;
      write_field_q   <= '0;
      write_data_q    <= '0;
    end else begin
      write_control_q <= !req_addr[9];
      write_channel_q <= req_addr[HEAD_BITS+2:3];
      write_field_q   <= req_addr[2:0];
      write_data_q    <= req_data;
    end
  end

  // -------------------------------------------------------------- Control ---
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_enable_q <= 1'b0;
      invert_q      <= 1'b0;
      cw_q          <= 1'b0;
    end else if (pending_q & write_control_q) begin
      side_enable_q <= write_data_q[0];
      invert_q      <= write_data_q[1];
      cw_q          <= write_data_q[2];
    end
  end

  // ------------------------------------------------------------ Injection ---
  // The field selects are registered a cycle ahead from the next head, which
  // keeps the address compare off the slot update path.
  assign inject_next = pending_q & !write_control_q & !done & !ring_hold & advance_next &
                       (head_next == write_channel_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_any_q <= 1'b0;
      inject_q     <= '0;
    end else begin
      inject_any_q <= inject_next;
      for (int k = 0; k < FIELDS; k++) begin
        inject_q[k] <= inject_next & (write_field_q == 3'(k));
      end
    end
  end

  assign ack_toggle       = ack_q;
  assign side_enable      = side_enable_q;
  assign invert           = invert_q;
  assign cw               = cw_q;
  assign rotation_request = pending_q & !write_control_q;
  assign inject           = inject_q;
  assign write_data       = write_data_q;

endmodule
