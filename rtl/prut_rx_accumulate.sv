// ----------------------------------------------------------------------------
// prut_rx_accumulate.sv
// Early, prompt and late accumulators of one slot
// ----------------------------------------------------------------------------

module prut_rx_accumulate
  import prut_rx_pkg::*;
(
  input  logic                          valid,
  input  logic                          dump,
  input  logic                          early,
  input  logic                          prompt,
  input  logic                          late,
  input  logic [WIPE_BITS-1:0]          wipe_i,
  input  logic [WIPE_BITS-1:0]          wipe_q,
  input  logic [SUMS-1:0][SUM_BITS-1:0] sums,
  output logic [SUMS-1:0][SUM_BITS-1:0] sums_next
);

  // A code bit of 1 negates the term. The negation is folded into the adder
  // as an inverted term with a carry in, so each sum takes one 20-bit
  // addition and a choice of add, restart or hold.

  logic [SUMS-1:0]                chip;
  logic [SUMS-1:0][WIPE_BITS-1:0] wipe;

  assign chip = {late, late, prompt, prompt, early, early};
  assign wipe = {wipe_q, wipe_i, wipe_q, wipe_i, wipe_q, wipe_i};

  for (genvar k = 0; k < SUMS; k++) begin : g_sum
    logic [WIPE_BITS-1:0] flipped;
    logic [SUM_BITS-1:0]  term;
    logic [SUM_BITS-1:0]  base;

    assign flipped = wipe[k] ^ {WIPE_BITS{chip[k]}};
    assign term    = {{(SUM_BITS - WIPE_BITS){flipped[WIPE_BITS-1]}}, flipped};
    assign base    = dump ? '0 : sums[k];

    assign sums_next[k] = valid ? base + term + SUM_BITS'(chip[k]) : sums[k];
  end

endmodule
