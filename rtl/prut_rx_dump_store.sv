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
  // range two cycles later, when the range pipeline has formed it.

  dump_record_t [CHANNELS-1:0] records_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records_q <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (dump & (dump_channel == SLOT_BITS'(c))) begin
          records_q[c].sums            <= dump_sums;
          records_q[c].code_phase      <= dump_code_phase;
          records_q[c].sequence_number <= dump_count;
          records_q[c].dll_shift       <= dump_dll_shift;
          records_q[c].pll_shift       <= dump_pll_shift;
        end
        if (range_done & (range_channel == SLOT_BITS'(c))) begin
          records_q[c].range       <= range;
          records_q[c].range_valid <= range_valid;
        end
      end
    end
  end

  assign record = records_q[select];

endmodule
