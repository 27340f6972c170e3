// ----------------------------------------------------------------------------
// prut_rx_range.sv
// Epoch reference, round-trip range and range log
// ----------------------------------------------------------------------------

module prut_rx_range
  import prut_pkg::*;
  import prut_rx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tx_in_reset,
  input  logic                   ref_toggle,
  input  logic [23:0]            ref_frame,
  input  logic [CHANNELS*16-1:0] ref_phase,
  input  logic [CHANNELS-1:0]    ref_channel_ok,
  input  logic [CHANNELS-1:0]    stale,
  input  logic [SLOT_BITS-1:0]   slot,
  input  logic [SLOT_BITS-1:0]   slot_next,
  input  logic [23:0]            sample_frame,
  input  logic [23:0]            last_sample_frame,
  input  logic                   dump,
  input  logic [SLOT_BITS-1:0]   dump_channel,
  input  logic [15:0]            dump_code_phase,
  output logic                   range_done,
  output logic [SLOT_BITS-1:0]   range_channel,
  output logic [31:0]            range,
  output logic                   range_valid,
  output logic                   rlog_en0,
  output logic                   rlog_we0,
  output logic [7:0]             rlog_addr0,
  output logic [31:0]            rlog_wdata0,
  output logic [7:0]             rlog_count_gray
);

  logic                      tx_reset_sync;
  logic [1:0]                tx_reset_delay_q;
  logic                      tx_hold;
  logic                      toggle_sync;
  logic                      toggle_q;
  logic                      toggle_seen_q;
  logic                      frame_take_q;
  logic [CHANNELS-1:0][15:0] phase_q;
  logic [23:0]               reference_q;
  logic                      reference_valid_q;
  logic [CHANNELS-1:0]       channel_ok_q;
  logic [CHANNELS-1:0]       stale_sync;
  logic [CHANNELS-1:0]       stale_seen_q;
  logic [23:0]               dump_frame;
  logic [15:0]               phase_tx_q;
  logic                      delta_valid_q;
  logic [SLOT_BITS-1:0]      delta_channel_q;
  logic [23:0]               delta_frames_q;
  logic [16:0]               delta_phase_q;
  logic                      delta_range_valid_q;
  logic                      result_valid_q;
  logic [SLOT_BITS-1:0]      result_channel_q;
  logic [31:0]               result_range_q;
  logic                      result_range_valid_q;
  logic                      log_en_q;
  logic [7:0]                log_addr_q;
  logic [31:0]               log_data_q;
  logic [7:0]                log_next_q;
  logic                      log_written_q;
  logic [7:0]                count_gray_q;
  logic [7:0]                count_binary;
  logic [7:0]                count_next;
  logic                      new_reference;
  logic [31:0]               product_frames;
  logic [31:0]               product_phase;
  logic                      dump_range_valid;

  // --------------------------------------------------------- Tx reset flag ---
  // The flag resets to 1 and is stretched by two cycles, so the reference
  // toggle synchronizer has flushed before a change is taken after rx or tx
  // leaves reset.
  prut_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_tx_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tx_in_reset),
    .q     (tx_reset_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_reset_delay_q <= 2'b11;
    end else begin
      tx_reset_delay_q <= {tx_reset_delay_q[0], tx_reset_sync};
    end
  end

  assign tx_hold = tx_reset_sync | (|tx_reset_delay_q);

  // ------------------------------------------------------------ Reference ---
  // The toggle passes one stage more than the tx reset flag, so a toggle
  // cleared by a tx reset is never taken for a new reference.
  prut_sync2 u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ref_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= toggle_sync;
    end
  end

  assign new_reference = !tx_hold & (toggle_q != toggle_seen_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen_q <= 1'b0;
    end else begin
      toggle_seen_q <= toggle_q;
    end
  end

  // The phases are taken first and the frame count one cycle later. The
  // phase of a dumping channel is selected a cycle ahead, so a dump always
  // pairs a frame count with phases of the same reference.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_take_q      <= 1'b0;
      reference_valid_q <= 1'b0;
    end else begin
      frame_take_q <= new_reference;
      if (tx_hold) begin
        reference_valid_q <= 1'b0;
      end else if (frame_take_q) begin
        reference_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else if (new_reference) begin
      phase_q <= ref_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_q  <= '0;
      channel_ok_q <= '0;
    end else if (frame_take_q) begin
      reference_q  <= ref_frame;
      channel_ok_q <= ref_channel_ok;
    end
  end

  // ----------------------------------------------------------- Stale marks ---
  // A channel whose code phase has left its reference line has no valid
  // range until a reference sent after the mark fell is taken. The mark
  // passes one stage fewer than the reference toggle, so at that take it
  // already reads 0 unless the channel moved again.
  prut_sync2 #(
    .WIDTH       (CHANNELS),
    .RESET_VALUE ({CHANNELS{1'b1}})
  ) u_stale_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stale),
    .q     (stale_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_seen_q <= '1;
    end else begin
      stale_seen_q <= stale_sync | (stale_seen_q & ~{CHANNELS{frame_take_q}});
    end
  end

  // Phase of the channel that reaches the accumulate stage in the next slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_tx_q <= '0;
    end else begin
      phase_tx_q <= phase_q[ring_channel(slot_next, STAGE_ACCUMULATE)];
    end
  end

  // A channel that the ring carries past the round's end dumps the sample
  // of the previous round.
  assign dump_frame       = (dump_channel > slot) ? last_sample_frame : sample_frame;
  assign dump_range_valid = reference_valid_q & channel_ok_q[dump_channel] & !stale_seen_q[dump_channel];

  // ----------------------------------------------------------------- Range ---
  // R = CHANNELS x (F_arr - F_ref) - c - 5 x (Phi_rx - Phi_tx), and 0 when
  // the range is not valid. The frame difference is signed, because a sample
  // accepted in the frame before the epoch frame can dump after that epoch's
  // reference is taken, which gives F_arr - F_ref = -1.
  assign product_frames = 32'(CHANNELS) * 32'(signed'(delta_frames_q));
  assign product_phase  = 32'd5 * 32'(signed'(delta_phase_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid_q        <= 1'b0;
      delta_channel_q      <= '0;
      delta_frames_q       <= '0;
      delta_phase_q        <= '0;
      delta_range_valid_q  <= 1'b0;
      result_valid_q       <= 1'b0;
      result_channel_q     <= '0;
      result_range_q       <= '0;
      result_range_valid_q <= 1'b0;
    end else begin
      delta_valid_q        <= dump;
      delta_channel_q      <= dump_channel;
      delta_frames_q       <= dump_frame - reference_q;
      delta_phase_q        <= {1'b0, dump_code_phase} - {1'b0, phase_tx_q};
      delta_range_valid_q  <= dump_range_valid;
      result_valid_q       <= delta_valid_q;
      result_channel_q     <= delta_channel_q;
      result_range_q       <= delta_range_valid_q ?
                              product_frames - product_phase - 32'(delta_channel_q) : '0;
      result_range_valid_q <= delta_range_valid_q;
    end
  end

  // ------------------------------------------------------------- Range log ---
  // The write port registers and the entry pointer behind the address carry
  // no asynchronous reset, so the memory inputs change only at clock edges.
  // The enable and the pointer are cleared while the reset is seen through
  // two stages. The count advances on the edge after the memory write.
  logic [1:0] log_reset_n_q;

  always_ff @(posedge clk) begin
    log_reset_n_q <= {log_reset_n_q[0], rst_n};
    log_addr_q    <= log_next_q;
    log_data_q    <= {4'(result_channel_q), result_range_valid_q, result_range_q[26:0]};
    if (!log_reset_n_q[1]) begin
      log_en_q   <= 1'b0;
      log_next_q <= '0;
    end else begin
      log_en_q   <= result_valid_q;
      log_next_q <= log_next_q + 8'(result_valid_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_written_q <= 1'b0;
    end else begin
      log_written_q <= log_en_q;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      count_binary[i] = ^(count_gray_q >> i);
    end
  end

  assign count_next = count_binary + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_gray_q <= '0;
    end else if (log_written_q) begin
      count_gray_q <= count_next ^ (count_next >> 1);
    end
  end

  // --------------------------------------------------------------- Outputs ---
  assign range_done      = result_valid_q;
  assign range_channel   = result_channel_q;
  assign range           = result_range_q;
  assign range_valid     = result_range_valid_q;
  assign rlog_en0        = log_en_q;
  assign rlog_we0        = log_en_q;
  assign rlog_addr0      = log_addr_q;
  assign rlog_wdata0     = log_data_q;
  assign rlog_count_gray = count_gray_q;

endmodule
