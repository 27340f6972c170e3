// ----------------------------------------------------------------------------
// prut_rx_code_fetch.sv
// Code loads and replica word reads on port 0
// ----------------------------------------------------------------------------

module prut_rx_code_fetch
  import prut_pkg::*;
  import prut_rx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        advance,
  input  logic [SLOT_BITS-1:0]        slot,
  input  logic [11:0]                 code_chip,
  input  logic                        half,
  input  logic                        current_valid,
  input  logic                        next_valid,
  input  logic                        load,
  input  logic [1:0]                  load_memory,
  input  logic [8:0]                  load_address,
  input  logic [31:0]                 load_data,
  output logic                        merge_take,
  output logic                        merge_next,
  output logic [31:0]                 merge_word,
  output logic [CODE_MEMORIES-1:0]    code_en0,
  output logic [CODE_MEMORIES-1:0]    code_we0,
  output logic [CODE_MEMORIES*9-1:0]  code_addr0,
  output logic [CODE_MEMORIES*32-1:0] code_wdata0,
  input  logic [CODE_MEMORIES*32-1:0] code_rdata0
);

  // Every register here runs on the gated clock, so it advances with the
  // ring. The request is formed one position ahead of the fetch stage, which
  // keeps the memory inputs close to registers. A read issued at the fetch
  // stage has its word in the wrapper two advances later, at the merge stage.

  logic [SLOT_BITS-1:0] request_channel;
  logic [6:0]           word_index;
  logic                 want_q;
  logic                 next_q;
  logic [1:0]           memory_q;
  logic [8:0]           address_q;
  logic                 issue;
  logic [1:0]           issued_q;
  logic [1:0]           issued_next_q;
  logic [1:0][1:0]      issued_memory_q;

  // --------------------------------------------------------------- Request ---
  // The current word is fetched first.
  assign request_channel = ring_channel(slot, STAGE_FETCH - 1);
  assign word_index      = 7'(late_chip(code_chip, half) >> 5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      want_q    <= 1'b0;
      next_q    <= 1'b0;
      memory_q  <= '0;
      address_q <= '0;
    end else begin
      want_q    <= !(current_valid & next_valid);
      next_q    <= current_valid;
      memory_q  <= request_channel[3:2];
      address_q <= {request_channel[1:0], current_valid ? word_index + 1'b1 : word_index};
    end
  end

  // ----------------------------------------------------------------- Issue ---
  // A code load takes the port, and the channel reads again at its next visit.
  assign issue = want_q & advance & !(load & (load_memory == memory_q));

  for (genvar m = 0; m < CODE_MEMORIES; m++) begin : g_port
    logic load_hit;
    logic read_hit;

    assign load_hit = load & (load_memory == 2'(m));
    assign read_hit = issue & (memory_q == 2'(m));

    assign code_en0[m]             = load_hit | read_hit;
    assign code_we0[m]             = load_hit;
    assign code_addr0[9*m +: 9]    = load_hit ? load_address : address_q;
    assign code_wdata0[32*m +: 32] = load_data;
  end

  // ------------------------------------------------------------ Read words ---
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_q        <= '0;
      issued_next_q   <= '0;
      issued_memory_q <= '0;
    end else begin
      issued_q        <= {issued_q[0], issue};
      issued_next_q   <= {issued_next_q[0], next_q};
      issued_memory_q <= {issued_memory_q[0], memory_q};
    end
  end

  assign merge_take = issued_q[1];
  assign merge_next = issued_next_q[1];
  assign merge_word = code_rdata0[32*issued_memory_q[1] +: 32];

endmodule
