// ----------------------------------------------------------------------------
// prut_tx_fetch.sv
// Code and command word fetch through return buffers
// ----------------------------------------------------------------------------

module prut_tx_fetch
  import prut_pkg::*;
  import prut_tx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ring_hold,
  input  logic                          advance,
  input  logic                          advance_next,
  input  logic [HEAD_BITS-1:0]          head,
  input  logic [HEAD_BITS-1:0]          head_next,
  input  logic [6:0]                    tail_word_index,
  input  logic                          tail_code_current_valid,
  input  logic                          tail_code_next_valid,
  input  logic                          tail_command_next_valid,
  input  logic [HEAD_BITS-1:0]          slot_channel,
  input  logic [CHANNELS-1:0]           enables,
  output logic                          code_take,
  output logic [31:0]                   code_word,
  output logic                          command_take,
  output logic [31:0]                   command_word,
  input  logic [CHANNELS*6-1:0]         cmd_wr_ptr_gray,
  output logic [CHANNELS*6-1:0]         cmd_rd_ptr_gray,
  output logic [CODE_MEMORIES-1:0]      code_en1,
  output logic [CODE_MEMORIES*9-1:0]    code_addr1,
  input  logic [CODE_MEMORIES*32-1:0]   code_rdata1,
  output logic                          cmd_en1,
  output logic [8:0]                    cmd_addr1,
  input  logic [31:0]                   cmd_rdata1
);

  // Words are taken in at the head (T0) and reads are issued from the tail
  // (T1) one cycle later, so a buffer freed at the head can serve the same
  // or a later channel, in the order the channels reach the head. The
  // wrapper's read register holds the word until it is taken in.

  localparam int MEMORY_BITS = $clog2(CODE_MEMORIES);

  logic                                 visit_q;
  logic [CODE_MEMORIES-1:0]             code_busy_q;
  logic [CODE_MEMORIES-1:0]             code_en_q;
  logic [CODE_MEMORIES-1:0][8:0]        code_addr_q;
  logic                                 code_take_q;
  logic                                 command_busy_q;
  logic                                 command_en_q;
  logic                                 command_read_q;
  logic [8:0]                           command_addr_q;
  logic [5:0]                           command_next_gray_q;
  logic                                 command_take_q;
  logic [CHANNELS-1:0][5:0]             read_gray_q;
  logic [CHANNELS-1:0][5:0]             write_gray_sync;
  logic [CHANNELS-1:0][5:0]             write_gray_q;
  logic [MEMORY_BITS-1:0]               slot_memory;
  logic [MEMORY_BITS-1:0]               head_memory;
  logic [MEMORY_BITS-1:0]               next_memory;
  logic                                 code_issue;
  logic [6:0]                           code_word_index;
  logic [5:0]                           read_gray;
  logic [5:0]                           read_binary;
  logic [5:0]                           read_binary_next;
  logic                                 words_waiting;
  logic                                 command_issue;

  assign slot_memory = MEMORY_BITS'(slot_channel >> 2);
  assign head_memory = MEMORY_BITS'(head >> 2);
  assign next_memory = MEMORY_BITS'(head_next >> 2);

  // The tail holds a newly updated slot in the cycle after an advance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_q <= 1'b0;
    end else begin
      visit_q <= advance;
    end
  end

  // ----------------------------------------------------------- Code words ---
  // Only enabled channels read, so a code load into a disabled channel never
  // meets a read. The current word is fetched first.
  assign code_issue      = visit_q & enables[slot_channel] & !code_busy_q[slot_memory] &
                           !(tail_code_current_valid & tail_code_next_valid);
  assign code_word_index = tail_code_current_valid ? tail_word_index + 1'b1 : tail_word_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_busy_q <= '0;
      code_en_q   <= '0;
      code_addr_q <= '0;
      code_take_q <= 1'b0;
    end else begin
      code_en_q <= '0;
      if (code_take_q) begin
        code_busy_q[head_memory] <= 1'b0;
      end
      if (code_issue) begin
        code_busy_q[slot_memory] <= 1'b1;
        code_en_q[slot_memory]   <= 1'b1;
        code_addr_q[slot_memory] <= {slot_channel[1:0], code_word_index};
      end
      code_take_q <= advance_next & code_busy_q[next_memory] &
                     (code_addr_q[next_memory][8:7] == head_next[1:0]);
    end
  end

  assign code_word = code_rdata1[32*head_memory +: 32];

  // ------------------------------------------------------- Write pointers ---
  // A third stage lets the ring's in-reset flag, which has two, arrive before
  // a pointer that the ring reset has cleared.
  prut_sync2 #(
    .WIDTH (CHANNELS * 6)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_wr_ptr_gray),
    .q     (write_gray_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray_q <= '0;
    end else begin
      write_gray_q <= write_gray_sync;
    end
  end

  // -------------------------------------------------------- Command words ---
  assign read_gray = read_gray_q[slot_channel];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      read_binary[i] = ^(read_gray >> i);
    end
  end

  assign read_binary_next = read_binary + 1'b1;
  assign words_waiting    = !ring_hold & (write_gray_q[slot_channel] != read_gray);
  assign command_issue    = visit_q & !command_busy_q & !tail_command_next_valid & words_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_busy_q      <= 1'b0;
      command_en_q        <= 1'b0;
      command_read_q      <= 1'b0;
      command_addr_q      <= '0;
      command_next_gray_q <= '0;
      command_take_q      <= 1'b0;
    end else begin
      command_en_q   <= command_issue;
      command_read_q <= command_en_q;
      if (command_take_q) begin
        command_busy_q <= 1'b0;
      end
      if (command_issue) begin
        command_busy_q      <= 1'b1;
        command_addr_q      <= {4'(slot_channel), read_binary[4:0]};
        command_next_gray_q <= read_binary_next ^ (read_binary_next >> 1);
      end
      command_take_q <= advance_next & command_busy_q & (command_addr_q[8:5] == 4'(head_next));
    end
  end

  // The read pointer advances in the cycle after the memory read, and is held
  // at zero while the ring is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gray_q <= '0;
    end else if (ring_hold) begin
      read_gray_q <= '0;
    end else if (command_read_q) begin
      read_gray_q[command_addr_q[8:5]] <= command_next_gray_q;
    end
  end

  assign command_word = cmd_rdata1;

  // -------------------------------------------------------------- Outputs ---
  assign code_take       = code_take_q;
  assign command_take    = command_take_q;
  assign code_en1        = code_en_q;
  assign code_addr1      = code_addr_q;
  assign cmd_en1         = command_en_q;
  assign cmd_addr1       = command_addr_q;
  assign cmd_rd_ptr_gray = read_gray_q;

endmodule
