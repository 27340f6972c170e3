// ----------------------------------------------------------------------------
// prut_rx_code_fetch.sv
// Code loads and replica word reads on port 0
// ----------------------------------------------------------------------------

module prut_rx_code_fetch
  import prut_pkg::*;
  import prut_rx_pkg::*;
(
  input  logic                        clk,
  input  logic                        gated_clk,
  input  logic                        rst_n,
  input  logic                        advance,
  input  logic                        advance_next,
  input  logic [SLOT_BITS-1:0]        slot,
  input  logic [11:0]                 code_chip,
  input  logic                        half,
  input  logic                        current_valid,
  input  logic                        next_valid,
  input  logic                        load,
  input  logic [1:0]                  load_memory,
  input  logic [8:0]                  load_address,
  input  logic [31:0]                 load_data,
  output logic                        load_taken,
  output logic                        merge_take,
  output logic                        merge_next,
  output logic [31:0]                 merge_word,
  output logic [CODE_MEMORIES-1:0]    code_en0,
  output logic [CODE_MEMORIES-1:0]    code_we0,
  output logic [CODE_MEMORIES*9-1:0]  code_addr0,
  output logic [CODE_MEMORIES*32-1:0] code_wdata0,
  input  logic [CODE_MEMORIES*32-1:0] code_rdata0
);

  // The request and read-word registers run on the gated clock, so they
  // advance with the ring. The request is formed one position ahead of the
  // fetch stage. A read issued at the fetch stage has its word in the
  // wrapper two advances later, at the merge stage.

  logic [SLOT_BITS-1:0]          request_channel;
  logic [6:0]                    word_index;
  logic                          want_d;
  logic [1:0]                    memory_d;
  logic [8:0]                    address_d;
  logic                          want_q;
  logic                          next_q;
  logic [1:0]                    memory_q;
  logic [8:0]                    address_q;
  logic [1:0]                    reset_n_q;
  logic                          reset_seen;
  logic                          read;
  logic [1:0]                    read_memory;
  logic [8:0]                    read_address;
  logic [CODE_MEMORIES-1:0]      read_hit;
  logic [CODE_MEMORIES-1:0]      load_hit;
  logic                          port_read_q;
  logic [CODE_MEMORIES-1:0]      port_en_q;
  logic [CODE_MEMORIES-1:0]      port_we_q;
  logic [CODE_MEMORIES-1:0][8:0] read_address_q;
  logic [1:0]                    issued_q;
  logic [1:0]                    issued_next_q;
  logic [1:0][1:0]               issued_memory_q;

  // --------------------------------------------------------------- Request ---
  // The current word is fetched first.
  assign request_channel = ring_channel(slot, STAGE_FETCH - 1);
  assign word_index      = 7'(late_chip(code_chip, half) >> 5);
  assign want_d          = !(current_valid & next_valid);
  assign memory_d        = request_channel[3:2];
  assign address_d       = {request_channel[1:0], current_valid ? word_index + 1'b1 : word_index};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      want_q    <= 1'b0;
      next_q    <= 1'b0;
      memory_q  <= '0;
      address_q <= '0;
    end else begin
      want_q    <= want_d;
      next_q    <= current_valid;
      memory_q  <= memory_d;
      address_q <= address_d;
    end
  end

  // ------------------------------------------------------------ Port reset ---
  // The port registers carry no asynchronous reset, so the memory inputs
  // change only at clock edges and a reset cannot cut a load short. The
  // enables are cleared while the reset is seen through two stages.
  always_ff @(posedge clk) begin
    reset_n_q <= {reset_n_q[0], rst_n};
  end

  assign reset_seen = !reset_n_q[1];

  // ----------------------------------------------------------- Arbitration ---
  // The port registers are loaded one cycle ahead of the edge at which the
  // ring advances and the memory takes the read. At an advancing edge the
  // request registers change, so their inputs are used.
  assign read         = advance_next & (advance ? want_d : want_q);
  assign read_memory  = advance ? memory_d : memory_q;
  assign read_address = advance ? address_d : address_q;

  // A load waits while a read of its memory is issued, since a running
  // channel must have its word within the visit. Reads of one memory take at
  // most four cycles in a row, so the wait is short.
  for (genvar m = 0; m < CODE_MEMORIES; m++) begin : g_hit
    assign read_hit[m] = read & (read_memory == 2'(m));
    assign load_hit[m] = load & (load_memory == 2'(m)) & !read_hit[m] & !reset_seen;
  end

  assign load_taken = |load_hit;

  // ---------------------------------------------------------------- Port 0 ---
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      port_read_q <= 1'b0;
      port_en_q   <= '0;
      port_we_q   <= '0;
    end else begin
      port_read_q <= read;
      port_en_q   <= read_hit | load_hit;
      port_we_q   <= load_hit;
    end
  end

  // A load takes its address and word straight from the write receiver's
  // registers, which hold them until the next request. The write enable
  // register selects the address, so a reset that meets the arbitration can
  // drop a load but cannot mix its address with a read's.
  for (genvar m = 0; m < CODE_MEMORIES; m++) begin : g_port
    always_ff @(posedge clk) begin
      if (read_hit[m]) begin
        read_address_q[m] <= read_address;
      end
    end

    assign code_en0[m]             = port_en_q[m];
    assign code_we0[m]             = port_we_q[m];
    assign code_addr0[9*m +: 9]    = port_we_q[m] ? load_address : read_address_q[m];
    assign code_wdata0[32*m +: 32] = load_data;
  end

  // ------------------------------------------------------------ Read words ---
  // The read flag is set only for a cycle that ends in an advance, so the
  // gated clock takes it at the edge at which the memory takes the read.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_q        <= '0;
      issued_next_q   <= '0;
      issued_memory_q <= '0;
    end else begin
      issued_q        <= {issued_q[0], port_read_q};
      issued_next_q   <= {issued_next_q[0], next_q};
      issued_memory_q <= {issued_memory_q[0], memory_q};
    end
  end

  assign merge_take = issued_q[1];
  assign merge_next = issued_next_q[1];
  assign merge_word = code_rdata0[32*issued_memory_q[1] +: 32];

endmodule
