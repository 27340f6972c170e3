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
  input  logic [3:0]            last_channel,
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
  logic [CHANNELS-1:0][5:0]  wr_gray_q;
  logic [1:0]                hold_q;
  logic                      hold;
  logic                      advance_q;
  logic [5:0]                advance_gray_q;
  logic [5:0]                wr_gray;
  logic [5:0]                rd_gray;
  logic [5:0]                wr_binary;
  logic [5:0]                rd_binary;
  logic [5:0]                next_binary;

  // Read pointer synchronizer
  prut_sync2 #(
    .WIDTH (CHANNELS * 6)
  ) u_rd_ptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_rd_ptr_gray),
    .q     (rd_gray_sync)
  );

  // Hold while tx is in reset and two cycles after
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else begin
      hold_q <= {hold_q[0], tx_in_reset};
    end
  end

  assign hold = tx_in_reset | (|hold_q);

  // Pointers of the addressed channel. A push of the previous cycle has
  // written its word but not yet advanced the pointer, so its new value is
  // taken from the advance register.
  always_comb begin
    wr_gray = '0;
    rd_gray = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel == 4'(c)) begin
        wr_gray = wr_gray_q[c];
        rd_gray = rd_gray_sync[6*c +: 6];
      end
    end
    if (advance_q && (last_channel == channel)) begin
      wr_gray = advance_gray_q;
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

  assign cmd_en0    = accepted;
  assign cmd_we0    = accepted;
  assign cmd_addr0  = {channel, wr_binary[4:0]};
  assign cmd_wdata0 = data;

  // The pointer advances on the edge after the memory write, so tx never
  // reads a word that is still being written. The channel of that write is
  // the one of the flit in the next stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_q      <= 1'b0;
      advance_gray_q <= '0;
    end else begin
      advance_q      <= accepted;
      advance_gray_q <= next_binary ^ (next_binary >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_gray_q <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (hold) begin
          wr_gray_q[c] <= '0;
        end else if (advance_q && (last_channel == 4'(c))) begin
          wr_gray_q[c] <= advance_gray_q;
        end
      end
    end
  end

  assign cmd_wr_ptr_gray = wr_gray_q;

endmodule
