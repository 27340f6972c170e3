// ----------------------------------------------------------------------------
// prut_rx_channel_ring.sv
// Receive channel ring and slot pipeline
// ----------------------------------------------------------------------------

module prut_rx_channel_ring
  import prut_pkg::*;
  import prut_rx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          sample_valid,
  input  logic [7:0]                    sample_i,
  input  logic [7:0]                    sample_q,
  input  logic [FIELDS-1:0]             inject,
  input  logic [31:0]                   write_data,
  input  logic                          update_hit,
  input  logic [31:0]                   update_code_rate,
  input  logic [31:0]                   update_carrier_rate,
  output logic [11:0]                   fetch_code_chip,
  output logic                          fetch_half,
  output logic                          fetch_current_valid,
  output logic                          fetch_next_valid,
  input  logic                          merge_take,
  input  logic                          merge_next,
  input  logic [31:0]                   merge_word,
  output logic                          dump,
  output logic [SUMS-1:0][SUM_BITS-1:0] dump_sums,
  output logic [15:0]                   dump_code_phase,
  output logic [7:0]                    dump_count,
  output logic                          dump_loop,
  output logic [3:0]                    dump_dll_shift,
  output logic [3:0]                    dump_pll_shift
);

  // The ring advances on every edge of the gated clock, and every position
  // holds one channel. The slot pipeline takes the positions after the head,
  // so each stage works on the channel passing it, and a channel's visit is
  // complete well before it reaches the head again.

  channel_state_t [CHANNELS-1:0] ring_q;
  channel_state_t [CHANNELS-1:0] ring_next;
  channel_state_t                head_next;
  channel_state_t                nco_next;
  channel_state_t                replica_next;
  logic [SUMS-1:0][SUM_BITS-1:0] sums_next;

  // Slot pipeline, named by the stage each register feeds
  logic                 nco_valid_q;
  logic [7:0]           nco_i_q;
  logic [7:0]           nco_q_q;
  logic                 replica_valid_q;
  logic [7:0]           replica_i_q;
  logic [7:0]           replica_q_q;
  logic                 replica_dump_q;
  logic                 replica_move_q;
  logic                 product_valid_q;
  logic [7:0]           product_i_q;
  logic [7:0]           product_q_q;
  logic                 product_dump_q;
  logic [2:0]           product_chips_q;
  logic signed [10:0]   product_cosine_q;
  logic signed [10:0]   product_sine_q;
  logic                 round_valid_q;
  logic                 round_dump_q;
  logic [2:0]           round_chips_q;
  logic                 accumulate_valid_q;
  logic                 accumulate_dump_q;
  logic [2:0]           accumulate_chips_q;
  logic [WIPE_BITS-1:0] accumulate_i_q;
  logic [WIPE_BITS-1:0] accumulate_q_q;

  logic                 slot_valid;
  logic                 nco_dump;
  logic                 nco_move;
  logic                 early;
  logic                 prompt;
  logic                 late;
  logic signed [10:0]   cosine;
  logic signed [10:0]   sine;
  logic [WIPE_BITS-1:0] wipe_i;
  logic [WIPE_BITS-1:0] wipe_q;

  // ------------------------------------------------------------------ Head ---
  prut_rx_head u_head (
    .state               (ring_q[0]),
    .sample_valid        (sample_valid),
    .inject              (inject),
    .write_data          (write_data),
    .update_hit          (update_hit),
    .update_code_rate    (update_code_rate),
    .update_carrier_rate (update_carrier_rate),
    .state_next          (head_next),
    .slot_valid          (slot_valid)
  );

  // ------------------------------------------------------------------- NCO ---
  prut_rx_nco u_nco (
    .state      (ring_q[STAGE_NCO]),
    .valid      (nco_valid_q),
    .state_next (nco_next),
    .dump       (nco_dump),
    .late_move  (nco_move)
  );

  // -------------------------------------------------------------- Replicas ---
  prut_rx_replica u_replica (
    .state      (ring_q[STAGE_REPLICA]),
    .late_move  (replica_move_q),
    .state_next (replica_next),
    .early      (early),
    .prompt     (prompt),
    .late       (late),
    .cosine     (cosine),
    .sine       (sine)
  );

  // -------------------------------------------------------------- Wipe-off ---
  prut_rx_wipeoff u_wipeoff (
    .clk      (clk),
    .rst_n    (rst_n),
    .sample_i (product_i_q),
    .sample_q (product_q_q),
    .cosine   (product_cosine_q),
    .sine     (product_sine_q),
    .wipe_i   (wipe_i),
    .wipe_q   (wipe_q)
  );

  // ------------------------------------------------------------ Accumulate ---
  prut_rx_accumulate u_accumulate (
    .valid     (accumulate_valid_q),
    .dump      (accumulate_dump_q),
    .early     (accumulate_chips_q[0]),
    .prompt    (accumulate_chips_q[1]),
    .late      (accumulate_chips_q[2]),
    .wipe_i    (accumulate_i_q),
    .wipe_q    (accumulate_q_q),
    .sums      (ring_q[STAGE_ACCUMULATE].sums),
    .sums_next (sums_next)
  );

  // ------------------------------------------------------------------ Ring ---
  always_comb begin
    for (int p = 0; p < CHANNELS; p++) begin
      ring_next[(p + 1) % CHANNELS] = ring_q[p];
    end

    ring_next[STAGE_NCO]     = head_next;
    ring_next[STAGE_REPLICA] = nco_next;
    ring_next[STAGE_PRODUCT] = replica_next;

    ring_next[STAGE_ACCUMULATE + 1].sums       = sums_next;
    ring_next[STAGE_ACCUMULATE + 1].dump_count = ring_q[STAGE_ACCUMULATE].dump_count +
                                                 8'(accumulate_valid_q & accumulate_dump_q);

    // Returned code word
    if (merge_take) begin
      if (merge_next) begin
        ring_next[STAGE_MERGE + 1].code_next       = merge_word;
        ring_next[STAGE_MERGE + 1].code_next_valid = 1'b1;
      end else begin
        ring_next[STAGE_MERGE + 1].code_current       = merge_word;
        ring_next[STAGE_MERGE + 1].code_current_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_q <= '0;
    end else begin
      ring_q <= ring_next;
    end
  end

  // --------------------------------------------------------- Slot pipeline ---
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_valid_q        <= 1'b0;
      nco_i_q            <= '0;
      nco_q_q            <= '0;
      replica_valid_q    <= 1'b0;
      replica_i_q        <= '0;
      replica_q_q        <= '0;
      replica_dump_q     <= 1'b0;
      replica_move_q     <= 1'b0;
      product_valid_q    <= 1'b0;
      product_i_q        <= '0;
      product_q_q        <= '0;
      product_dump_q     <= 1'b0;
      product_chips_q    <= '0;
      product_cosine_q   <= '0;
      product_sine_q     <= '0;
      round_valid_q      <= 1'b0;
      round_dump_q       <= 1'b0;
      round_chips_q      <= '0;
      accumulate_valid_q <= 1'b0;
      accumulate_dump_q  <= 1'b0;
      accumulate_chips_q <= '0;
      accumulate_i_q     <= '0;
      accumulate_q_q     <= '0;
    end else begin
      nco_valid_q        <= slot_valid;
      nco_i_q            <= sample_i;
      nco_q_q            <= sample_q;
      replica_valid_q    <= nco_valid_q;
      replica_i_q        <= nco_i_q;
      replica_q_q        <= nco_q_q;
      replica_dump_q     <= nco_dump;
      replica_move_q     <= nco_move;
      product_valid_q    <= replica_valid_q;
      product_i_q        <= replica_i_q;
      product_q_q        <= replica_q_q;
      product_dump_q     <= replica_dump_q;
      product_chips_q    <= {late, prompt, early};
      product_cosine_q   <= cosine;
      product_sine_q     <= sine;
      round_valid_q      <= product_valid_q;
      round_dump_q       <= product_dump_q;
      round_chips_q      <= product_chips_q;
      accumulate_valid_q <= round_valid_q;
      accumulate_dump_q  <= round_dump_q;
      accumulate_chips_q <= round_chips_q;
      accumulate_i_q     <= wipe_i;
      accumulate_q_q     <= wipe_q;
    end
  end

  // --------------------------------------------------------------- Outputs ---
  assign fetch_code_chip     = ring_q[STAGE_FETCH - 1].code_chip;
  assign fetch_half          = ring_q[STAGE_FETCH - 1].code_frac[31];
  assign fetch_current_valid = ring_q[STAGE_FETCH - 1].code_current_valid;
  assign fetch_next_valid    = ring_q[STAGE_FETCH - 1].code_next_valid;

  assign dump            = accumulate_valid_q & accumulate_dump_q;
  assign dump_sums       = ring_q[STAGE_ACCUMULATE].sums;
  assign dump_code_phase = {ring_q[STAGE_ACCUMULATE].code_chip, ring_q[STAGE_ACCUMULATE].code_frac[31:28]};
  assign dump_count      = ring_q[STAGE_ACCUMULATE].dump_count;
  assign dump_loop       = ring_q[STAGE_ACCUMULATE].loop;
  assign dump_dll_shift  = ring_q[STAGE_ACCUMULATE].dll_shift;
  assign dump_pll_shift  = ring_q[STAGE_ACCUMULATE].pll_shift;

endmodule
