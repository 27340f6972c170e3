// ----------------------------------------------------------------------------
// prut_tx.sv
// Transmit unit
// ----------------------------------------------------------------------------

module prut_tx
  import prut_pkg::*;
  import prut_tx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        epoch_in,
  output logic [11:0]                 tx_out_i,
  output logic [11:0]                 tx_out_q,
  output logic [3:0]                  tx_out_tag,
  output logic                        tx_out_valid,
  input  logic                        ring_in_reset,
  input  logic                        req_toggle,
  input  logic [15:0]                 req_addr,
  input  logic [31:0]                 req_data,
  output logic                        ack_toggle,
  output logic                        snap_toggle,
  output logic [32:0]                 snap_data,
  input  logic                        snap_ack,
  input  logic [CHANNELS*6-1:0]       cmd_wr_ptr_gray,
  output logic [CHANNELS*6-1:0]       cmd_rd_ptr_gray,
  output logic [CODE_MEMORIES-1:0]    code_en1,
  output logic [CODE_MEMORIES*9-1:0]  code_addr1,
  input  logic [CODE_MEMORIES*32-1:0] code_rdata1,
  output logic                        cmd_en1,
  output logic [8:0]                  cmd_addr1,
  input  logic [31:0]                 cmd_rdata1,
  output logic [23:0]                 frame_gray,
  output logic                        ref_toggle,
  output logic [23:0]                 ref_frame,
  output logic [CHANNELS*16-1:0]      ref_phase,
  output logic [CHANNELS-1:0]         ref_channel_ok,
  output logic [CHANNELS-1:0]         stale
);

  logic                 gated_clk;
  logic                 ring_hold;
  logic                 side_enable;
  logic                 invert;
  logic                 cw;
  logic                 rotation_request;
  logic [FIELDS-1:0]    inject;
  logic [31:0]          write_data;
  logic                 advance;
  logic                 advance_next;
  logic [HEAD_BITS-1:0] head;
  logic [HEAD_BITS-1:0] head_next;
  logic                 running;
  logic                 epoch_accept;
  logic                 epoch_frame;
  logic [23:0]          frame_next;
  logic [7:0]           misaligned;
  logic                 code_take;
  logic [31:0]          code_word;
  logic                 command_take;
  logic [31:0]          command_word;
  logic [15:0]          tail_code_phase;
  logic                 tail_code_current_valid;
  logic                 tail_code_next_valid;
  logic                 tail_command_next_valid;
  logic [7:0]           lookup_phase;
  logic [6:0]           lookup_index;
  logic                 slot_valid;
  logic [HEAD_BITS-1:0] slot_channel;
  logic [CHANNELS-1:0]  enables;
  logic                 ref_valid;

  // -------------------------------------------------- Datapath clock gate ---
  prut_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_mode),
    .gclk        (gated_clk)
  );

  // -------------------------------------------------------- Ungated clock ---
  prut_tx_write u_write (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .ring_in_reset    (ring_in_reset),
    .req_toggle       (req_toggle),
    .req_addr         (req_addr),
    .req_data         (req_data),
    .ack_toggle       (ack_toggle),
    .ring_hold        (ring_hold),
    .side_enable      (side_enable),
    .invert           (invert),
    .cw               (cw),
    .rotation_request (rotation_request),
    .advance_next     (advance_next),
    .head_next        (head_next),
    .inject           (inject),
    .write_data       (write_data)
  );

  prut_tx_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .epoch_in         (epoch_in),
    .side_enable      (side_enable),
    .rotation_request (rotation_request),
    .advance          (advance),
    .advance_next     (advance_next),
    .head             (head),
    .head_next        (head_next),
    .running          (running),
    .epoch_accept     (epoch_accept),
    .epoch_frame      (epoch_frame),
    .frame_next       (frame_next),
    .frame_gray       (frame_gray),
    .misaligned       (misaligned)
  );

  prut_tx_fetch u_fetch (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .ring_hold               (ring_hold),
    .advance                 (advance),
    .advance_next            (advance_next),
    .head                    (head),
    .head_next               (head_next),
    .tail_word_index         (tail_code_phase[15:9]),
    .tail_code_current_valid (tail_code_current_valid),
    .tail_code_next_valid    (tail_code_next_valid),
    .tail_command_next_valid (tail_command_next_valid),
    .slot_channel            (slot_channel),
    .enables                 (enables),
    .code_take               (code_take),
    .code_word               (code_word),
    .command_take            (command_take),
    .command_word            (command_word),
    .cmd_wr_ptr_gray         (cmd_wr_ptr_gray),
    .cmd_rd_ptr_gray         (cmd_rd_ptr_gray),
    .code_en1                (code_en1),
    .code_addr1              (code_addr1),
    .code_rdata1             (code_rdata1),
    .cmd_en1                 (cmd_en1),
    .cmd_addr1               (cmd_addr1),
    .cmd_rdata1              (cmd_rdata1)
  );

  prut_tx_reference u_reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .running          (running),
    .epoch_accept     (epoch_accept),
    .epoch_frame      (epoch_frame),
    .frame_next       (frame_next),
    .head             (head),
    .code_phase_write (inject[FIELD_CODE_PHASE]),
    .slot_valid       (slot_valid),
    .slot_channel     (slot_channel),
    .tail_phase       (tail_code_phase),
    .ref_toggle       (ref_toggle),
    .ref_frame        (ref_frame),
    .ref_phase        (ref_phase),
    .ref_channel_ok   (ref_channel_ok),
    .ref_valid        (ref_valid),
    .stale            (stale)
  );

  prut_tx_status u_status (
    .clk         (clk),
    .rst_n       (rst_n),
    .enables     (enables),
    .misaligned  (misaligned),
    .ref_valid   (ref_valid),
    .running     (running),
    .snap_ack    (snap_ack),
    .snap_toggle (snap_toggle),
    .snap_data   (snap_data)
  );

  // ---------------------------------------------------------- Gated clock ---
  prut_tx_channel u_channel (
    .clk                     (gated_clk),
    .rst_n                   (rst_n),
    .running                 (running),
    .cw                      (cw),
    .head                    (head),
    .inject                  (inject),
    .write_data              (write_data),
    .code_take               (code_take),
    .code_word               (code_word),
    .command_take            (command_take),
    .command_word            (command_word),
    .tail_code_phase         (tail_code_phase),
    .tail_code_current_valid (tail_code_current_valid),
    .tail_code_next_valid    (tail_code_next_valid),
    .tail_command_next_valid (tail_command_next_valid),
    .lookup_phase            (lookup_phase),
    .lookup_index            (lookup_index),
    .slot_valid              (slot_valid),
    .slot_channel            (slot_channel),
    .enables                 (enables)
  );

  prut_tx_pipeline u_pipeline (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst_n        (rst_n),
    .slot_valid   (slot_valid),
    .slot_channel (slot_channel),
    .invert       (invert),
    .lookup_phase (lookup_phase),
    .lookup_index (lookup_index),
    .tx_out_i     (tx_out_i),
    .tx_out_q     (tx_out_q),
    .tx_out_tag   (tx_out_tag),
    .tx_out_valid (tx_out_valid)
  );

endmodule
