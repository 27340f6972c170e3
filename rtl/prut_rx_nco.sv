// ----------------------------------------------------------------------------
// prut_rx_nco.sv
// Receive carrier and code NCO update
// ----------------------------------------------------------------------------

module prut_rx_nco
  import prut_pkg::*;
  import prut_rx_pkg::*;
(
  input  channel_state_t state,
  input  logic           valid,
  output channel_state_t state_next,
  output logic           dump,
  output logic           late_move
);

  logic [32:0] frac_sum;
  logic [11:0] chip_up;
  logic        chip_advance;

  assign frac_sum     = {1'b0, state.code_frac} + {1'b0, state.code_rate};
  assign chip_up      = (state.code_chip == LAST_CHIP) ? '0 : state.code_chip + 1'b1;
  assign chip_advance = valid & frac_sum[32];

  always_comb begin
    state_next = state;
    if (valid) begin
      state_next.carrier_phase = state.carrier_phase + state.carrier_rate;
      state_next.code_frac     = frac_sum[31:0];
    end
    if (chip_advance) begin
      state_next.code_chip = chip_up;
    end
  end

  // The prompt crosses a 1 ms boundary
  assign dump = chip_advance & ((chip_up == 12'd0) | (chip_up == 12'd1023) |
                                (chip_up == 12'd2046) | (chip_up == 12'd3069));

  // The late replica moves on by one chip when the code phase less half a
  // chip crosses a chip boundary, which the carries into bit 31 and out of
  // the fraction tell.
  assign late_move = valid & (frac_sum[32] ^ state.code_frac[31] ^ frac_sum[31]);

endmodule
