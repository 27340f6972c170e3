// ----------------------------------------------------------------------------
// prut_tx_pkg.sv
// Transmit channel state and register fields
// ----------------------------------------------------------------------------

package prut_tx_pkg;

  import prut_pkg::*;

  localparam int HEAD_BITS     = $clog2(CHANNELS);
  localparam int CODE_MEMORIES = 4;

  // Channel register fields, k of 0x0200 + 8c + k
  localparam int FIELDS              = 6;
  localparam int FIELD_CONTROL       = 0;
  localparam int FIELD_CARRIER_PHASE = 1;
  localparam int FIELD_CARRIER_RATE  = 2;
  localparam int FIELD_CARRIER_ACCEL = 3;
  localparam int FIELD_CODE_PHASE    = 4;
  localparam int FIELD_CODE_RATE     = 5;

  localparam logic [11:0] FINAL_CHIP = 12'(CODE_CHIPS - 1);

  // One entry of the channel ring
  typedef struct packed {
    logic [31:0] carrier_phase;
    logic [31:0] carrier_rate;
    logic [23:0] carrier_accel;
    logic [11:0] code_chip;
    logic [31:0] code_frac;
    logic [31:0] code_rate;
    logic [9:0]  bit_period;
    logic [9:0]  bit_chips;
    logic [4:0]  bit_index;
    logic [2:0]  history;
    logic [31:0] code_current;
    logic        code_current_valid;
    logic [31:0] code_next;
    logic        code_next_valid;
    logic [31:0] command_current;
    logic        command_current_valid;
    logic [31:0] command_next;
    logic        command_next_valid;
  } channel_state_t;

endpackage
