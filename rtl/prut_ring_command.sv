// ----------------------------------------------------------------------------
// prut_ring_command.sv
// Command buffer write pointers and push port
// ----------------------------------------------------------------------------

module prut_ring_command
  import prut_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  tx_in_reset,

  // Push from the ring station
  input  logic                  request,
  input  logic [3:0]            channel,
  input  logic [31:0]           data,
  output logic                  accepted,
  output logic [5:0]            waiting,

  // Command memory port 0
  output logic                  cmd_en0,
  output logic                  cmd_we0,
  output logic [8:0]            cmd_addr0,
  output logic [31:0]           cmd_wdata0,

  // Pointers
  output logic [CHANNELS*6-1:0] cmd_wr_ptr_gray,
  input  logic [CHANNELS*6-1:0] cmd_rd_ptr_gray
);

  logic [CHANNELS*6-1:0]     rd_gray_sync;
  logic [CHANNELS*6-1:0]     rd_gray_q;
  logic [1:0]                hold_q;
  logic                      hold;
  logic [1:0]                reset_seen_q;
  logic                      clear;
  logic                      port_en_q;
  logic [8:0]                port_addr_q;
  logic [31:0]               port_data_q;
  logic [5:0]                port_gray_q;
  logic                      advance_q;
  logic [3:0]                advance_channel_q;
  logic [5:0]                advance_gray_q;
  logic [CHANNELS-1:0][5:0]  wr_gray_q;
  logic [5:0]                wr_gray;
  logic [5:0]                rd_gray;
  logic [5:0]                wr_binary;
  logic [5:0]                rd_binary;
  logic [5:0]                next_binary;

  // Read pointer synchronizer, one stage longer than the tx in-reset flag,
  // so a pointer that a tx reset clears always arrives after the flag
  prut_sync2 #(
    .WIDTH (CHANNELS * 6)
  ) u_rd_ptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_rd_ptr_gray),
    .q     (rd_gray_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_gray_q <= '0;
    end else begin
      rd_gray_q <= rd_gray_sync;
    end
  end

  // Hold while tx is in reset and two cycles after
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else begin
      hold_q <= {hold_q[0], tx_in_reset};
    end
  end

  assign hold = tx_in_reset | (|hold_q);

  // Ring reset at the clock edges. The registers from here on have no
  // asynchronous reset, so the memory port's inputs change only at clock
  // edges and a push in flight at a ring reset is written whole or not at
  // all. They clear at the edges once two stages have seen the reset, and
  // stop at its release, which is itself taken at a clock edge.
  always_ff @(posedge clk) begin
    reset_seen_q <= {reset_seen_q[0], !rst_n};
  end

  assign clear = reset_seen_q[1] & !rst_n;

  // Pointers of the addressed channel. A push of the last two cycles has
  // not yet advanced the pointer, so the newest one in flight gives it.
  always_comb begin
    wr_gray = '0;
    rd_gray = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel == 4'(c)) begin
        wr_gray = wr_gray_q[c];
        rd_gray = rd_gray_q[6*c +: 6];
      end
    end
    if (advance_q && (advance_channel_q == channel)) begin
      wr_gray = advance_gray_q;
    end
    if (port_en_q && (port_addr_q[8:5] == channel)) begin
      wr_gray = port_gray_q;
    end
  end

  // Gray to binary
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      wr_binary[b] = ^(wr_gray >> b);
      rd_binary[b] = ^(rd_gray >> b);
    end
  end

  // Fill level and push
  assign waiting     = hold ? 6'd0 : (wr_binary - rd_binary);
  assign accepted    = request & !waiting[5] & !hold;
  assign next_binary = wr_binary + 6'd1;

  // Write port
  always_ff @(posedge clk) begin
    port_en_q <= accepted & !clear;
    if (accepted) begin
      port_addr_q <= {channel, wr_binary[4:0]};
      port_data_q <= data;
      port_gray_q <= next_binary ^ (next_binary >> 1);
    end
  end

  assign cmd_en0    = port_en_q;
  assign cmd_we0    = port_en_q;
  assign cmd_addr0  = port_addr_q;
  assign cmd_wdata0 = port_data_q;

  // The pointer advances on the edge after the memory write, so tx never
  // reads a word that is still being written
  always_ff @(posedge clk) begin
    advance_q <= port_en_q & !clear;
    if (port_en_q) begin
      advance_channel_q <= port_addr_q[8:5];
      advance_gray_q    <= port_gray_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (clear | hold) begin
        wr_gray_q[c] <= '0;
      end else if (advance_q && (advance_channel_q == 4'(c))) begin
        wr_gray_q[c] <= advance_gray_q;
      end
    end
  end

  assign cmd_wr_ptr_gray = wr_gray_q;

endmodule
