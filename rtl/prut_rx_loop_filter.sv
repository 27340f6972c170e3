// ----------------------------------------------------------------------------
// prut_rx_loop_filter.sv
// Shared delay and carrier loop filter
// ----------------------------------------------------------------------------

module prut_rx_loop_filter
  import prut_pkg::*;
  import prut_rx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 dump,
  input  logic [SLOT_BITS-1:0] dump_channel,
  input  logic                 dump_loop,
  input  logic                 cancel,
  input  logic [SLOT_BITS-1:0] cancel_channel,
  input  logic                 grant,
  output logic [SLOT_BITS-1:0] select,
  input  logic [SUM_BITS-1:0]  early_i,
  input  logic [SUM_BITS-1:0]  early_q,
  input  logic [11:0]          prompt_i,
  input  logic [11:0]          prompt_q,
  input  logic [SUM_BITS-1:0]  late_i,
  input  logic [SUM_BITS-1:0]  late_q,
  input  logic [3:0]           dll_shift,
  input  logic [3:0]           pll_shift,
  input  logic                 advance_next,
  input  logic [SLOT_BITS-1:0] slot_next,
  output logic                 update_hit,
  output logic [31:0]          update_code_rate,
  output logic [31:0]          update_carrier_rate,
  output logic [7:0]           drops
);

  // A dump is seen at the accumulate stage, five slots after the channel's
  // own, so the oldest waiting dump is taken in slot 5 of each round. By then
  // every dump of the previous round is queued and none of the current one.
  // The update is computed during that round and moves to the update register
  // at the round end, which every channel passes once in the next round.

  localparam logic [SLOT_BITS-1:0] TAKE_SLOT = SLOT_BITS'(STAGE_ACCUMULATE);
  localparam int                   REACH     = 3;

  logic [CHANNELS-1:0][SLOT_BITS-1:0]       queue_q;
  logic [CHANNELS-1:0]                      valid_q;
  logic                                     take_point_q;
  logic                                     busy_q;
  logic                                     loaded_q;
  logic [SLOT_BITS-1:0]                     channel_q;
  logic [SUM_BITS-1:0]                      early_i_q;
  logic [SUM_BITS-1:0]                      early_q_q;
  logic [SUM_BITS-1:0]                      late_i_q;
  logic [SUM_BITS-1:0]                      late_q_q;
  logic signed [11:0]                       prompt_i_q;
  logic signed [11:0]                       prompt_q_q;
  logic [3:0]                               dll_shift_q;
  logic [3:0]                               pll_shift_q;
  logic [20:0]                              early_power_q;
  logic [20:0]                              late_power_q;
  logic signed [17:0]                       product_upper_q;
  logic signed [17:0]                       product_lower_q;
  logic signed [21:0]                       delay_error_q;
  logic signed [23:0]                       carrier_error_q;
  logic                                     update_valid_q;
  logic [SLOT_BITS-1:0]                     update_channel_q;
  logic [31:0]                              update_code_q;
  logic [31:0]                              update_carrier_q;
  logic                                     update_hit_q;
  logic [7:0]                               drops_q;
  logic                                     push;
  logic                                     take;
  logic                                     round_end;
  logic [CHANNELS-1:0]                      cancel_match;
  logic [CHANNELS-1:0]                      replace_match;
  logic [CHANNELS-1:0]                      remove;
  logic [CHANNELS+REACH-1:0][SLOT_BITS-1:0] entry;
  logic [CHANNELS+REACH-1:0]                kept;
  logic [CHANNELS+REACH-1:0][1:0]           move_down;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]       closed;
  logic [CHANNELS-1:0]                      closed_valid;
  logic [CHANNELS-1:0]                      tail;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]       queue_next;
  logic [CHANNELS-1:0]                      valid_next;
  logic                                     queued_cancel;
  logic                                     busy_cancel;
  logic                                     update_cancel;
  logic                                     replaced;
  logic                                     start;
  logic                                     load;
  logic                                     release_result;
  logic [31:0]                              code_increment;
  logic [31:0]                              carrier_increment;
  logic                                     update_valid_next;
  logic [SLOT_BITS-1:0]                     update_channel_next;
  logic [8:0]                               drops_sum;

  // ---------------------------------------------------------- Round points ---
  assign round_end = advance_next & (slot_next == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_point_q <= 1'b0;
    end else begin
      take_point_q <= advance_next & (slot_next == TAKE_SLOT);
    end
  end

  // ----------------------------------------------------------------- Queue ---
  // A channel has at most one waiting dump, so the queue never holds more
  // than CHANNELS entries and each match below has at most one bit set.
  // Entries are kept in order from position 0, and valid_q is a thermometer.
  assign push = dump & dump_loop;
  assign take = take_point_q & valid_q[0];

  for (genvar i = 0; i < CHANNELS; i++) begin : g_match
    logic taken;

    assign taken = take & (i == 0);

    assign cancel_match[i]  = cancel & valid_q[i] & (queue_q[i] == cancel_channel);
    assign replace_match[i] = push & valid_q[i] & !taken & (queue_q[i] == dump_channel);
    assign remove[i]        = cancel_match[i] | replace_match[i] | taken;
  end

  assign queued_cancel = |cancel_match;
  assign replaced      = |replace_match;

  // At most REACH entries leave in one cycle (the taken one, a cancelled one
  // and a replaced one), so a kept entry moves down by the count of entries
  // not kept below it, which is at most REACH. The copies are padded with
  // empty positions past the end, where the count is not used.
  assign entry = {(REACH * SLOT_BITS)'(0), queue_q};
  assign kept  = {REACH'(0), valid_q & ~remove};

  always_comb begin
    logic [1:0] count;
    count = '0;
    for (int i = 0; i < CHANNELS + REACH; i++) begin
      move_down[i] = count;
      count        = count + 2'(!kept[i]);
    end
  end

  for (genvar i = 0; i < CHANNELS; i++) begin : g_close
    always_comb begin
      closed[i]       = '0;
      closed_valid[i] = 1'b0;
      for (int k = 0; k <= REACH; k++) begin
        if (kept[i+k] & (move_down[i+k] == 2'(k))) begin
          closed[i]       = entry[i+k];
          closed_valid[i] = 1'b1;
        end
      end
    end

    // A new dump joins at the first free position
    if (i == 0) begin : g_head
      assign tail[i] = !closed_valid[i];
    end else begin : g_body
      assign tail[i] = !closed_valid[i] & closed_valid[i-1];
    end

    assign queue_next[i] = (push & tail[i]) ? dump_channel : closed[i];
    assign valid_next[i] = closed_valid[i] | (push & tail[i]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_q <= '0;
      valid_q <= '0;
    end else begin
      queue_q <= queue_next;
      valid_q <= valid_next;
    end
  end

  // --------------------------------------------------------------- Control ---
  // A write to the taken channel in the take slot cancels it there, and a
  // later write to it cancels the computation. The record port is shared with
  // the dump writer, which takes it for one cycle in eight at most, so the
  // operands are loaded by slot 7 and the result has settled two cycles later.
  assign start          = take & !cancel_match[0];
  assign busy_cancel    = cancel & busy_q & (channel_q == cancel_channel);
  assign load           = busy_q & !loaded_q & grant & !busy_cancel;
  assign release_result = busy_q & round_end & !busy_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q    <= 1'b0;
      loaded_q  <= 1'b0;
      channel_q <= '0;
    end else if (start) begin
      busy_q    <= 1'b1;
      loaded_q  <= 1'b0;
      channel_q <= queue_q[0];
    end else if (busy_cancel | release_result) begin
      busy_q    <= 1'b0;
      loaded_q  <= 1'b0;
    end else if (load) begin
      loaded_q  <= 1'b1;
    end
  end

  // ------------------------------------------------------------- Datapath ---
  // The negation stays in 20 bits, where -2^19 turns into 2^19
  function automatic logic [20:0] magnitude(input logic [SUM_BITS-1:0] value);
    logic [SUM_BITS-1:0] negated;
    negated = -value;
    return {1'b0, value[SUM_BITS-1] ? negated : value};
  endfunction

  // The operands and the update words load once a dump, through clock gates
  // of their own.
  logic operand_clk;
  logic update_clk;

  prut_bank_gate u_operand_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_i_q   <= '0;
      early_q_q   <= '0;
      late_i_q    <= '0;
      late_q_q    <= '0;
      prompt_i_q  <= '0;
      prompt_q_q  <= '0;
      dll_shift_q <= '0;
      pll_shift_q <= '0;
    end else begin
      early_i_q   <= early_i;
      early_q_q   <= early_q;
      late_i_q    <= late_i;
      late_q_q    <= late_q;
      prompt_i_q  <= prompt_i;
      prompt_q_q  <= prompt_q;
      dll_shift_q <= dll_shift;
      pll_shift_q <= pll_shift;
    end
  end

  // The first stage forms E, L and the partial products, the second the delay
  // error and the Costas product. The Costas product is split on its second
  // operand, a signed upper half and an unsigned lower half.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_power_q   <= '0;
      late_power_q    <= '0;
      product_upper_q <= '0;
      product_lower_q <= '0;
      delay_error_q   <= '0;
      carrier_error_q <= '0;
    end else begin
      early_power_q   <= magnitude(early_i_q) + magnitude(early_q_q);
      late_power_q    <= magnitude(late_i_q) + magnitude(late_q_q);
      product_upper_q <= prompt_i_q * $signed(prompt_q_q[11:6]);
      product_lower_q <= prompt_i_q * $signed({1'b0, prompt_q_q[5:0]});
      delay_error_q   <= $signed({1'b0, early_power_q}) - $signed({1'b0, late_power_q});
      carrier_error_q <= (24'(product_upper_q) <<< 6) + 24'(product_lower_q);
    end
  end

  assign code_increment    = 32'(delay_error_q) << dll_shift_q;
  assign carrier_increment = 32'(carrier_error_q) << pll_shift_q;

  // ---------------------------------------------------------------- Update ---
  // A write to the channel in its hit slot cancels the update here, and the
  // head drops it in the same slot.
  assign update_cancel = cancel & update_valid_q & (update_channel_q == cancel_channel);

  always_comb begin
    update_valid_next   = update_valid_q;
    update_channel_next = update_channel_q;
    if (release_result) begin
      update_valid_next   = 1'b1;
      update_channel_next = channel_q;
    end else if (update_hit_q | update_cancel) begin
      update_valid_next   = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid_q   <= 1'b0;
      update_channel_q <= '0;
      update_hit_q     <= 1'b0;
    end else begin
      update_valid_q   <= update_valid_next;
      update_channel_q <= update_channel_next;
      update_hit_q     <= update_valid_next & advance_next & (update_channel_next == slot_next);
    end
  end

  prut_bank_gate u_update_gate (
    .clk         (clk),
    .enable      (release_result),
    .test_enable (test_mode),
    .gclk        (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_code_q    <= '0;
      update_carrier_q <= '0;
    end else begin
      update_code_q    <= code_increment;
      update_carrier_q <= carrier_increment;
    end
  end

  // ----------------------------------------------------------------- Drops ---
  assign drops_sum = {1'b0, drops_q} + 9'(queued_cancel) + 9'(busy_cancel) +
                     9'(update_cancel) + 9'(replaced);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_q <= '0;
    end else begin
      drops_q <= drops_sum[8] ? 8'hFF : drops_sum[7:0];
    end
  end

  // --------------------------------------------------------------- Outputs ---
  assign select              = channel_q;
  assign update_hit          = update_hit_q;
  assign update_code_rate    = update_code_q;
  assign update_carrier_rate = update_carrier_q;
  assign drops               = drops_q;

endmodule
