// ----------------------------------------------------------------------------
// prut_rx_dump_store.sv
// Dump holding registers of every receive channel
// ----------------------------------------------------------------------------

module prut_rx_dump_store
  import prut_pkg::*;
  import prut_rx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          dump,
  input  logic [SLOT_BITS-1:0]          dump_channel,
  input  logic [SUMS-1:0][SUM_BITS-1:0] dump_sums,
  input  logic [15:0]                   dump_code_phase,
  input  logic [7:0]                    dump_count,
  input  logic [3:0]                    dump_dll_shift,
  input  logic [3:0]                    dump_pll_shift,
  input  logic                          range_done,
  input  logic [SLOT_BITS-1:0]          range_channel,
  input  logic [31:0]                   range,
  input  logic                          range_valid,
  input  logic [SLOT_BITS-1:0]          select,
  output dump_record_t                  record
);

  // The sums, code phase and shifts are written in the dump cycle, and the
  // range two cycles later, when the range pipeline has formed it. Each
  // write condition of each channel has a clock gate of its own, so every
  // record register is clocked only in the cycle that writes it.

  dump_record_t [CHANNELS-1:0] records;
  logic [CHANNELS-1:0]         dump_clk;
  logic [CHANNELS-1:0]         range_clk;

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    logic [SUMS-1:0][SUM_BITS-1:0] sums_q;
    logic [15:0]                   code_phase_q;
    logic [7:0]                    sequence_number_q;
    logic [3:0]                    dll_shift_q;
    logic [3:0]                    pll_shift_q;
    logic [31:0]                   range_q;
    logic                          range_valid_q;

    // -------------------------------------------------------- Bank gates ---
    prut_bank_gate u_dump_gate (
      .clk         (clk),
      .enable      (dump & (dump_channel == SLOT_BITS'(c))),
      .test_enable (test_mode),
      .gclk        (dump_clk[c])
    );

    prut_bank_gate u_range_gate (
      .clk         (clk),
      .enable      (range_done & (range_channel == SLOT_BITS'(c))),
      .test_enable (test_mode),
      .gclk        (range_clk[c])
    );

    // -------------------------------------------------------- Dump fields ---
    always_ff @(posedge dump_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        sums_q            <= '0;
        code_phase_q      <= '0;
        sequence_number_q <= '0;
        dll_shift_q       <= '0;
        pll_shift_q       <= '0;
      end else begin
        sums_q            <= dump_sums;
        code_phase_q      <= dump_code_phase;
        sequence_number_q <= dump_count;
        dll_shift_q       <= dump_dll_shift;
        pll_shift_q       <= dump_pll_shift;
      end
    end

    // ------------------------------------------------------- Range fields ---
    always_ff @(posedge range_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        range_q       <= '0;
        range_valid_q <= 1'b0;
      end else begin
        range_q       <= range;
        range_valid_q <= range_valid;
      end
    end

    assign records[c].sums            = sums_q;
    assign records[c].code_phase      = code_phase_q;
    assign records[c].sequence_number = sequence_number_q;
    assign records[c].dll_shift       = dll_shift_q;
    assign records[c].pll_shift       = pll_shift_q;
    assign records[c].range           = range_q;
    assign records[c].range_valid     = range_valid_q;
  end

  assign record = records[select];

endmodule
