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

  // Dumps of channels with the loop on are queued in dump order. One channel
  // at a time is computed in three steps, and its result waits in a single
  // update register until the channel passes the head. A channel is queued
  // at most once, and a cancelled entry stays in the queue to be skipped.

  localparam int         QUEUE_BITS = SLOT_BITS;
  localparam logic [1:0] STEP_LAST  = 2'd2;

  logic [SLOTS-1:0][SLOT_BITS-1:0] queue_q;
  logic [QUEUE_BITS:0]             write_pointer_q;
  logic [QUEUE_BITS:0]             read_pointer_q;
  logic [CHANNELS-1:0]             queued_q;
  logic                            busy_q;
  logic [1:0]                      step_q;
  logic [SLOT_BITS-1:0]            channel_q;
  logic [SUM_BITS-1:0]             early_i_q;
  logic [SUM_BITS-1:0]             early_q_q;
  logic [SUM_BITS-1:0]             late_i_q;
  logic [SUM_BITS-1:0]             late_q_q;
  logic signed [11:0]              prompt_i_q;
  logic signed [11:0]              prompt_q_q;
  logic [3:0]                      dll_shift_q;
  logic [3:0]                      pll_shift_q;
  logic [20:0]                     early_power_q;
  logic [20:0]                     late_power_q;
  logic signed [17:0]              product_upper_q;
  logic signed [17:0]              product_lower_q;
  logic signed [21:0]              delay_error_q;
  logic signed [23:0]              carrier_error_q;
  logic                            update_valid_q;
  logic [SLOT_BITS-1:0]            update_channel_q;
  logic [31:0]                     update_code_q;
  logic [31:0]                     update_carrier_q;
  logic                            update_hit_q;
  logic [7:0]                      drops_q;
  logic [SLOT_BITS-1:0]            head;
  logic                            queue_empty;
  logic                            head_live;
  logic                            push;
  logic                            start;
  logic                            pop;
  logic                            queued_cancel;
  logic                            busy_cancel;
  logic                            update_cancel;
  logic                            update_leaves;
  logic                            result_ready;
  logic                            result_write;
  logic                            replaced;
  logic [31:0]                     code_increment;
  logic [31:0]                     carrier_increment;
  logic                            update_valid_next;
  logic [SLOT_BITS-1:0]            update_channel_next;
  logic [8:0]                      drops_sum;

  // ----------------------------------------------------------------- Queue ---
  assign head        = queue_q[read_pointer_q[QUEUE_BITS-1:0]];
  assign queue_empty = (write_pointer_q == read_pointer_q);
  assign head_live   = queued_q[head];
  assign push        = dump & dump_loop & !queued_q[dump_channel];
  assign start       = !busy_q & !queue_empty & head_live & grant;
  assign pop         = start | (!busy_q & !queue_empty & !head_live);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_q         <= '0;
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
    end else begin
      if (push) begin
        queue_q[write_pointer_q[QUEUE_BITS-1:0]] <= dump_channel;
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
    end
  end

  // A write to a channel cancels every update from its earlier dumps: the
  // queued one, the one being computed and the one waiting.
  assign queued_cancel = cancel & queued_q[cancel_channel];
  assign busy_cancel   = cancel & busy_q & (channel_q == cancel_channel);
  assign update_cancel = cancel & update_valid_q & (update_channel_q == cancel_channel);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_q <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (push & (dump_channel == SLOT_BITS'(c))) begin
          queued_q[c] <= 1'b1;
        end else if ((start & (head == SLOT_BITS'(c))) |
                     (cancel & (cancel_channel == SLOT_BITS'(c)))) begin
          queued_q[c] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------- Datapath ---
  // The negation stays in 20 bits, where -2^19 turns into 2^19
  function automatic logic [20:0] magnitude(input logic [SUM_BITS-1:0] value);
    logic [SUM_BITS-1:0] negated;
    negated = -value;
    return {1'b0, value[SUM_BITS-1] ? negated : value};
  endfunction

  // Step 0 forms E, L and the partial products, step 1 the delay error and
  // the Costas product, step 2 the shifted increments.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q    <= 1'b0;
      step_q    <= '0;
      channel_q <= '0;
    end else if (start) begin
      busy_q    <= 1'b1;
      step_q    <= '0;
      channel_q <= head;
    end else if (busy_cancel | result_write) begin
      busy_q    <= 1'b0;
    end else if (busy_q & !result_ready) begin
      step_q    <= step_q + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_i_q   <= '0;
      early_q_q   <= '0;
      late_i_q    <= '0;
      late_q_q    <= '0;
      prompt_i_q  <= '0;
      prompt_q_q  <= '0;
      dll_shift_q <= '0;
      pll_shift_q <= '0;
    end else if (start) begin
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

  // The Costas product is split on its second operand, a signed upper half
  // and an unsigned lower half, whose partial products are added a step later.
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
  // A result for the channel already waiting replaces that update. A result
  // for another channel waits until the update register is free.
  assign result_ready  = busy_q & (step_q == STEP_LAST);
  assign update_leaves = update_hit_q | update_cancel;
  assign result_write  = result_ready & !busy_cancel &
                         (!update_valid_q | (update_channel_q == channel_q));
  assign replaced      = result_write & update_valid_q & !update_leaves;

  always_comb begin
    update_valid_next   = update_valid_q;
    update_channel_next = update_channel_q;
    if (result_write) begin
      update_valid_next   = 1'b1;
      update_channel_next = channel_q;
    end else if (update_leaves) begin
      update_valid_next   = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid_q   <= 1'b0;
      update_channel_q <= '0;
      update_code_q    <= '0;
      update_carrier_q <= '0;
      update_hit_q     <= 1'b0;
    end else begin
      update_valid_q   <= update_valid_next;
      update_channel_q <= update_channel_next;
      if (result_write) begin
        update_code_q    <= code_increment;
        update_carrier_q <= carrier_increment;
      end
      update_hit_q <= update_valid_next & advance_next & (update_channel_next == slot_next);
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
  assign select              = head;
  assign update_hit          = update_hit_q;
  assign update_code_rate    = update_code_q;
  assign update_carrier_rate = update_carrier_q;
  assign drops               = drops_q;

endmodule
