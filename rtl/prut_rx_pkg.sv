// ----------------------------------------------------------------------------
// prut_rx_pkg.sv
// Receive channel state, dump record and ring positions
// ----------------------------------------------------------------------------

package prut_rx_pkg;

  import prut_pkg::*;

  localparam int SLOTS         = 16;
  localparam int SLOT_BITS     = 4;
  localparam int CODE_MEMORIES = 4;
  localparam int SUMS          = 6;
  localparam int SUM_BITS      = 20;
  localparam int WIPE_BITS     = 7;

  // Channel register fields, k of 0x0300 + 8c + k
  localparam int FIELDS              = 5;
  localparam int FIELD_CONTROL       = 0;
  localparam int FIELD_CARRIER_PHASE = 1;
  localparam int FIELD_CARRIER_RATE  = 2;
  localparam int FIELD_CODE_PHASE    = 3;
  localparam int FIELD_CODE_RATE     = 4;

  // Sums in dump word order
  localparam int SUM_EI = 0;
  localparam int SUM_EQ = 1;
  localparam int SUM_PI = 2;
  localparam int SUM_PQ = 3;
  localparam int SUM_LI = 4;
  localparam int SUM_LQ = 5;

  localparam logic [11:0] LAST_CHIP = 12'(CODE_CHIPS - 1);

  // ----------------------------------------------------------- Ring positions ---
  localparam int STAGE_NCO        = 1;
  localparam int STAGE_REPLICA    = 2;
  localparam int STAGE_PRODUCT    = 3;
  localparam int STAGE_ACCUMULATE = 5;

  // A code word read at the fetch stage is taken from the wrapper's read
  // register two ring steps later, at the merge stage. The register keeps it
  // only until the next read of the same memory, so those two steps must not
  // straddle the idle slots or a stop while the next channel reads the same
  // memory. The fetch stage is therefore placed where the channel of the last
  // slot before the idle slots is the first of its memory's four.
  localparam int STAGE_FETCH = 4 + ((CHANNELS + 3) % 4);
  localparam int STAGE_MERGE = STAGE_FETCH + 2;

  // --------------------------------------------------------------- Channel ---
  typedef struct packed {
    logic                          enable;
    logic                          loop;
    logic [3:0]                    dll_shift;
    logic [3:0]                    pll_shift;
    logic [31:0]                   carrier_phase;
    logic [31:0]                   carrier_rate;
    logic [11:0]                   code_chip;
    logic [31:0]                   code_frac;
    logic [31:0]                   code_rate;
    logic [SUMS-1:0][SUM_BITS-1:0] sums;
    logic [31:0]                   code_current;
    logic                          code_current_valid;
    logic [31:0]                   code_next;
    logic                          code_next_valid;
    logic [7:0]                    dump_count;
  } channel_state_t;

  // Dump holding register of one channel
  typedef struct packed {
    logic [SUMS-1:0][SUM_BITS-1:0] sums;
    logic [15:0]                   code_phase;
    logic [7:0]                    sequence_number;
    logic [3:0]                    dll_shift;
    logic [3:0]                    pll_shift;
    logic [31:0]                   range;
    logic                          range_valid;
  } dump_record_t;

  // ------------------------------------------------------------- Functions ---
  // Channel at a ring position in a slot in which the ring advances
  function automatic logic [SLOT_BITS-1:0] ring_channel(input logic [SLOT_BITS-1:0] slot,
                                                        input int position);
    logic [SLOT_BITS:0] lifted;
    lifted = {1'b0, slot} + (SLOT_BITS + 1)'(CHANNELS - position);
    if (lifted >= (SLOT_BITS + 1)'(CHANNELS)) begin
      lifted = lifted - (SLOT_BITS + 1)'(CHANNELS);
    end
    return lifted[SLOT_BITS-1:0];
  endfunction

  // Chip of the late replica, which lies half a chip behind the code phase
  function automatic logic [11:0] late_chip(input logic [11:0] chip, input logic half);
    logic [11:0] late;
    if (half) begin
      late = chip;
    end else if (chip == '0) begin
      late = LAST_CHIP;
    end else begin
      late = chip - 1'b1;
    end
    return late;
  endfunction

endpackage
