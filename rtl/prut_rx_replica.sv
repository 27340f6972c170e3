// ----------------------------------------------------------------------------
// prut_rx_replica.sv
// Replica chips, code word change and carrier lookup
// ----------------------------------------------------------------------------

module prut_rx_replica
  import prut_pkg::*;
  import prut_rx_pkg::*;
  import prut_tables_pkg::*;
(
  input  channel_state_t     state,
  input  logic               late_move,
  output channel_state_t     state_next,
  output logic               early,
  output logic               prompt,
  output logic               late,
  output logic signed [10:0] cosine,
  output logic signed [10:0] sine
);

  // The current code word holds the late replica's chip, half a chip behind
  // the code phase, so the early and late chips always lie in the current
  // and the following word.

  logic        half;
  logic [11:0] late_index;
  logic [4:0]  bit_index;
  logic        word_change;
  logic [32:0] window;
  logic        late_chip_bit;
  logic        early_chip_bit;

  assign half       = state.code_frac[31];
  assign late_index = late_chip(state.code_chip, half);
  assign bit_index  = late_index[4:0];

  // The late chip entered the following word in this slot
  assign word_change = late_move & (bit_index == 5'd0);

  // Replica chips
  assign window        = {state.code_next[0], state.code_current};
  assign late_chip_bit = word_change ? state.code_next[0] : window[6'(bit_index)];

  always_comb begin
    if (word_change) begin
      early_chip_bit = state.code_next[1];
    end else if (late_index == LAST_CHIP) begin
      early_chip_bit = state.code_next[0];
    end else begin
      early_chip_bit = window[6'(bit_index) + 6'd1];
    end
  end

  assign early  = early_chip_bit;
  assign late   = late_chip_bit;
  assign prompt = half ? late_chip_bit : early_chip_bit;

  // Code words
  always_comb begin
    state_next = state;
    if (word_change) begin
      state_next.code_current    = state.code_next;
      state_next.code_next_valid = 1'b0;
    end
  end

  // Carrier lookup
  assign cosine = COS_TABLE[state.carrier_phase[31:24]];
  assign sine   = SIN_TABLE[state.carrier_phase[31:24]];

endmodule
