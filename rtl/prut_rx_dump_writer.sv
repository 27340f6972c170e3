// ----------------------------------------------------------------------------
// prut_rx_dump_writer.sv
// Dump memory writer and dump bank bits
// ----------------------------------------------------------------------------

module prut_rx_dump_writer
  import prut_pkg::*;
  import prut_rx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 dump,
  input  logic [SLOT_BITS-1:0] dump_channel,
  input  logic                 range_done,
  input  logic [SLOT_BITS-1:0] range_channel,
  output logic                 take,
  output logic [SLOT_BITS-1:0] take_channel,
  // The shifts are only for the loop filter
  /* verilator lint_off UNUSEDSIGNAL */
  input  dump_record_t         record,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 dump_en0,
  output logic                 dump_we0,
  output logic [7:0]           dump_addr0,
  output logic [31:0]          dump_wdata0,
  output logic [15:0]          dump_bank
);

  localparam logic [2:0] WORD_LAST = 3'd7;

  logic [CHANNELS-1:0]           waiting_q;
  logic                          busy_q;
  logic [SLOT_BITS-1:0]          channel_q;
  logic [2:0]                    word_q;
  logic [SUMS-1:0][SUM_BITS-1:0] sums_q;
  logic [15:0]                   code_phase_q;
  logic [7:0]                    sequence_q;
  logic [31:0]                   range_q;
  logic                          range_valid_q;
  logic                          port_en_q;
  logic [7:0]                    port_addr_q;
  logic [31:0]                   port_data_q;
  logic [1:0]                    reset_n_q;
  logic                          reset_seen;
  logic                          bank_write_q;
  logic [SLOT_BITS-1:0]          bank_channel_q;
  logic                          bank_value_q;
  logic [15:0]                   dump_bank_q;
  logic [SLOT_BITS-1:0]          lowest;
  logic                          last_word;
  logic [31:0]                   word_data;

  // ------------------------------------------------------------ Selection ---
  always_comb begin
    lowest = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (waiting_q[c]) begin
        lowest = SLOT_BITS'(c);
      end
    end
  end

  assign last_word = (word_q == WORD_LAST);
  assign take      = (|waiting_q) & (!busy_q | last_word);

  // A dump waits from the cycle in which its range is written. A newer dump
  // of the same channel withdraws an older one still waiting, because its
  // sums have already replaced the older ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (range_done & (range_channel == SLOT_BITS'(c))) begin
          waiting_q[c] <= 1'b1;
        end else if ((dump & (dump_channel == SLOT_BITS'(c))) |
                     (take & (lowest == SLOT_BITS'(c)))) begin
          waiting_q[c] <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------- Drain ---
  // The record is copied as the drain starts, so a later dump of the channel
  // cannot mix into the words being written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (take) begin
      busy_q <= 1'b1;
    end else if (busy_q) begin
      busy_q <= !last_word;
    end
  end

  // The copy feeds the port registers' address and data, so it carries no
  // reset. A reset then changes only busy_q between edges, and the port
  // either writes the word in flight whole or drops it.
  always_ff @(posedge clk) begin
    if (take) begin
      channel_q     <= lowest;
      word_q        <= '0;
      sums_q        <= record.sums;
      code_phase_q  <= record.code_phase;
      sequence_q    <= record.sequence_number;
      range_q       <= record.range;
      range_valid_q <= record.range_valid;
    end else if (busy_q) begin
      word_q        <= word_q + 1'b1;
    end
  end

  always_comb begin
    case (word_q)
      3'd0: word_data = 32'(signed'(sums_q[SUM_EI]));
      3'd1: word_data = 32'(signed'(sums_q[SUM_EQ]));
      3'd2: word_data = 32'(signed'(sums_q[SUM_PI]));
      3'd3: word_data = 32'(signed'(sums_q[SUM_PQ]));
      3'd4: word_data = 32'(signed'(sums_q[SUM_LI]));
      3'd5: word_data = 32'(signed'(sums_q[SUM_LQ]));
      3'd6: word_data = range_q;
      3'd7: word_data = {sequence_q, range_valid_q, 3'b000, 4'(channel_q), code_phase_q};
    endcase
  end

  // ------------------------------------------------------------ Write port ---
  // The port registers carry no asynchronous reset, so the memory inputs
  // change only at clock edges. The enable is cleared while the reset is
  // seen through two stages.
  always_ff @(posedge clk) begin
    reset_n_q <= {reset_n_q[0], rst_n};
  end

  assign reset_seen = !reset_n_q[1];

  always_ff @(posedge clk) begin
    port_en_q   <= busy_q & !reset_seen;
    port_addr_q <= {sequence_q[0], 4'(channel_q), word_q};
    port_data_q <= word_data;
  end

  // ------------------------------------------------------------ Bank bits ---
  // The memory writes the eighth word at the edge after the port register
  // holds it, and the bank bit follows one edge later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_q   <= 1'b0;
      bank_channel_q <= '0;
      bank_value_q   <= 1'b0;
      dump_bank_q    <= '0;
    end else begin
      bank_write_q   <= port_en_q & (port_addr_q[2:0] == WORD_LAST);
      bank_channel_q <= SLOT_BITS'(port_addr_q[6:3]);
      bank_value_q   <= port_addr_q[7];
      if (bank_write_q) begin
        dump_bank_q[bank_channel_q] <= bank_value_q;
      end
    end
  end

  // --------------------------------------------------------------- Outputs ---
  assign take_channel = lowest;
  assign dump_en0     = port_en_q;
  assign dump_we0     = port_en_q;
  assign dump_addr0   = port_addr_q;
  assign dump_wdata0  = port_data_q;
  assign dump_bank    = dump_bank_q;

endmodule
