// ----------------------------------------------------------------------------
// prut_rx.sv
// Receive side with correlators, dumps, loops and range
// ----------------------------------------------------------------------------

module prut_rx
  import prut_pkg::*;
  import prut_rx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic [7:0]                  rx_in_i,
  input  logic [7:0]                  rx_in_q,
  input  logic                        rx_in_valid,
  input  logic                        ring_in_reset,
  input  logic                        tx_in_reset,
  input  logic                        req_toggle,
  input  logic [15:0]                 req_addr,
  input  logic [31:0]                 req_data,
  output logic                        ack_toggle,
  output logic                        snap_toggle,
  output logic [32:0]                 snap_data,
  input  logic                        snap_ack,
  output logic [CODE_MEMORIES-1:0]    code_en0,
  output logic [CODE_MEMORIES-1:0]    code_we0,
  output logic [CODE_MEMORIES*9-1:0]  code_addr0,
  output logic [CODE_MEMORIES*32-1:0] code_wdata0,
  input  logic [CODE_MEMORIES*32-1:0] code_rdata0,
  output logic                        dump_en0,
  output logic                        dump_we0,
  output logic [7:0]                  dump_addr0,
  output logic [31:0]                 dump_wdata0,
  output logic                        rlog_en0,
  output logic                        rlog_we0,
  output logic [7:0]                  rlog_addr0,
  output logic [31:0]                 rlog_wdata0,
  output logic [15:0]                 dump_bank,
  output logic [7:0]                  rlog_count_gray,
  input  logic [23:0]                 frame_gray,
  input  logic                        ref_toggle,
  input  logic [23:0]                 ref_frame,
  input  logic [CHANNELS*16-1:0]      ref_phase,
  input  logic [CHANNELS-1:0]         ref_channel_ok,
  input  logic [CHANNELS-1:0]         stale
);

  logic                          gated_clk;
  logic                          side_enable;
  logic                          rotation_request;
  logic [FIELDS-1:0]             inject;
  logic [31:0]                   write_data;
  logic                          cancel;
  logic [SLOT_BITS-1:0]          write_channel;
  logic                          load;
  logic [1:0]                    load_memory;
  logic [8:0]                    load_address;
  logic                          load_taken;
  logic [CHANNELS-1:0]           channel_enables;
  logic                          advance;
  logic                          advance_next;
  logic [SLOT_BITS-1:0]          slot;
  logic [SLOT_BITS-1:0]          slot_next;
  logic                          running;
  logic                          sample_valid;
  logic [7:0]                    sample_i;
  logic [7:0]                    sample_q;
  logic [23:0]                   sample_frame;
  logic [23:0]                   last_sample_frame;
  logic [7:0]                    overruns;
  logic [11:0]                   fetch_code_chip;
  logic                          fetch_half;
  logic                          fetch_current_valid;
  logic                          fetch_next_valid;
  logic                          merge_take;
  logic                          merge_next;
  logic [31:0]                   merge_word;
  logic                          ring_dump;
  logic                          dump;
  logic [SLOT_BITS-1:0]          dump_channel;
  logic [SUMS-1:0][SUM_BITS-1:0] dump_sums;
  logic [15:0]                   dump_code_phase;
  logic [7:0]                    dump_count;
  logic                          dump_loop;
  logic [3:0]                    dump_dll_shift;
  logic [3:0]                    dump_pll_shift;
  logic                          range_done;
  logic [SLOT_BITS-1:0]          range_channel;
  logic [31:0]                   range;
  logic                          range_valid;
  logic                          writer_take;
  logic [SLOT_BITS-1:0]          writer_channel;
  logic [SLOT_BITS-1:0]          filter_channel;
  logic [SLOT_BITS-1:0]          select;
  dump_record_t                  record;
  logic                          update_hit;
  logic [31:0]                   update_code_rate;
  logic [31:0]                   update_carrier_rate;
  logic [7:0]                    drops;

  // ---------------------------------------------------------- Ungated clock ---
  prut_rx_write u_write (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_in_reset    (ring_in_reset),
    .req_toggle       (req_toggle),
    .req_addr         (req_addr),
    .req_data         (req_data),
    .ack_toggle       (ack_toggle),
    .side_enable      (side_enable),
    .rotation_request (rotation_request),
    .advance_next     (advance_next),
    .slot_next        (slot_next),
    .inject           (inject),
    .write_data       (write_data),
    .cancel           (cancel),
    .write_channel    (write_channel),
    .load             (load),
    .load_memory      (load_memory),
    .load_address     (load_address),
    .load_taken       (load_taken),
    .channel_enables  (channel_enables)
  );

  prut_rx_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .side_enable       (side_enable),
    .rotation_request  (rotation_request),
    .rx_in_i           (rx_in_i),
    .rx_in_q           (rx_in_q),
    .rx_in_valid       (rx_in_valid),
    .frame_gray        (frame_gray),
    .advance           (advance),
    .advance_next      (advance_next),
    .slot              (slot),
    .slot_next         (slot_next),
    .running           (running),
    .sample_valid      (sample_valid),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .sample_frame      (sample_frame),
    .last_sample_frame (last_sample_frame),
    .overruns          (overruns)
  );

  // ---------------------------------------------------- Datapath clock gate ---
  prut_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_mode),
    .gclk        (gated_clk)
  );

  // ------------------------------------------------------------ Gated clock ---
  prut_rx_channel_ring u_ring (
    .clk                 (gated_clk),
    .rst_n               (rst_n),
    .sample_valid        (sample_valid),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .inject              (inject),
    .write_data          (write_data),
    .update_hit          (update_hit),
    .update_code_rate    (update_code_rate),
    .update_carrier_rate (update_carrier_rate),
    .fetch_code_chip     (fetch_code_chip),
    .fetch_half          (fetch_half),
    .fetch_current_valid (fetch_current_valid),
    .fetch_next_valid    (fetch_next_valid),
    .merge_take          (merge_take),
    .merge_next          (merge_next),
    .merge_word          (merge_word),
    .dump                (ring_dump),
    .dump_sums           (dump_sums),
    .dump_code_phase     (dump_code_phase),
    .dump_count          (dump_count),
    .dump_loop           (dump_loop),
    .dump_dll_shift      (dump_dll_shift),
    .dump_pll_shift      (dump_pll_shift)
  );

  prut_rx_code_fetch u_fetch (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .advance_next  (advance_next),
    .slot          (slot),
    .code_chip     (fetch_code_chip),
    .half          (fetch_half),
    .current_valid (fetch_current_valid),
    .next_valid    (fetch_next_valid),
    .load          (load),
    .load_memory   (load_memory),
    .load_address  (load_address),
    .load_data     (write_data),
    .load_taken    (load_taken),
    .merge_take    (merge_take),
    .merge_next    (merge_next),
    .merge_word    (merge_word),
    .code_en0      (code_en0),
    .code_we0      (code_we0),
    .code_addr0    (code_addr0),
    .code_wdata0   (code_wdata0),
    .code_rdata0   (code_rdata0)
  );

  // ----------------------------------------------------------------- Dumps ---
  // The accumulate stage holds its slot through idle slots and stops, so a
  // dump counts only in a cycle in which the ring advances.
  assign dump         = advance & ring_dump;
  assign dump_channel = ring_channel(slot, STAGE_ACCUMULATE);

  // The writer has the record port first, since it must keep pace with dumps.
  assign select = writer_take ? writer_channel : filter_channel;

  prut_rx_dump_store u_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .dump            (dump),
    .dump_channel    (dump_channel),
    .dump_sums       (dump_sums),
    .dump_code_phase (dump_code_phase),
    .dump_count      (dump_count),
    .dump_dll_shift  (dump_dll_shift),
    .dump_pll_shift  (dump_pll_shift),
    .range_done      (range_done),
    .range_channel   (range_channel),
    .range           (range),
    .range_valid     (range_valid),
    .select          (select),
    .record          (record)
  );

  prut_rx_dump_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .dump          (dump),
    .dump_channel  (dump_channel),
    .range_done    (range_done),
    .range_channel (range_channel),
    .take          (writer_take),
    .take_channel  (writer_channel),
    .record        (record),
    .dump_en0      (dump_en0),
    .dump_we0      (dump_we0),
    .dump_addr0    (dump_addr0),
    .dump_wdata0   (dump_wdata0),
    .dump_bank     (dump_bank)
  );

  prut_rx_range u_range (
    .clk               (clk),
    .rst_n             (rst_n),
    .tx_in_reset       (tx_in_reset),
    .ref_toggle        (ref_toggle),
    .ref_frame         (ref_frame),
    .ref_phase         (ref_phase),
    .ref_channel_ok    (ref_channel_ok),
    .stale             (stale),
    .slot              (slot),
    .slot_next         (slot_next),
    .sample_frame      (sample_frame),
    .last_sample_frame (last_sample_frame),
    .dump              (dump),
    .dump_channel      (dump_channel),
    .dump_code_phase   (dump_code_phase),
    .range_done        (range_done),
    .range_channel     (range_channel),
    .range             (range),
    .range_valid       (range_valid),
    .rlog_en0          (rlog_en0),
    .rlog_we0          (rlog_we0),
    .rlog_addr0        (rlog_addr0),
    .rlog_wdata0       (rlog_wdata0),
    .rlog_count_gray   (rlog_count_gray)
  );

  prut_rx_loop_filter u_loop (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .dump                (dump),
    .dump_channel        (dump_channel),
    .dump_loop           (dump_loop),
    .cancel              (cancel),
    .cancel_channel      (write_channel),
    .grant               (!writer_take),
    .select              (filter_channel),
    .early_i             (record.sums[SUM_EI]),
    .early_q             (record.sums[SUM_EQ]),
    .prompt_i            (record.sums[SUM_PI][19:8]),
    .prompt_q            (record.sums[SUM_PQ][19:8]),
    .late_i              (record.sums[SUM_LI]),
    .late_q              (record.sums[SUM_LQ]),
    .dll_shift           (record.dll_shift),
    .pll_shift           (record.pll_shift),
    .advance_next        (advance_next),
    .slot_next           (slot_next),
    .update_hit          (update_hit),
    .update_code_rate    (update_code_rate),
    .update_carrier_rate (update_carrier_rate),
    .drops               (drops)
  );

  // ---------------------------------------------------------------- Status ---
  prut_rx_status u_status (
    .clk             (clk),
    .rst_n           (rst_n),
    .channel_enables (channel_enables),
    .overruns        (overruns),
    .drops           (drops),
    .running         (running),
    .snap_toggle     (snap_toggle),
    .snap_data       (snap_data),
    .snap_ack        (snap_ack)
  );

endmodule
