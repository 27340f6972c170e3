// ----------------------------------------------------------------------------
// prut_rx_head.sv
// Register writes and loop updates at the receive ring head
// ----------------------------------------------------------------------------

module prut_rx_head
  import prut_pkg::*;
  import prut_rx_pkg::*;
(
  input  channel_state_t    state,
  input  logic              sample_valid,
  input  logic [FIELDS-1:0] inject,
  input  logic [31:0]       write_data,
  input  logic              update_hit,
  input  logic [31:0]       update_code_rate,
  input  logic [31:0]       update_carrier_rate,
  output channel_state_t    state_next,
  output logic              slot_valid
);

  logic update_apply;

  // A write to the control, rates or code phase of the channel cancels its
  // loop update in the same slot.
  assign update_apply = update_hit & !(inject[FIELD_CONTROL] | inject[FIELD_CARRIER_RATE] |
                                       inject[FIELD_CODE_PHASE] | inject[FIELD_CODE_RATE]);

  always_comb begin
    state_next = state;

    // Loop update
    if (update_apply) begin
      state_next.carrier_rate = state.carrier_rate + update_carrier_rate;
      state_next.code_rate    = state.code_rate + update_code_rate;
    end

    // Ring writes
    if (inject[FIELD_CONTROL]) begin
      state_next.enable    = write_data[0];
      state_next.loop      = write_data[1];
      state_next.dll_shift = write_data[11:8];
      state_next.pll_shift = write_data[15:12];
    end
    if (inject[FIELD_CARRIER_PHASE]) begin
      state_next.carrier_phase = write_data;
    end
    if (inject[FIELD_CARRIER_RATE]) begin
      state_next.carrier_rate = write_data;
    end
    if (inject[FIELD_CODE_PHASE]) begin
      state_next.code_chip          = write_data[11:0];
      state_next.code_frac          = '0;
      state_next.sums               = '0;
      state_next.code_current_valid = 1'b0;
      state_next.code_next_valid    = 1'b0;
    end
    if (inject[FIELD_CODE_RATE]) begin
      state_next.code_rate = write_data;
    end
  end

  assign slot_valid = sample_valid & state_next.enable & state_next.code_current_valid &
                      state_next.code_next_valid;

endmodule
