// ----------------------------------------------------------------------------
// prut_rcg_tb.sv
// Self-checking testbench of the Prut-RCG top level
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module prut_rcg_tb;

  import prut_pkg::*;
  import prut_tables_pkg::*;
  import prut_rcg_model_pkg::*;
  import prut_rcg_tb_pkg::*;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam realtime RX_PERIOD   = 13.020;
  localparam realtime RING_PERIOD = 50.0;
  localparam realtime TX_START    = 1.000;
  localparam realtime RX_START    = 2.300;
  localparam realtime RING_START  = 4.100;

  // A posted write reaches its domain within WRITE_RECEIVE_NS of its flit:
  // five ring stages, the three-stage synchronizer and one cycle. The other
  // bounds follow in the same way from the synchronizer depths.
  localparam realtime WRITE_RECEIVE_NS     = 400.0;
  localparam realtime COMMAND_VISIBLE_NS   = 450.0;
  localparam realtime REFERENCE_ARRIVAL_NS = 400.0;
  localparam realtime SNAPSHOT_NS          = 1500.0;
  localparam realtime DUMP_WRITTEN_NS      = 3000.0;
  localparam int      BUSY_LIMIT           = 40;
  localparam int      MODEL_LAG            = 96;
  localparam int      GRID                 = 16;

  localparam bit [31:0] TX_CODE_RATE_NOMINAL = 32'd858993459;
  localparam bit [31:0] RX_CODE_RATE_NOMINAL = 32'd915364741;
  localparam bit [31:0] RX_CODE_RATE_FAST    = 32'd3865470566;

  // Own signal level of loop channels 11 and 14 in the loop run, and the lead
  // of the channel 13 write there ahead of the grid edge of its round. The
  // write reaches the receiver about 110 ns after its flit, so it lands in
  // the middle of the span that ends at channel 13's slot.
  localparam int        LOOP_SIGNAL          = 30;
  localparam realtime   LOOP_AIM_NS          = 57.0;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  // Two-state clocks, so that a four-state simulator sees no falling edge at
  // time zero and every sampling block starts on the first real edge
  bit                     tx_clk;
  logic                   tx_rst_n;
  logic [11:0]            tx_out_i;
  logic [11:0]            tx_out_q;
  logic [3:0]             tx_out_tag;
  logic                   tx_out_valid;
  bit                     rx_clk;
  logic                   rx_rst_n;
  logic [7:0]             rx_in_i;
  logic [7:0]             rx_in_q;
  logic                   rx_in_valid;
  bit                     ring_clk;
  logic                   ring_rst_n;
  logic                   ring_in_valid;
  logic                   ring_in_write;
  logic                   ring_in_done;
  logic                   ring_in_error;
  logic [15:0]            ring_in_addr;
  logic [31:0]            ring_in_data;
  logic                   ring_out_valid;
  logic                   ring_out_write;
  logic                   ring_out_done;
  logic                   ring_out_error;
  logic [15:0]            ring_out_addr;
  logic [31:0]            ring_out_data;
  logic                   epoch_in;
  bit                     scan_clk;
  logic                   scan_en;
  bit                     test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  prut_rcg dut (
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .tx_out_i       (tx_out_i),
    .tx_out_q       (tx_out_q),
    .tx_out_tag     (tx_out_tag),
    .tx_out_valid   (tx_out_valid),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_in_i        (rx_in_i),
    .rx_in_q        (rx_in_q),
    .rx_in_valid    (rx_in_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_done   (ring_in_done),
    .ring_in_error  (ring_in_error),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_done  (ring_out_done),
    .ring_out_error (ring_out_error),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .epoch_in       (epoch_in),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime tx_period;
  longint  tx_edge;
  longint  rx_edge;
  longint  ring_edge;

  initial begin
    tx_period = 12.218;
    void'($value$plusargs("period_ns=%f", tx_period));
    tx_clk  = 1'b0;
    tx_edge = 0;
    #(TX_START);
    forever begin
      tx_clk = 1'b1;
      tx_edge++;
      #(tx_period / 2.0);
      tx_clk = 1'b0;
      #(tx_period / 2.0);
    end
  end

  initial begin
    rx_clk  = 1'b0;
    rx_edge = 0;
    #(RX_START);
    forever begin
      rx_clk = 1'b1;
      rx_edge++;
      #(RX_PERIOD / 2.0);
      rx_clk = 1'b0;
      #(RX_PERIOD / 2.0);
    end
  end

  // ring_clk stands low while the capture section clocks the ring from
  // scan_clk
  bit ring_clock_on;

  initial begin
    ring_clk      = 1'b0;
    ring_edge     = 0;
    ring_clock_on = 1'b1;
    #(RING_START);
    forever begin
      if (ring_clock_on) begin
        ring_clk = 1'b1;
        ring_edge++;
      end
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // scan_clk moves only in the capture section, test_mode also at power-on
  initial scan_clk = 1'b0;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  function automatic realtime tx_time(longint at_edge);
    return TX_START + real'(at_edge - 1) * tx_period;
  endfunction

  function automatic realtime rx_time(longint at_edge);
    return RX_START + real'(at_edge - 1) * RX_PERIOD;
  endfunction

  function automatic realtime ring_time(longint at_edge);
    return RING_START + real'(at_edge - 1) * RING_PERIOD;
  endfunction

  // First tx edge at or after time t
  function automatic longint tx_edge_from(realtime t);
    if (t <= TX_START) return 1;
    return longint'($ceil((t - TX_START) / tx_period)) + 1;
  endfunction

  function automatic longint picoseconds(realtime t);
    return longint'(t * 1000.0);
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================

  string test_name;
  int    misses;
  int    tx_mismatches;
  int    ring_mismatches;
  int    printed;

  function automatic void miss(string text, bit always_print = 1'b0);
    misses++;
    if (printed < 200 || always_print) begin
      printed++;
      $display("MISS %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic string sample_text(tx_sample_t s);
    return $sformatf("valid %0d tag %0d i %0d q %0d", s.valid, s.tag, $signed(s.i), $signed(s.q));
  endfunction

  // ==========================================================================
  // Models
  // ==========================================================================

  prut_code_book    book;
  prut_tx_predictor tx_model;
  prut_rx_model     rx_model;

  initial begin
    book = new();
    for (int c = 0; c < CHANNELS; c++) book.generate_code(c, 32'h1357_9BDF + 32'h9E37_79B9 * c);
    tx_model = new(book);
    rx_model = new(book);
  end

  // ==========================================================================
  // Transmit port
  // ==========================================================================

  bit         tx_check_on;
  bit         tx_channel_missed [CHANNELS + 1];
  tx_sample_t tx_observed [256];
  bit         tx_unknown [256];
  bit         tx_epoch_level [256];

  // Reset of the transmit domain, as the model must follow it
  bit         tx_reset_pending;
  longint     tx_reset_edge;
  longint     tx_flush_from;

  // Pin history of each channel, feeding the receive side
  realtime    history_time [CHANNELS][32];
  int         history_i [CHANNELS][32];
  int         history_q [CHANNELS][32];
  int         history_count [CHANNELS];

  // Statistics
  longint     latency_from;
  longint     pin_first [CHANNELS];
  longint     window_from;
  longint     window_to;
  longint     window_valid;

  // Scheduled epochs
  longint     epoch_start [$];
  int         epoch_length [$];
  bit         epoch_drive;

  assign epoch_in = epoch_drive;

  initial begin
    tx_check_on      = 1'b0;
    tx_reset_pending = 1'b0;
    tx_reset_edge    = 0;
    tx_flush_from    = 0;
    latency_from     = -1;
    window_from      = -1;
    window_to        = -1;
    window_valid     = 0;
    epoch_drive      = 1'b0;
    foreach (tx_observed[n]) begin
      tx_observed[n]    = '0;
      tx_unknown[n]     = 1'b0;
      tx_epoch_level[n] = 1'b0;
    end
    foreach (tx_channel_missed[c]) tx_channel_missed[c] = 1'b0;
    foreach (history_count[c]) begin
      history_count[c] = 0;
      pin_first[c]     = -1;
    end
  end

  function automatic bit epoch_high(longint at_edge);
    foreach (epoch_start[n]) begin
      if (at_edge >= epoch_start[n] && at_edge < epoch_start[n] + epoch_length[n]) return 1;
    end
    return 0;
  endfunction

  function automatic void schedule_epoch(longint at_edge, int length = 1);
    if (at_edge <= tx_edge + 1) miss($sformatf("bench: epoch at edge %0d scheduled too late", at_edge));
    epoch_start.push_back(at_edge);
    epoch_length.push_back(length);
  endfunction

  always @(negedge tx_clk) begin
    longint e;
    longint next;
    bit     level;
    int     c;
    int     n;
    e = tx_edge;

    // Output loaded at edge e
    tx_unknown[e % 256]  = $isunknown({tx_out_valid, tx_out_tag, tx_out_i, tx_out_q});
    tx_observed[e % 256] = {tx_out_valid, tx_out_tag, tx_out_i, tx_out_q};
    if (tx_out_valid === 1'b1 && !tx_unknown[e % 256]) begin
      c = int'(tx_out_tag);
      n = (c < CHANNELS) ? history_count[c] % 32 : 0;
      if (c < CHANNELS) begin
        history_time[c][n] = $realtime;
        history_i[c][n]    = int'($signed(tx_out_i));
        history_q[c][n]    = int'($signed(tx_out_q));
        history_count[c]++;
      end
    end

    // Epoch for the next edge
    next  = e + 1;
    level = epoch_high(next);
    epoch_drive                 <= level;
    tx_epoch_level[next % 256]   = level;
    while (epoch_start.size() > 0 && epoch_start[0] + epoch_length[0] < e - 8) begin
      void'(epoch_start.pop_front());
      void'(epoch_length.pop_front());
    end

    if (tx_check_on && e > MODEL_LAG) tx_check(e - MODEL_LAG);
  end

  // The model runs MODEL_LAG edges behind the pins, so that every ring write
  // and push is known to it before the slots in which it can act.
  function automatic void tx_check(longint slot);
    tx_sample_t observed;
    tx_sample_t expected;
    bit         match;
    int         c;

    observed = tx_observed[(slot + 9) % 256];
    if (tx_reset_pending && slot > tx_reset_edge) begin
      tx_model.reset(tx_reset_edge);
      tx_reset_pending = 1'b0;
    end
    if (slot + 9 >= tx_flush_from && slot <= tx_reset_edge) begin
      if (observed != '0 || tx_unknown[(slot + 9) % 256]) begin
        miss($sformatf("tx edge %0d during reset: %s", slot + 9, sample_text(observed)));
      end
      return;
    end

    if (tx_unknown[(slot + 9) % 256]) begin
      miss($sformatf("tx output unknown at edge %0d", slot + 9));
    end

    expected = tx_model.step(slot, tx_epoch_level[slot % 256], observed, match);
    if (!match) begin
      prut_tx_model m;
      int           head_channel;
      m            = tx_model.main();
      head_channel = m.running_at(slot) ? m.head(slot) : CHANNELS;
      tx_mismatches++;
      if (tx_mismatches <= 4 || !tx_channel_missed[head_channel]) begin
        tx_channel_missed[head_channel] = 1'b1;
        miss($sformatf("tx slot at edge %0d (frame %0d, head %0d), output edge %0d: expected %s, seen %s",
                       slot, (slot - m.frame_origin) / CHANNELS, m.head(slot), slot + 9,
                       sample_text(expected), sample_text(observed)));
      end
    end

    watch_invert(slot, observed);

    // Latency and throughput from the pins
    if (latency_from >= 0 && slot + 9 > latency_from && observed.valid) begin
      c = int'(observed.tag);
      if (c < CHANNELS && pin_first[c] < 0) pin_first[c] = slot + 9;
    end
    if (window_from >= 0 && slot + 9 >= window_from && slot + 9 < window_to && observed.valid) window_valid++;
  endfunction

  // ==========================================================================
  // Receive port
  // ==========================================================================

  bit      grid_on;
  longint  grid_next;
  longint  grid_slot;
  longint  grid_quiet_until;
  longint  extra_edges [$];
  bit      rx_measure_on;
  longint  rx_measure_from_slot;
  realtime rx_measure_from;
  longint  rx_measure_count [CHANNELS];
  real     rx_rate_measured;

  // Signal plan
  bit        feed_tx [CHANNELS];
  realtime   feed_delay;
  int        own_count;
  int        own_code [8];
  bit [11:0] own_chip [8];
  bit [31:0] own_frac [8];
  bit [31:0] own_step [8];
  bit [31:0] own_phase [8];
  bit [31:0] own_rate [8];
  int        own_amplitude [8];
  bit [31:0] noise_state;

  // Next rx edge and its pin values
  longint    feed_next;
  bit        feed_valid;
  bit [7:0]  feed_i;
  bit [7:0]  feed_q;

  // Ring writes waiting to enter the receive model. A write received by
  // time t is injected at the latest in the first round whose slot of its
  // channel starts after t, counted from the sample of the round.
  int        rx_write_channel [$];
  int        rx_write_index [$];
  bit [31:0] rx_write_data [$];
  realtime   rx_write_due [$];
  longint    rx_write_first [$];
  bit        rx_write_same [$];

  initial begin
    grid_on          = 1'b0;
    grid_next        = 0;
    grid_slot        = 0;
    grid_quiet_until = 0;
    rx_measure_on    = 1'b0;
    feed_delay       = 3000.0;
    own_count        = 0;
    noise_state      = 32'h2468_ACE1;
    feed_valid       = 1'b0;
    feed_i           = '0;
    feed_q           = '0;
    foreach (feed_tx[c]) feed_tx[c] = 1'b0;
  end

  function automatic int saturate8(int value);
    if (value > 127)  return 127;
    if (value < -127) return -127;
    return value;
  endfunction

  function automatic void make_sample(realtime t, output bit [7:0] i, output bit [7:0] q);
    int sum_i = 0;
    int sum_q = 0;

    // Transmit samples, scaled and delayed
    for (int c = 0; c < CHANNELS; c++) begin
      if (!feed_tx[c]) continue;
      for (int back = 0; back < 32 && back < history_count[c]; back++) begin
        int n;
        n = (history_count[c] - 1 - back) % 32;
        if (history_time[c][n] <= t - feed_delay) begin
          sum_i += history_i[c][n] >>> 5;
          sum_q += history_q[c][n] >>> 5;
          break;
        end
      end
    end

    // Own signals: one code each, rotated by its carrier
    for (int k = 0; k < own_count; k++) begin
      bit [32:0] frac_sum;
      int        level;
      level = book.chip(own_code[k], own_chip[k]) ? -own_amplitude[k] : own_amplitude[k];
      sum_i += (level * int'(COS_TABLE[own_phase[k][31:24]])) >>> 10;
      sum_q += (level * int'(SIN_TABLE[own_phase[k][31:24]])) >>> 10;
      frac_sum     = {1'b0, own_frac[k]} + {1'b0, own_step[k]};
      own_frac[k]  = frac_sum[31:0];
      if (frac_sum[32]) own_chip[k] = chip_after(own_chip[k]);
      own_phase[k] = own_phase[k] + own_rate[k];
    end

    // Low-level deterministic noise
    noise_state = {noise_state[30:0], noise_state[31] ^ noise_state[21] ^ noise_state[1] ^ noise_state[0]};
    sum_i += int'(noise_state[2:0]) - 3;
    sum_q += int'(noise_state[5:3]) - 3;

    i = 8'(saturate8(sum_i));
    q = 8'(saturate8(sum_q));
  endfunction

  function automatic void add_own_signal(int code, int chip, bit [31:0] step, bit [31:0] rate, int amplitude);
    own_code[own_count]      = code;
    own_chip[own_count]      = 12'(chip);
    own_frac[own_count]      = '0;
    own_step[own_count]      = step;
    own_phase[own_count]     = 32'h1000_0000 * own_count;
    own_rate[own_count]      = rate;
    own_amplitude[own_count] = amplitude;
    own_count++;
  endfunction

  // Receive models for the rounds in which one write may land, kept until
  // a dump of its channel shows which round it was. The write is taken
  // before the model's round rx_branch_round[b]. rx_model is one of them.
  prut_rx_model rx_branch [$];
  longint       rx_branch_round [$];
  int           rx_branch_channel;
  int           rx_branch_index;
  bit [31:0]    rx_branch_data;
  int           rx_branch_dumps;

  function automatic void receive_models(output prut_rx_model models [$]);
    models.delete();
    models.push_back(rx_model);
    foreach (rx_branch[b]) if (rx_branch[b] != rx_model) models.push_back(rx_branch[b]);
  endfunction

  function automatic void apply_rx_writes(realtime now);
    prut_rx_model models [$];
    receive_models(models);
    foreach (rx_branch[b]) begin
      if (rx_branch[b].rounds == rx_branch_round[b]) begin
        rx_branch[b].write(rx_branch_channel, rx_branch_index, rx_branch_data, rx_branch_round[b], 1'b1);
      end
    end
    while (rx_write_due.size() > 0 && rx_write_due[0] <= now) begin
      foreach (models[m]) begin
        models[m].write(rx_write_channel[0], rx_write_index[0], rx_write_data[0], rx_write_first[0],
                        rx_write_same[0]);
      end
      void'(rx_write_channel.pop_front());
      void'(rx_write_index.pop_front());
      void'(rx_write_data.pop_front());
      void'(rx_write_due.pop_front());
      void'(rx_write_first.pop_front());
      void'(rx_write_same.pop_front());
    end
  endfunction

  // The receive inputs follow module-level copies by continuous assignment.
  // Driven from inside the block, the simulator's optimizer lost the valid
  // bit in some builds.
  assign rx_in_valid = feed_valid;
  assign rx_in_i     = feed_i;
  assign rx_in_q     = feed_q;

  // Waits on the receive model follow this event, which comes after the
  // model's round of the edge
  event      rx_served;

  always @(negedge rx_clk) begin
    prut_rx_model models [$];
    receive_models(models);
    feed_next  = rx_edge + 1;
    feed_valid = 1'b0;
    noise_state = {noise_state[30:0], noise_state[31] ^ noise_state[21] ^ noise_state[1] ^ noise_state[0]};
    feed_i = noise_state[7:0];
    feed_q = noise_state[15:8];

    if (grid_on && feed_next == grid_next) begin
      apply_rx_writes(rx_time(feed_next));
      if (grid_slot >= grid_quiet_until) begin
        make_sample(rx_time(feed_next), feed_i, feed_q);
        feed_valid = 1'b1;
        if (!rx_model.sample(feed_next, feed_i, feed_q, picoseconds(rx_time(feed_next)))) begin
          miss($sformatf("bench: grid sample at rx edge %0d is not accepted by the model", feed_next));
        end
        for (int m = 1; m < models.size(); m++) void'(models[m].sample(feed_next, feed_i, feed_q,
                                                                      picoseconds(rx_time(feed_next))));
      end
      foreach (models[m]) models[m].round();
      grid_slot++;
      grid_next += GRID;
    end else if (extra_edges.size() > 0 && extra_edges[0] == feed_next) begin
      void'(extra_edges.pop_front());
      make_sample(rx_time(feed_next), feed_i, feed_q);
      feed_valid = 1'b1;
      if (rx_model.sample(feed_next, feed_i, feed_q, picoseconds(rx_time(feed_next)))) begin
        miss($sformatf("bench: extra sample at rx edge %0d is accepted by the model", feed_next));
      end
      for (int m = 1; m < models.size(); m++) void'(models[m].sample(feed_next, feed_i, feed_q,
                                                                    picoseconds(rx_time(feed_next))));
    end
    while (extra_edges.size() > 0 && extra_edges[0] <= feed_next) void'(extra_edges.pop_front());
    -> rx_served;
  end

  // Starts the sample grid; the first slots carry no sample, so that every
  // channel has fetched its code words before the first one
  task automatic start_grid(int quiet = 16);
    @(negedge rx_clk);
    grid_next        = rx_edge + 3;
    grid_quiet_until = grid_slot + quiet;
    rx_model.running = 1'b1;
    grid_on          = 1'b1;
  endtask

  task automatic stop_grid();
    grid_on = 1'b0;
    @(negedge rx_clk);
  endtask

  // Leaves 'count' grid slots without a sample from now on
  function automatic void quiet_grid(int count);
    grid_quiet_until = grid_slot + count;
  endfunction

  function automatic void add_extra_sample(longint at_edge);
    extra_edges.push_back(at_edge);
  endfunction

  // ==========================================================================
  // Register ring
  // ==========================================================================

  flit_t   ring_sent [64];
  int      ring_sent_id [64];
  flit_t   ring_queue [$];
  int      ring_queue_id [$];
  flit_t   ring_response [int];
  longint  ring_response_edge [int];
  longint  ring_issue_edge [int];
  int      ring_next_id;
  bit      ring_check_on;
  bit [31:0] idle_state;

  // Tasks on the ring wait for this event rather than the clock edge, so
  // they see the response of the edge and their flits queue behind the one
  // just chosen, whichever process the simulator resumes first
  event    ring_served;

  // Flit on the ring input pins
  flit_t   ring_in_drive;

  assign ring_in_valid = ring_in_drive.valid;
  assign ring_in_write = ring_in_drive.write;
  assign ring_in_done  = ring_in_drive.done;
  assign ring_in_error = ring_in_drive.error;
  assign ring_in_addr  = ring_in_drive.addr;
  assign ring_in_data  = ring_in_drive.data;

  // Ring reset, as the flits must follow it
  realtime ring_reset_time;
  longint  ring_lost_until;
  longint  ring_taken_from;
  longint  ring_first_taken;
  bit      ring_unknown_seen;

  initial begin
    ring_next_id      = 0;
    ring_check_on     = 1'b0;
    idle_state        = 32'h1F2E_3D4C;
    ring_reset_time   = 0.0;
    ring_lost_until   = 0;
    ring_taken_from   = 0;
    ring_first_taken  = -1;
    ring_unknown_seen = 1'b0;
    ring_in_drive     = '0;
    foreach (ring_sent[n]) begin
      ring_sent[n]    = '0;
      ring_sent_id[n] = -1;
    end
  end

  function automatic flit_t idle_flit();
    flit_t f;
    idle_state = {idle_state[30:0], idle_state[31] ^ idle_state[21] ^ idle_state[1] ^ idle_state[0]};
    f.data  = idle_state ^ 32'hA5A5_0F0F;
    f.addr  = idle_state[31:16];
    f.write = idle_state[3];
    f.error = idle_state[4];
    case (idle_state[7:5])
      3'd0: begin f.valid = 1'b1; f.done = 1'b1; end
      3'd1: begin f.valid = 1'b1; f.done = 1'b0; f.addr[15:14] = 2'b01 | f.addr[15:14]; end
      default: begin f.valid = 1'b0; f.done = idle_state[8]; end
    endcase
    return f;
  endfunction

  always @(negedge ring_clk) begin
    longint n;
    longint k;
    flit_t  observed;
    flit_t  sent;
    flit_t  next_flit;
    int     id;
    bit     unknown;
    n = ring_edge;
    k = n - 6;

    observed = {ring_out_valid, ring_out_write, ring_out_done, ring_out_error, ring_out_addr, ring_out_data};
    sent     = (k >= 1) ? ring_sent[k % 64] : '0;
    id       = (k >= 1) ? ring_sent_id[k % 64] : -1;

    // Memory words never written read as unknown, which is not a fault
    unknown = $isunknown({ring_out_valid, ring_out_write, ring_out_done, ring_out_error, ring_out_addr});
    if (!(sent.valid && !sent.write && sent.addr >= DUMP_BASE && sent.addr < RLOG_BASE + 256)) begin
      unknown |= $isunknown(ring_out_data);
    end

    if (ring_check_on && k >= 1) begin
      bit lost;
      bit either;
      lost   = (ring_rst_n !== 1'b1) || (ring_reset_time > ring_time(k) - 1.0) || (k <= ring_lost_until);
      either = !lost && (k < ring_taken_from) && (ring_first_taken < 0);
      if (unknown) begin
        if (!ring_unknown_seen) miss($sformatf("ring output unknown at ring edge %0d", n));
        ring_unknown_seen = 1'b1;
      end
      if (either && observed == '0) lost = 1'b1;
      if (either && !lost) ring_first_taken = k;
      if (lost) begin
        if (observed != '0) begin
          ring_mismatches++;
          if (ring_mismatches <= 12) miss($sformatf("ring flit of edge %0d leaves during reset: %h", k, observed));
        end
        if (id >= 0) begin
          ring_response[id]      = '0;
          ring_response_edge[id] = k;
        end
      end else begin
        if (!sent.valid || sent.done || sent.addr >= WINDOW_END) begin
          if (observed != sent) begin
            ring_mismatches++;
            if (ring_mismatches <= 12) begin
              miss($sformatf("ring flit of edge %0d must pass unchanged after 6 cycles: sent %h, seen %h",
                             k, sent, observed));
            end
          end
        end else begin
          if (!observed.valid || observed.write != sent.write || observed.addr != sent.addr || !observed.done) begin
            ring_mismatches++;
            if (ring_mismatches <= 12) begin
              miss($sformatf("ring flit of edge %0d (addr %h) not served 6 cycles later: sent %h, seen %h",
                             k, sent.addr, sent, observed));
            end
          end
          if (sent.write && !observed.error && observed.data != sent.data) begin
            miss($sformatf("accepted ring write of edge %0d to %h changed its data to %h", k, sent.addr,
                           observed.data));
          end
        end
        if (id >= 0) begin
          ring_response[id]      = observed;
          ring_response_edge[id] = k;
        end
      end
    end else if (id >= 0) begin
      ring_response[id]      = '0;
      ring_response_edge[id] = k;
    end

    // Flit for the next edge
    if (ring_queue.size() > 0) begin
      next_flit = ring_queue.pop_front();
      id        = ring_queue_id.pop_front();
      ring_issue_edge[id] = n + 1;
    end else begin
      next_flit = idle_flit();
      id        = -1;
    end
    ring_sent[(n + 1) % 64]    = next_flit;
    ring_sent_id[(n + 1) % 64] = id;
    ring_in_drive <= next_flit;

    // scan_out is 0 unless scan_en
    if (ring_check_on && scan_out !== '0) miss($sformatf("scan_out is %h with scan_en low", scan_out));
    -> ring_served;
  end

  task automatic ring_issue(input bit write, input bit [15:0] addr, input bit [31:0] data, output int id);
    flit_t f;
    f.valid = 1'b1;
    f.write = write;
    f.done  = 1'b0;
    f.error = 1'b0;
    f.addr  = addr;
    f.data  = data;
    id = ring_next_id++;
    ring_queue.push_back(f);
    ring_queue_id.push_back(id);
  endtask

  task automatic ring_issue_flit(input flit_t f, output int id);
    id = ring_next_id++;
    ring_queue.push_back(f);
    ring_queue_id.push_back(id);
  endtask

  task automatic ring_collect(input int id, output flit_t out, output longint at_edge);
    while (!ring_response.exists(id)) @(ring_served);
    out     = ring_response[id];
    at_edge = ring_response_edge[id];
    ring_response.delete(id);
    ring_response_edge.delete(id);
  endtask

  task automatic ring_transfer(input bit write, input bit [15:0] addr, input bit [31:0] data,
                               output flit_t out, output longint at_edge);
    int id;
    ring_issue(write, addr, data, id);
    ring_collect(id, out, at_edge);
  endtask

  task automatic read_register(input bit [15:0] addr, output bit [31:0] data);
    flit_t  out;
    longint k;
    ring_transfer(1'b0, addr, 32'h0BAD_0BAD, out, k);
    data = out.data;
    if (!out.valid || !out.done || out.error) miss($sformatf("read of %h at ring edge %0d refused: %h", addr, k, out));
  endtask

  task automatic expect_read(input bit [15:0] addr, input bit [31:0] value, input bit [31:0] mask,
                             input string what);
    bit [31:0] data;
    read_register(addr, data);
    if ((data & mask) != (value & mask)) begin
      miss($sformatf("%s: read %h gives %h, expected %h (mask %h)", what, addr, data, value, mask));
    end
  endtask

  task automatic expect_access(input bit write, input bit [15:0] addr, input bit [31:0] data,
                               input bit refused, input string what);
    flit_t  out;
    longint k;
    ring_transfer(write, addr, data, out, k);
    if (!out.valid || !out.done || out.error != refused) begin
      miss($sformatf("%s: %s of %h at ring edge %0d leaves as %h, expected done%s", what,
                     write ? "write" : "read", addr, k, out, refused ? " and error" : " without error"));
    end
  endtask

  // ==========================================================================
  // Posted writes and their models
  // ==========================================================================

  longint post_last [2];
  longint tx_writes_posted;
  longint rx_writes_posted;

  initial begin
    post_last[0]     = -1000;
    post_last[1]     = -1000;
    tx_writes_posted = 0;
    rx_writes_posted = 0;
  end

  // A posted write; a refusal within BUSY_LIMIT cycles of the previous write
  // to the domain is taken as a busy buffer and retried
  task automatic post(input int side, input bit [15:0] addr, input bit [31:0] data, output longint at_edge,
                      output bit ok);
    flit_t out;
    ok = 1'b0;
    forever begin
      ring_transfer(1'b1, addr, data, out, at_edge);
      if (out.valid && out.done && !out.error) begin
        ok = 1'b1;
        break;
      end
      if (!out.valid || !out.done) begin
        miss($sformatf("posted write to %h at ring edge %0d lost: %h", addr, at_edge, out));
        break;
      end
      if (at_edge - post_last[side] > BUSY_LIMIT) begin
        miss($sformatf("posted write to %h refused at ring edge %0d, %0d cycles after the previous one",
                       addr, at_edge, at_edge - post_last[side]));
        break;
      end
      repeat (2) @(ring_served);
    end
    if (ok) post_last[side] = at_edge;
  endtask

  realtime tx_write_flit [int];

  function automatic void model_tx_write(bit control, int c, int index, bit [31:0] data, longint at_edge);
    realtime t;
    longint  latest;
    t      = ring_time(at_edge);
    latest = tx_edge_from(t + WRITE_RECEIVE_NS);
    tx_write_flit[tx_model.next_id] = t;
    if (!control) latest += CHANNELS;
    tx_model.write(control, c, index, data, tx_edge_from(t), latest, control ? control_edge(at_edge) : -1);
    tx_writes_posted++;
  endfunction

  function automatic void model_rx_write(int c, int index, bit [31:0] data, longint at_edge, longint first,
                                         bit same);
    if (!grid_on) begin
      rx_model.write(c, index, data, rx_model.rounds, 1'b1);
    end else begin
      rx_write_channel.push_back(c);
      rx_write_index.push_back(index);
      rx_write_data.push_back(data);
      rx_write_due.push_back(ring_time(at_edge) + WRITE_RECEIVE_NS - real'(c + 1) * RX_PERIOD);
      rx_write_first.push_back(first);
      rx_write_same.push_back(same);
    end
    rx_writes_posted++;
  endfunction

  // --------------------------------------------------------------------------
  // A receive write whose round is not known
  // --------------------------------------------------------------------------

  // Grid edge of round r, while the grid runs
  function automatic realtime round_time(longint r);
    return rx_time(grid_next) + real'(r - rx_model.rounds) * real'(GRID) * RX_PERIOD;
  endfunction

  // One receive model for each round from 'first' to 'last' in which the
  // write may land, set up before the grid reaches round 'first'
  function automatic void branch_rx_write(int c, int index, bit [31:0] data, longint first, longint last);
    if (rx_model.rounds > first) miss($sformatf("bench: receive branches from round %0d set up in round %0d", first,
                                                rx_model.rounds));
    rx_branch.delete();
    rx_branch_round.delete();
    rx_branch_channel = c;
    rx_branch_index   = index;
    rx_branch_data    = data;
    rx_branch_dumps   = rx_model.dumps.size();
    for (longint r = first; r < last; r++) begin
      rx_branch.push_back(rx_model.copy());
      rx_branch_round.push_back(r);
    end
    rx_branch.push_back(rx_model);
    rx_branch_round.push_back(last);
  endfunction

  // Posts the write and keeps the rounds that its flit allows. The earliest
  // is the first whose slot of the channel can start after the flit, with
  // the longest wait of a sample for slot 0; the latest is the one that the
  // model takes for any other write.
  task automatic post_branched_write();
    longint  k;
    bit      ok;
    realtime t;
    longint  low;
    longint  high;
    int      c;
    c = rx_branch_channel;
    post(1, RX_CHANNEL_BASE + 16'(8 * c + rx_branch_index), rx_branch_data, k, ok);
    if (!ok) return;
    rx_writes_posted++;

    t   = ring_time(k);
    low = rx_branch_round[0] - 2;
    while (round_time(low) + real'(GRID + 1 + c) * RX_PERIOD <= t) low++;
    high = low;
    while (round_time(high) + real'(c + 1) * RX_PERIOD < t + WRITE_RECEIVE_NS) high++;
    if (low < rx_branch_round[0] || high > rx_branch_round[rx_branch_round.size() - 1]) begin
      miss($sformatf("bench: write to channel %0d at ring edge %0d lands in rounds %0d to %0d, branches %0d to %0d",
                     c, k, low, high, rx_branch_round[0], rx_branch_round[rx_branch_round.size() - 1]));
    end
    for (int b = rx_branch.size() - 1; b >= 0; b--) begin
      if (rx_branch_round[b] == high) rx_model = rx_branch[b];
      if (rx_branch_round[b] < low || rx_branch_round[b] > high) begin
        rx_branch.delete(b);
        rx_branch_round.delete(b);
      end
    end
    note($sformatf("write to channel %0d at ring edge %0d may land in rounds %0d to %0d", c, k, low, high));
  endtask

  // Reads the channel's next dump and keeps the one model that it matches.
  // Returns the round in which that model took the write.
  task automatic choose_rx_branch(output longint landed);
    int        c;
    int        at [$];
    int        found [$];
    realtime   written;
    bit [31:0] word [8];
    rx_dump_t  d;
    bit [15:0] base;

    c = rx_branch_channel;
    landed = -1;
    forever begin
      bit every;
      every = 1'b1;
      at.delete();
      foreach (rx_branch[b]) begin
        int n;
        n = -1;
        for (int i = rx_branch_dumps; i < rx_branch[b].dumps.size() && n < 0; i++) begin
          if (rx_branch[b].dumps[i].channel == c) n = i;
        end
        at.push_back(n);
        if (n < 0) every = 1'b0;
      end
      if (every) break;
      @(rx_served);
    end

    written = 0.0;
    foreach (rx_branch[b]) begin
      realtime t;
      t = real'(rx_branch[b].dumps[at[b]].accept_ps) / 1000.0 + DUMP_WRITTEN_NS;
      if (t > written) written = t;
    end
    if (written > $realtime) wait_ns(written - $realtime);

    d    = rx_branch[0].dumps[at[0]];
    base = DUMP_BASE + 16'(d.number[0] * 128 + c * 8);
    for (int w = 0; w < 8; w++) read_register(base + 16'(w), word[w]);
    foreach (rx_branch[b]) begin
      bit        same;
      bit [31:0] top;
      d    = rx_branch[b].dumps[at[b]];
      top  = {d.number, 4'd0, 4'(d.channel), d.phi};
      same = ((word[7] & 32'hFF0F_FFFF) == top);
      for (int w = 0; w < 6; w++) begin
        if (word[w] != {{12{d.sums[w][19]}}, d.sums[w]}) same = 1'b0;
      end
      if (same) found.push_back(b);
    end

    if (found.size() == 1) begin
      rx_model = rx_branch[found[0]];
      landed   = rx_branch_round[found[0]];
      d        = rx_model.dumps[at[found[0]]];
      note($sformatf("dump %0d of channel %0d shows its write in round %0d", d.number, c, landed));
    end else if (found.size() == 0) begin
      miss($sformatf("dump %0d of channel %0d fits its write in none of rounds %0d to %0d: word 7 %h", d.number, c,
                     rx_branch_round[0], rx_branch_round[rx_branch_round.size() - 1], word[7]));
    end else begin
      miss($sformatf("bench: dump %0d of channel %0d fits its write in %0d rounds", d.number, c, found.size()));
    end
    rx_branch.delete();
    rx_branch_round.delete();
  endtask

  task automatic tx_write(input int c, input int index, input bit [31:0] data);
    longint k;
    bit     ok;
    post(0, TX_CHANNEL_BASE + 16'(8 * c + index), data, k, ok);
    if (ok) model_tx_write(1'b0, c, index, data, k);
  endtask

  task automatic tx_control(input bit enable, input bit invert = 1'b0);
    longint k;
    bit     ok;
    post(0, TX_CONTROL_ADDR, {30'd0, invert, enable}, k, ok);
    if (ok) model_tx_write(1'b1, 0, 0, {30'd0, invert, enable}, k);
  endtask

  task automatic rx_write(input int c, input int index, input bit [31:0] data, input bit same = 1'b0);
    longint k;
    bit     ok;
    longint first;
    first = rx_model.rounds - 1;
    post(1, RX_CHANNEL_BASE + 16'(8 * c + index), data, k, ok);
    if (ok) model_rx_write(c, index, data, k, first, same);
  endtask

  task automatic rx_control(input bit enable);
    longint k;
    bit     ok;
    post(1, RX_CONTROL_ADDR, {31'd0, enable}, k, ok);
  endtask

  task automatic push_command(input int c, input bit [31:0] word);
    flit_t   out;
    longint  k;
    realtime t;
    ring_transfer(1'b1, COMMAND_BASE + 16'(c), word, out, k);
    if (!out.valid || !out.done || out.error) begin
      miss($sformatf("push to channel %0d at ring edge %0d refused: %h", c, k, out));
      return;
    end
    t = ring_time(k);
    tx_model.push_command(c, word, tx_edge_from(t), tx_edge_from(t + COMMAND_VISIBLE_NS));
  endtask

  // --------------------------------------------------------------------------
  // Code loads
  // --------------------------------------------------------------------------

  int code_queue [$];

  function automatic void queue_code_span(int c, int chip, int chips);
    int first;
    int last;
    first = chip / 32;
    last  = (chip + chips) / 32 + 1;
    for (int w = first; w <= last; w++) begin
      int word;
      word = w % CODE_WORDS;
      if (!book.loaded[c][word]) begin
        book.loaded[c][word] = 1'b1;
        code_queue.push_back(c * CODE_WORDS + word);
      end
    end
  endfunction

  // Code writes are independent, so they are issued a few cycles apart and
  // a refused one goes back into the queue
  task automatic load_codes();
    realtime started;
    int      words;
    int      outstanding [$];
    int      entry_of [int];
    int      spacing;
    int      since;
    flit_t   out;
    longint  k;
    started = $realtime;
    words   = code_queue.size();
    spacing = 4;
    since   = 100;
    while (code_queue.size() > 0 || outstanding.size() > 0) begin
      if (code_queue.size() > 0 && since >= spacing) begin
        int entry;
        int c;
        int w;
        int id;
        entry = code_queue.pop_front();
        c     = entry / CODE_WORDS;
        w     = entry % CODE_WORDS;
        ring_issue(1'b1, CODE_BASE + 16'(entry), book.words[c][w], id);
        outstanding.push_back(id);
        entry_of[id] = entry;
        since = 0;
      end
      @(ring_served);
      since++;
      while (outstanding.size() > 0 && ring_response.exists(outstanding[0])) begin
        int id;
        id = outstanding.pop_front();
        ring_collect(id, out, k);
        if (out.valid && out.done && !out.error) begin
          post_last[1] = k;
        end else if (out.valid && out.done && k - post_last[1] <= BUSY_LIMIT) begin
          code_queue.push_back(entry_of[id]);
          if (spacing < 10) spacing++;
        end else begin
          miss($sformatf("code write to %h at ring edge %0d refused or lost: %h", CODE_BASE + 16'(entry_of[id]),
                         k, out));
        end
        entry_of.delete(id);
      end
    end
    if (words > 0) note($sformatf("%0d code words loaded in %0.1f us", words, ($realtime - started) / 1000.0));
  endtask

  // --------------------------------------------------------------------------
  // Channel set-up
  // --------------------------------------------------------------------------

  task automatic setup_tx(input int c, input int chip, input bit [31:0] code_rate, input bit [31:0] phase,
                          input bit [31:0] rate, input bit [23:0] accel, input int bit_period,
                          input bit enable);
    tx_write(c, TX_CODE_PHASE, 32'(chip));
    tx_write(c, TX_CODE_RATE, code_rate);
    tx_write(c, TX_CARRIER_PHASE, phase);
    tx_write(c, TX_CARRIER_RATE, rate);
    if (accel != 0) tx_write(c, TX_CARRIER_ACCEL, {8'd0, accel});
    tx_write(c, TX_CHANNEL_CTRL, {6'd0, 10'(bit_period), 15'd0, enable});
  endtask

  function automatic bit [31:0] rx_ctrl(bit enable, bit loop, int dll_shift, int pll_shift);
    return {16'd0, 4'(pll_shift), 4'(dll_shift), 6'd0, loop, enable};
  endfunction

  task automatic setup_rx(input int c, input int chip, input bit [31:0] code_rate, input bit [31:0] phase,
                          input bit [31:0] rate, input bit [31:0] ctrl);
    rx_write(c, RX_CODE_PHASE, 32'(chip));
    rx_write(c, RX_CODE_RATE, code_rate);
    if (phase != 0) rx_write(c, RX_CARRIER_PHASE, phase);
    if (rate != 0) rx_write(c, RX_CARRIER_RATE, rate);
    rx_write(c, RX_CHANNEL_CTRL, ctrl);
  endtask

  // Enables the transmit side and gives it an epoch; returns the epoch edge
  task automatic start_tx(output longint k0, input bit invert = 1'b0);
    tx_control(1'b1, invert);
    #(1000.0);
    k0 = tx_edge + 20;
    schedule_epoch(k0);
    latency_from = k0;
    foreach (pin_first[c]) pin_first[c] = -1;
    wait (tx_edge > k0 + 2);
  endtask

  task automatic start_rx(input int quiet = 16);
    rx_control(1'b1);
    #(1000.0);
    start_grid(quiet);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  realtime clear_begin [$];
  realtime clear_end [$];
  realtime tx_release_time;
  realtime rx_release_time;
  realtime ring_release_time;
  bit      tx_rst_n_drive;
  bit      rx_rst_n_drive;
  bit      ring_rst_n_drive;

  assign tx_rst_n   = tx_rst_n_drive;
  assign rx_rst_n   = rx_rst_n_drive;
  assign ring_rst_n = ring_rst_n_drive;

  // Every pin starts high and falls before the first clock edge, in test
  // mode so that the pins drive the internal resets directly. In a two-state
  // simulation from random values, an asynchronous reset whose net starts
  // low gives no edge, and its registers keep their start values until
  // their clock runs.
  initial begin
    test_mode        = 1'b1;
    tx_rst_n_drive   = 1'b1;
    rx_rst_n_drive   = 1'b1;
    ring_rst_n_drive = 1'b1;
    #(0.5);
    tx_rst_n_drive   = 1'b0;
    rx_rst_n_drive   = 1'b0;
    ring_rst_n_drive = 1'b0;
    #(0.3);
    test_mode        = 1'b0;
  end

  // Outputs in the first cycle of a reset, before any clock edge
  always @(negedge tx_rst_n) begin
    #(1.0);
    if (tx_rst_n === 1'b0 && {tx_out_valid, tx_out_tag, tx_out_i, tx_out_q} !== '0) begin
      miss($sformatf("tx outputs 1 ns into the tx reset: valid %b tag %h i %h q %h", tx_out_valid, tx_out_tag,
                     tx_out_i, tx_out_q));
    end
  end

  always @(negedge ring_rst_n) begin
    #(1.0);
    if (ring_rst_n === 1'b0 && {ring_out_valid, ring_out_write, ring_out_done, ring_out_error, ring_out_addr,
                                ring_out_data} !== '0) begin
      miss($sformatf("ring outputs 1 ns into the ring reset: %h", {ring_out_valid, ring_out_write, ring_out_done,
                                                                     ring_out_error, ring_out_addr, ring_out_data}));
    end
  end

  // The internal reset follows the pin at once, so the outputs are cleared
  // from the assertion and the model restarts at the next slot
  task automatic assert_tx_reset();
    if ($test$plusargs("dumps")) note("tx reset asserted");
    tx_reset_edge    = tx_edge;
    tx_flush_from    = (tx_clk === 1'b1) ? tx_edge : tx_edge + 1;
    tx_reset_pending = 1'b1;
    tx_rst_n_drive   = 1'b0;
    clear_begin.push_back($realtime);
    clear_end.push_back($realtime + 4.0 * RX_PERIOD);
  endtask

  task automatic release_tx_reset();
    tx_rst_n_drive  = 1'b1;
    tx_release_time = $realtime;
  endtask

  task automatic assert_rx_reset();
    rx_rst_n_drive = 1'b0;
    grid_on        = 1'b0;
    rx_model.reset();
    rx_write_channel.delete();
    rx_write_index.delete();
    rx_write_data.delete();
    rx_write_due.delete();
    rx_write_first.delete();
    rx_write_same.delete();
    clear_begin.push_back($realtime);
    clear_end.push_back($realtime + 1.0e6);
  endtask

  task automatic release_rx_reset();
    rx_rst_n_drive  = 1'b1;
    rx_release_time = $realtime;
    if (clear_end.size() > 0) clear_end[clear_end.size() - 1] = $realtime + 40.0 * RX_PERIOD;
  endtask

  // Flits sampled up to 400 ns after the release are lost; the internal
  // reset ends 8 cycles after the two-stage synchronizer
  task automatic ring_reset(input realtime width);
    longint m;
    #(1.0);
    ring_reset_time  = $realtime;
    ring_rst_n_drive = 1'b0;
    ring_lost_until  = ring_edge + 1000000;
    tx_model.clear_commands(tx_edge_from($realtime) + 3);
    #(width);
    @(ring_served);
    m = ring_edge;
    ring_rst_n_drive  = 1'b1;
    ring_release_time = $realtime;
    ring_lost_until   = m + 8;
    ring_taken_from   = m + 14;
    ring_first_taken  = -1;
    post_last[0]      = -1000;
    post_last[1]      = -1000;
  endtask

  // Power-on: every reset pin low since shortly after time zero
  task automatic bring_up();
    #(60.0);
    ring_check_on = 1'b1;
    ring_lost_until = 1000000;
    #(340.0);
    tx_check_on = 1'b1;
    @(ring_served);
    ring_rst_n_drive = 1'b1;
    ring_lost_until = ring_edge + 8;
    ring_taken_from = ring_edge + 14;
    @(negedge tx_clk);
    release_tx_reset();
    @(negedge rx_clk);
    release_rx_reset();
    #(1200.0);
    if (ring_first_taken < 0) miss("no flit was taken after the first ring reset");
    expect_read(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_read(STATUS_ADDR, 32'h0, 32'hFF, "STATUS after power-on");
  endtask

  // ==========================================================================
  // Dumps, range log and status
  // ==========================================================================

  bit      dump_checked [longint];
  int      log_checked;
  int      ranges_valid;
  int      ranges_invalid;
  longint  dumps_read;
  longint  ranges_checked;

  initial begin
    log_checked    = 0;
    ranges_valid   = 0;
    ranges_invalid = 0;
    dumps_read     = 0;
    ranges_checked = 0;
  end

  // Outcomes a dump can see: each reference arrival and each clear that may
  // or may not have reached rx by the dump cycle gives one more outcome
  function automatic bit range_ok(rx_dump_t d, bit seen_valid, bit [31:0] seen_range, int width,
                                  output string why);
    realtime t_accept;
    realtime t_low;
    realtime t_high;
    realtime event_time [$];
    realtime event_late [$];
    realtime event_early [$];
    int      event_ref [$];
    int      order [$];
    int      state_ref;
    int      outcomes [$];
    bit [31:0] mask;

    mask = (width >= 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 1);

    // Real arithmetic from explicit conversions, which the two-state
    // simulator needs to give the same times as the four-state one
    t_accept = real'(d.accept_ps) / 1000.0;
    t_low    = t_accept + real'(int'(d.channel) - 3) * RX_PERIOD - 2.0 * tx_period;
    t_high   = t_accept + real'(GRID + int'(d.channel) + 4) * RX_PERIOD;

    foreach (tx_model.references[r]) begin
      realtime ending;
      ending = tx_time(tx_model.references[r].frame_start + CHANNELS);
      event_time.push_back(ending);
      event_early.push_back(ending);
      event_late.push_back(ending + REFERENCE_ARRIVAL_NS);
      event_ref.push_back(r);
    end
    foreach (clear_begin[n]) begin
      event_time.push_back(clear_begin[n]);
      event_early.push_back(clear_begin[n]);
      event_late.push_back(clear_end[n]);
      event_ref.push_back(-1);
    end

    // Time order
    for (int n = 0; n < event_time.size(); n++) order.push_back(n);
    order.sort() with (event_time[item]);

    state_ref = -1;
    foreach (order[o]) begin
      int n;
      n = order[o];
      if (event_late[n] <= t_low) state_ref = event_ref[n];
    end
    outcomes.push_back(state_ref);
    foreach (order[o]) begin
      int n;
      n = order[o];
      if (event_late[n] > t_low && event_early[n] <= t_high) begin
        state_ref = event_ref[n];
        outcomes.push_back(state_ref);
      end
    end

    foreach (outcomes[o]) begin
      int r;
      r = outcomes[o];
      if (r < 0) begin
        if (!seen_valid) return 1;
      end else if (seen_valid) begin
        // Assigned apart from their declarations: the two-state simulator
        // computed the initializers of this block wrongly
        tx_reference_t ref_word;
        realtime       start;
        realtime       frame_ns;
        longint        low;
        longint        high;
        bit [31:0]     whole;
        ref_word = tx_model.references[r];
        start    = tx_time(ref_word.frame_start);
        frame_ns = real'(CHANNELS) * tx_period;
        low      = longint'($floor((t_low - start) / frame_ns));
        high     = longint'($floor((t_high - start) / frame_ns)) + 1;
        whole    = seen_range + 32'(PHASE_CYCLES * (int'(d.phi) - int'(ref_word.phase[d.channel])));
        for (longint f = low; f <= high; f++) begin
          if ((whole & mask) == (32'(CHANNELS * (f & 64'hFF_FFFF)) & mask)) return 1;
        end
      end
    end

    why = $sformatf("valid %0d, range %0d; outcomes:", seen_valid, seen_range);
    foreach (outcomes[o]) begin
      int r;
      r = outcomes[o];
      if (r < 0) why = {why, " invalid"};
      else begin
        tx_reference_t ref_word;
        longint        frames;
        ref_word = tx_model.references[r];
        frames   = longint'($floor((t_accept - tx_time(ref_word.frame_start)) / (real'(CHANNELS) * tx_period)));
        why = {why, $sformatf(" reference %0d (R about %0d)", r,
                              range_value(d.phi, ref_word.phase[d.channel], frames))};
      end
    end
    return 0;
  endfunction

  task automatic check_dump(input int n);
    rx_dump_t  d;
    int        bank;
    bit [15:0] base;
    bit [31:0] first;
    bit [31:0] last;
    bit [31:0] word [7];
    bit [31:0] expected_top;
    string     why;

    d    = rx_model.dumps[n];
    bank = d.number[0];
    base = DUMP_BASE + 16'(bank * 128 + d.channel * 8);
    read_register(base + 16'd7, first);
    for (int w = 0; w < 7; w++) read_register(base + 16'(w), word[w]);
    read_register(base + 16'd7, last);
    dumps_read++;
    if ($test$plusargs("dumps")) begin
      note($sformatf("dump %0d of channel %0d, sample at %0.1f ns: valid %0d range %0d", d.number, d.channel,
                     real'(d.accept_ps) / 1000.0, first[23], word[6]));
    end

    if (first != last) miss($sformatf("dump %0d of channel %0d: word 7 changed while read", d.number, d.channel));
    expected_top = {d.number, first[23], 3'd0, 4'(d.channel), d.phi};
    if ((first & 32'hFF8F_FFFF) != (expected_top & 32'hFF8F_FFFF)) begin
      miss($sformatf("dump %0d of channel %0d: word 7 is %h, expected %h (valid not compared)",
                     d.number, d.channel, first, expected_top));
    end
    for (int w = 0; w < 6; w++) begin
      bit [31:0] value;
      value = {{12{d.sums[w][19]}}, d.sums[w]};
      if (word[w] != value) begin
        miss($sformatf("dump %0d of channel %0d: word %0d is %h, expected %h", d.number, d.channel, w,
                       word[w], value));
      end
    end
    if (first[23]) ranges_valid++;
    else ranges_invalid++;
    if (!range_ok(d, first[23], word[6], 32, why)) begin
      miss($sformatf("dump %0d of channel %0d: range word %h does not fit: %s", d.number, d.channel, word[6], why));
    end
    ranges_checked++;
  endtask

  // Reads every dump whose words are surely written and not yet overwritten
  task automatic check_dumps();
    realtime now;
    now = $realtime;
    for (int n = 0; n < rx_model.dumps.size(); n++) begin
      rx_dump_t d;
      longint   key;
      bit       newer;
      d     = rx_model.dumps[n];
      key   = {d.channel, 24'(n)};
      newer = 1'b0;
      if (dump_checked.exists(key)) continue;
      if (real'(d.accept_ps) / 1000.0 + DUMP_WRITTEN_NS > now) continue;
      for (int later = n + 1; later < rx_model.dumps.size(); later++) begin
        if (rx_model.dumps[later].channel == d.channel && rx_model.dumps[later].number[0] == d.number[0]) newer = 1;
      end
      dump_checked[key] = 1'b1;
      if (newer) begin
        miss($sformatf("bench: dump %0d of channel %0d was overwritten before it was read", d.number, d.channel));
        continue;
      end
      check_dump(n);
    end
  endtask

  task automatic check_log();
    bit [31:0] count;
    bit [31:0] entry;
    string     why;
    read_register(RLOG_COUNT_ADDR, count);
    if (count[7:0] != 8'(rx_model.dumps.size())) begin
      miss($sformatf("RLOG_COUNT is %0d, expected %0d", count[7:0], rx_model.dumps.size() % 256));
    end
    while (log_checked < rx_model.dumps.size()) begin
      rx_dump_t d;
      d = rx_model.dumps[log_checked];
      read_register(RLOG_BASE + 16'(log_checked % 256), entry);
      if (entry[31:28] != 4'(d.channel)) begin
        miss($sformatf("range log entry %0d: channel %0d, expected %0d", log_checked, entry[31:28], d.channel));
      end else if (!range_ok(d, entry[27], {5'd0, entry[26:0]}, 27, why)) begin
        miss($sformatf("range log entry %0d (channel %0d): %h does not fit: %s", log_checked, d.channel,
                       entry, why));
      end
      log_checked++;
    end
  endtask

  // No more samples, so that the final checks see a still receive side
  task automatic end_traffic();
    quiet_grid(1 << 30);
  endtask

  // Dump, log and bank checks once the receive side is quiet
  task automatic check_receive_side();
    realtime written;

    // A dump carries the time of its sample edge, half an rx period after
    // the model takes it, so the last one can still look unwritten here and
    // check_dumps would pass over it
    if (rx_model.dumps.size() > 0) begin
      written = real'(rx_model.dumps[rx_model.dumps.size() - 1].accept_ps) / 1000.0 + DUMP_WRITTEN_NS;
      if (written > $realtime) wait_ns(written - $realtime);
    end
    check_dumps();
    check_log();
    expect_read(DUMP_BANK_ADDR, {16'd0, rx_model.dump_bank()}, 32'h0000_FFFF, "DUMP_BANK");
  endtask

  function automatic bit [15:0] tx_enables();
    bit [15:0]    value;
    prut_tx_model m;
    value = '0;
    m     = tx_model.main();
    foreach (m.channel[c]) value[c] = m.channel[c].enable;
    return value;
  endfunction

  // Snapshot registers, after SNAPSHOT_NS of rest
  task automatic check_snapshots(input bit reference_valid);
    prut_tx_model m;
    m = tx_model.main();
    expect_read(TX_STATUS_ADDR, {7'd0, reference_valid, 8'(m.misaligned), tx_enables()}, 32'h01FF_FFFF,
                "TX_STATUS");
    expect_read(RX_STATUS_ADDR, {8'(rx_model.loop_drops), 8'(rx_model.overruns), rx_model.enables()},
                32'hFFFF_FFFF, "RX_STATUS");
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  // Latency from slot start to the output register, from the pins alone:
  // channel c's slots start at k0 + 2 + c modulo CHANNELS, and the latency
  // limit of 11 cycles lies below CHANNELS
  task automatic report_latency(input string name = "tx_latency");
    longint largest  = -1;
    longint smallest = 1 << 30;
    for (int c = 0; c < CHANNELS; c++) begin
      longint latency;
      if (pin_first[c] < 0) begin
        miss($sformatf("latency of channel %0d not measured: no valid sample at the pins", c));
        continue;
      end
      latency = (pin_first[c] - (latency_from + 2 + c)) % CHANNELS;
      if (latency != 9) miss($sformatf("channel %0d: latency %0d cycles, specified 9", c, latency));
      if (latency > largest) largest = latency;
      if (latency < smallest) smallest = latency;
    end
    if (largest < 0) begin
      largest  = 0;
      smallest = 0;
    end
    $display("FIGURE %s_cycles %s", name, significant5(real'(largest)));
    $display("FIGURE %s_spread_cycles %s", name, significant5(real'(largest - smallest)));
  endtask

  // ==========================================================================
  // Invert field
  // ==========================================================================

  // Samples of each frame, by its start edge, that show tx_out_q as the
  // model computes it or negated. A sample with q 0 shows neither.
  bit     invert_watch_on;
  longint invert_origin;
  int     frame_plain [longint];
  int     frame_negated [longint];
  int     channel_negated [CHANNELS];
  longint last_valid_slot;

  initial begin
    invert_watch_on = 1'b0;
    invert_origin   = 0;
    last_valid_slot = -1;
    foreach (channel_negated[c]) channel_negated[c] = 0;
  end

  function automatic void watch_invert(longint slot, tx_sample_t observed);
    tx_sample_t plain;
    tx_sample_t negated;
    longint     start;
    if (observed.valid) last_valid_slot = slot;
    plain = tx_model.plain;
    if (!invert_watch_on || slot < invert_origin || !observed.valid || !plain.valid || plain.q == 0) return;
    start     = slot - (slot - invert_origin) % CHANNELS;
    negated   = plain;
    negated.q = -plain.q;
    if (observed == plain) begin
      frame_plain[start] = frame_plain.exists(start) ? frame_plain[start] + 1 : 1;
    end else if (observed == negated) begin
      frame_negated[start] = frame_negated.exists(start) ? frame_negated[start] + 1 : 1;
      channel_negated[plain.tag]++;
    end
  endfunction

  function automatic void start_invert_watch(longint origin);
    frame_plain.delete();
    frame_negated.delete();
    foreach (channel_negated[c]) channel_negated[c] = 0;
    invert_origin   = origin;
    invert_watch_on = 1'b1;
  endfunction

  // Edge W of a TX_CONTROL write sampled at ring edge k: the fifth rising
  // edge of tx_clk after ring edge k + 1
  function automatic longint control_edge(longint k);
    realtime t;
    longint  e;
    t = ring_time(k + 1);
    e = tx_edge_from(t);
    if (tx_time(e) <= t) e++;
    return e + 4;
  endfunction

  // First frame start S(f, 0) counted from 'origin' with S(f, 0) + 7 >= W
  function automatic longint first_frame_after(longint origin, longint w);
    if (w - 7 <= origin) return origin;
    return origin + ((w - 7 - origin + CHANNELS - 1) / CHANNELS) * CHANNELS;
  endfunction

  // Returns in the ring cycle in which a flit queued at once is sampled at
  // ring edge 'planned', with the transmit buffer free and, for an offset of
  // 0 or more, W that many edges after a frame start counted from 'origin'
  task automatic wait_control_slot(input longint origin, input int offset, output longint planned);
    while (ring_edge < post_last[0] + 20) @(ring_served);
    forever begin
      @(ring_served);
      planned = ring_edge + 2;
      if (ring_queue.size() > 0) continue;
      if (offset < 0 || (control_edge(planned) - origin) % CHANNELS == offset) break;
    end
  endtask

  task automatic collect_control(input int id, input bit [31:0] data, input longint planned, input string what,
                                 output longint w);
    flit_t  out;
    longint k;
    ring_collect(id, out, k);
    w = control_edge(k);
    if (k != planned) miss($sformatf("bench: %s: flit sampled at ring edge %0d, planned for %0d", what, k, planned));
    if (!out.valid || !out.done || out.error) begin
      miss($sformatf("%s: TX_CONTROL write at ring edge %0d leaves as %h, expected done without error", what, k,
                     out));
    end else begin
      model_tx_write(1'b1, 0, 0, data, k);
      post_last[0] = k;
    end
  endtask

  task automatic control_at_offset(input bit [31:0] data, input longint origin, input int offset,
                                   input string what, output longint w);
    longint planned;
    int     id;
    wait_control_slot(origin, offset, planned);
    ring_issue(1'b1, TX_CONTROL_ADDR, data, id);
    collect_control(id, data, planned, what, w);
  endtask

  // Judges the frames that start from 'first' to 'last': each shows one
  // setting, the old one ahead of the frame at 'switch_start' and the new
  // one from it on
  task automatic check_invert_frames(input longint first, input longint last, input longint switch_start,
                                     input bit old_setting, input bit new_setting, input string what);
    int bad;
    bad = 0;
    wait_tx_edge(last + CHANNELS + MODEL_LAG + 2);
    for (longint start = first; start <= last; start += CHANNELS) begin
      int plain_count;
      int negated_count;
      bit expected;
      plain_count   = frame_plain.exists(start) ? frame_plain[start] : 0;
      negated_count = frame_negated.exists(start) ? frame_negated[start] : 0;
      expected      = (start >= switch_start) ? new_setting : old_setting;
      if (plain_count > 0 && negated_count > 0) begin
        miss($sformatf("%s: frame at edge %0d mixes settings, %0d samples plain and %0d negated", what, start,
                       plain_count, negated_count));
        bad++;
      end else if (plain_count + negated_count == 0) begin
        miss($sformatf("%s: frame at edge %0d has no sample that shows its setting", what, start));
        bad++;
      end else if ((negated_count > 0) != expected) begin
        miss($sformatf("%s: frame at edge %0d shows invert %0d, expected %0d (new setting from the frame at %0d)",
                       what, start, negated_count > 0, expected, switch_start));
        bad++;
      end
    end
    if (bad == 0) note($sformatf("%s: frames %0d to %0d as expected, new setting from the frame at edge %0d", what,
                                 first, last, switch_start));
  endtask

  // ==========================================================================
  // Common scenes
  // ==========================================================================

  // Transmit channel c: code phase and carrier differ per channel
  function automatic int tx_chip_of(int c);
    return 1023 - 40 + 61 * c;
  endfunction

  task automatic setup_tx_all(input int first, input int last, input int span, input int bit_period_low,
                              input int bit_period_high);
    for (int c = first; c <= last; c++) queue_code_span(c, tx_chip_of(c), span);
    load_codes();
    for (int c = first; c <= last; c++) begin
      setup_tx(c, tx_chip_of(c), TX_CODE_RATE_NOMINAL, 32'h1000_0000 * c, 32'sd4194304 * (c - 7),
               (c % 4 == 3) ? 24'h00_0400 : 24'h0, (c < 8) ? bit_period_low : bit_period_high, 1'b1);
    end
  endtask

  task automatic wait_ns(input realtime t);
    #(t);
  endtask

  task automatic wait_tx_edge(input longint at_edge);
    while (tx_edge < at_edge) @(negedge tx_clk);
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  // Issues a posted write and asserts the domain's reset 'delay' ring cycles
  // after the edge that samples it. Returns whether the flit was accepted.
  task automatic write_then_reset(input int side, input bit [15:0] addr, input bit [31:0] data,
                                  input real delay, output bit accepted);
    int     id;
    flit_t  out;
    longint k;
    ring_issue(1'b1, addr, data, id);
    while (!ring_issue_edge.exists(id)) @(ring_served);
    k = ring_issue_edge[id];
    while (ring_edge < k) @(posedge ring_clk);
    #(delay * RING_PERIOD);
    if (side == 0) assert_tx_reset();
    else assert_rx_reset();
    ring_collect(id, out, k);
    accepted = out.valid && out.done && !out.error;
    note($sformatf("%s write sampled at ring edge %0d, reset %.2f cycles later: %s", side == 0 ? "tx" : "rx", k,
                   delay, accepted ? "accepted" : "refused"));
  endtask

  // A write in flight when its domain resets is lost and sets the sticky
  // bit. The reset delay steps through the ring stages until a write is
  // accepted with its domain entering reset before the receiver can act.
  task automatic lost_write(input int side, input bit [15:0] addr, input bit [31:0] data);
    real delays [3] = '{0.25, 2.25, 4.25};
    bit  reached = 1'b0;
    int  lost_bit;
    int  reset_bit;
    lost_bit  = (side == 0) ? TX_WRITE_LOST : RX_WRITE_LOST;
    reset_bit = (side == 0) ? TX_IN_RESET : RX_IN_RESET;
    for (int t = 0; t < 3 && !reached; t++) begin
      bit accepted;
      #(2000.0);
      write_then_reset(side, addr, data, delays[t], accepted);
      #(300.0);
      expect_read(STATUS_ADDR, 32'(1 << reset_bit) | 32'(accepted << lost_bit),
                  32'(1 << reset_bit) | 32'(1 << lost_bit), "STATUS with a write in flight at the reset");
      if (t == 0) begin
        // Accesses into a domain in reset
        if (side == 0) begin
          expect_access(1'b1, TX_CONTROL_ADDR, 32'd1, 1'b1, "TX_CONTROL while tx in reset");
          expect_access(1'b1, TX_CHANNEL_BASE + 16'd2, 32'h1234, 1'b1, "TX_CARRIER_RATE while tx in reset");
          expect_access(1'b1, COMMAND_BASE + 16'd1, 32'hDEAD_0001, 1'b1, "push while tx in reset");
          expect_words_waiting(0, 0, "COMMAND_PUSH read while tx in reset");
        end else begin
          expect_access(1'b1, RX_CONTROL_ADDR, 32'd1, 1'b1, "RX_CONTROL while rx in reset");
          expect_access(1'b1, RX_CHANNEL_BASE + 16'd2, 32'h1234, 1'b1, "RX_CARRIER_RATE while rx in reset");
          expect_access(1'b1, CODE_BASE + 16'd5, 32'h5555_AAAA, 1'b1, "code write while rx in reset");
        end
      end
      if (accepted) begin
        reached = 1'b1;
        expect_access(1'b1, STATUS_ADDR, 32'(1 << lost_bit), 1'b0, "STATUS clear");
        expect_read(STATUS_ADDR, 32'h0, 32'(1 << lost_bit), "STATUS after clearing the lost write");
      end
      if (t < 2 && !accepted) begin
        #(300.0);
        if (side == 0) release_tx_reset();
        else release_rx_reset();
      end
    end
    if (!reached) miss($sformatf("no %s write could be caught in flight by its reset", side == 0 ? "tx" : "rx"));
  endtask

  // Releases a domain's reset and sends a write in every ring cycle around
  // the moment the ring sees the in-reset flag fall. Writes sampled while the
  // flag is set are refused; the first after it is taken.
  task automatic first_write_after_reset(input int side, input bit [15:0] addr, input bit [31:0] data,
                                         input bit control);
    int      ids [$];
    flit_t   out;
    longint  k;
    longint  first = -1;
    longint  release_edge;
    realtime fall_low;
    realtime fall_high;
    int      stretch;
    realtime period;

    stretch = (side == 0) ? TX_RESET_STRETCH : RX_RESET_STRETCH;
    period  = (side == 0) ? tx_period : RX_PERIOD;
    if (side == 0) release_tx_reset();
    else release_rx_reset();
    fall_low  = $realtime + real'(stretch + 1) * period;
    fall_high = $realtime + real'(stretch + 4) * period;
    while (ring_time(ring_edge + 1) < fall_low - 6.0 * RING_PERIOD) @(ring_served);
    for (int n = 0; n < 14; n++) begin
      int id;
      ring_issue(1'b1, addr, data, id);
      ids.push_back(id);
    end
    foreach (ids[n]) begin
      ring_collect(ids[n], out, k);
      if (!out.valid || !out.done) miss($sformatf("write at ring edge %0d after the reset lost: %h", k, out));
      if (!out.error) begin
        if (first < 0) first = k;
        post_last[side] = k;
        if (side == 0) model_tx_write(control, 0, addr - TX_CHANNEL_BASE, data, k);
        else model_rx_write((addr - RX_CHANNEL_BASE) / 8, (addr - RX_CHANNEL_BASE) % 8, data, k, rx_model.rounds, 1'b0);
      end
    end
    if (first < 0) begin
      miss("no write taken after the reset ended");
    end else begin
      if (ring_time(first) + 5.0 * RING_PERIOD < fall_low) begin
        miss($sformatf("write at ring edge %0d taken before the domain left reset (%0.1f ns)", first, fall_low));
      end
      if (ring_time(first) > fall_high + 4.0 * RING_PERIOD) begin
        miss($sformatf("first write after the reset taken only at ring edge %0d (reset ended by %0.1f ns)",
                       first, fall_high));
      end
      note($sformatf("first write after the reset taken at ring edge %0d, %0.1f ns after the reset ended",
                     first, ring_time(first) - fall_low));
    end
  endtask

  task automatic expect_words_waiting(input int c, input int value, input string what);
    expect_read(COMMAND_BASE + 16'(c), 32'(value), 32'h3F, what);
  endtask

  // Words waiting as the ring sees them may differ from the model by the one
  // fetch in flight
  task automatic check_words_waiting(input int c);
    bit [31:0]    data;
    prut_tx_model m;
    int           model_count;
    m           = tx_model.main();
    model_count = m.waiting_words(c);
    read_register(COMMAND_BASE + 16'(c), data);
    if (int'(data[5:0]) > model_count + 1 || int'(data[5:0]) + 1 < model_count) begin
      miss($sformatf("channel %0d: %0d command words waiting, model %0d", c, data[5:0], model_count));
    end
  endtask

  task automatic start_measure();
    longint       frame_start;
    prut_tx_model m;
    m            = tx_model.main();
    frame_start  = tx_edge + 2 * MODEL_LAG;
    frame_start += CHANNELS - ((frame_start - m.frame_origin) % CHANNELS);
    window_from  = frame_start + 9;
    window_to    = 64'sh3FFF_FFFF_FFFF_FFFF;
    window_valid = 0;
    rx_measure_from_slot = grid_slot;
    rx_measure_from      = $realtime;
    foreach (rx_measure_count[c]) rx_measure_count[c] = rx_model.integrated[c];
  endtask

  task automatic stop_measure(input int frames, input int rx_channels);
    real    tx_rate;
    real    rx_rate;
    real    rx_total;
    longint frames_done;
    rx_total    = 0.0;
    frames_done = (tx_edge - window_from) / CHANNELS;
    if (frames_done > frames) frames_done = frames;
    window_to = window_from + frames_done * CHANNELS;
    for (int c = 0; c < rx_channels; c++) rx_total += real'(rx_model.integrated[c] - rx_measure_count[c]);
    rx_rate = rx_total / real'(rx_channels) / (real'((grid_slot - rx_measure_from_slot) * GRID) * RX_PERIOD / 1000.0);
    wait_tx_edge(window_to + MODEL_LAG + 2);
    tx_rate = real'(window_valid) / real'(CHANNELS) / (real'(frames_done * CHANNELS) * tx_period / 1000.0);
    note($sformatf("throughput over %0d frames: %0d valid samples; rx %0d samples accepted", frames_done,
                   window_valid, rx_model.accepted));
    rx_rate_measured = rx_rate;
    $display("FIGURE tx_msps_per_channel %s", significant5(tx_rate));
  endtask

  // The receive rate is taken from the model, so it is printed only once
  // every dump of the run has matched; otherwise it is 0
  task automatic report_rx_rate(input int misses_before);
    if (misses == misses_before) begin
      $display("FIGURE rx_msps %s", significant5(rx_rate_measured));
    end else begin
      note("receive rate not shown: the dumps of the window did not all match the model");
      $display("FIGURE rx_msps %s", significant5(0.0));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Workload: every channel on both sides
  // --------------------------------------------------------------------------

  task automatic test_workload();
    longint k0;
    int     rx_chip [CHANNELS];
    int     misses_before;

    for (int c = 0; c < CHANNELS; c++) begin
      if (c < 4)       rx_chip[c] = 1023 - 20 - 4 * c;
      else if (c < 12) rx_chip[c] = 2046 - 30 - 3 * c;
      else             rx_chip[c] = 3069 - 150 - 2 * c;
      queue_code_span(c, tx_chip_of(c), 200);
      queue_code_span(c, rx_chip[c], (c < 12) ? 200 : 800);
    end
    for (int c = 4; c < 12; c++) add_own_signal(c, rx_chip[c], RX_CODE_RATE_NOMINAL, 32'd0, 9);
    feed_tx[0] = 1'b1;
    feed_tx[1] = 1'b1;

    load_codes();
    fork
      begin
        for (int c = 0; c < CHANNELS; c++) begin
          setup_rx(c, rx_chip[c], (c < 12) ? RX_CODE_RATE_NOMINAL : RX_CODE_RATE_FAST, 32'h0400_0000 * c,
                   (c < 4) ? 32'h0004_0000 : 32'd0, rx_ctrl(1'b1, c == 12 || c == 13, 2, 4));
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        setup_tx(c, tx_chip_of(c), TX_CODE_RATE_NOMINAL, 32'h1000_0000 * c, 32'sd4194304 * (c - 7),
                 (c % 4 == 3) ? 24'h00_0400 : 24'h0, (c < 8) ? 0 : 1, 1'b1);
      end
    join

    for (int c = 0; c < CHANNELS; c++) begin
      for (int w = 0; w < 3; w++) push_command(c, 32'hC0DE_0000 ^ (c << 8) ^ (w * 32'h1111_0001));
    end

    start_rx();
    start_tx(k0);
    wait_ns(20000.0);
    start_measure();
    for (int c = 0; c < CHANNELS; c++) push_command(c, 32'h5A5A_0000 | c);
    wait_ns(45000.0);
    stop_measure(2000, CHANNELS);
    report_latency();
    invert_workload();
    end_traffic();
    for (int c = 0; c < CHANNELS; c++) check_words_waiting(c);
    wait_ns(DUMP_WRITTEN_NS);
    misses_before = misses;
    check_receive_side();
    report_rx_rate(misses_before);
    check_snapshots(1'b1);
    expect_read(STATUS_ADDR, 32'h30, 32'hFF, "STATUS in the workload");
  endtask

  // Every channel with invert 1, and the latency again, after a restart
  // with the field set
  task automatic invert_workload();
    longint k0;
    tx_control(1'b0);
    wait_ns(2000.0);
    start_tx(k0, 1'b1);
    start_invert_watch(k0 + 2);
    wait_ns(4000.0);
    check_invert_frames(k0 + 2, k0 + 2 + 12 * CHANNELS, k0 + 2, 1'b1, 1'b1, "workload with invert 1");
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_negated[c] < 8) miss($sformatf("workload with invert 1: channel %0d shows %0d negated samples",
                                                 c, channel_negated[c]));
    end
    invert_watch_on = 1'b0;
    report_latency("tx_latency_inverted");
  endtask

  // --------------------------------------------------------------------------
  // Reset of the transmit domain alone
  // --------------------------------------------------------------------------

  task automatic test_tx_reset();
    longint    k0;
    int        ids [$];
    flit_t     out;
    longint    k;
    int        high_run;
    int        longest;
    bit [31:0] word;

    for (int c = 0; c < CHANNELS; c++) queue_code_span(c, tx_chip_of(c), 300);
    for (int c = 0; c < 8; c++) queue_code_span(c, tx_chip_of(c) + 100, 200);
    for (int c = 0; c < 2; c++) queue_code_span(c, tx_chip_of(c) + 150, 100);
    for (int c = 0; c < 4; c++) queue_code_span(c, 2046 - 12 - 8 * c, 260);
    for (int c = 0; c < 4; c++) add_own_signal(c, 2046 - 12 - 8 * c, RX_CODE_RATE_NOMINAL, 32'd0, 20);
    load_codes();
    fork
      begin
        for (int c = 0; c < 4; c++) setup_rx(c, 2046 - 12 - 8 * c, RX_CODE_RATE_NOMINAL, 0, 0, rx_ctrl(1, 0, 0, 0));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        setup_tx(c, tx_chip_of(c), TX_CODE_RATE_NOMINAL, 32'h1000_0000 * c, 32'sd4194304 * (c - 7),
                 24'h0, 0, 1'b1);
      end
    join
    for (int c = 0; c < 6; c++) begin
      push_command(c, 32'hA000_0000 | c);
      push_command(c, 32'hB000_0000 | c);
    end
    start_rx();
    start_tx(k0);
    wait_ns(8000.0);

    // Write in flight, accesses while in reset, then the first access after
    for (int c = 0; c < 6; c++) push_command(c, 32'hE000_0000 | c);
    // The lost write goes to a register that the set-up below leaves alone,
    // so that a replay after the reset would show at the pins
    lost_write(0, TX_CHANNEL_BASE + 16'(8 * 2 + TX_CARRIER_ACCEL), 32'h0000_1234);
    #(300.0);
    first_write_after_reset(0, TX_CHANNEL_BASE + 16'(TX_CARRIER_PHASE), 32'h0000_0000, 1'b0);
    wait_ns(1000.0);
    expect_read(STATUS_ADDR, 32'h0, 32'h0000_0005, "STATUS after the tx reset");
    for (int c = 0; c < 6; c++) expect_words_waiting(c, 0, "command buffer after the tx reset");

    // The side comes back disabled with every register cleared
    for (int c = 0; c < 8; c++) begin
      setup_tx(c, tx_chip_of(c) + 100, TX_CODE_RATE_NOMINAL, 32'h0800_0000 * c, 32'sd2097152 * (c - 3),
               24'h0, 0, 1'b1);
    end
    push_command(0, 32'h1234_5678);
    push_command(1, 32'h8765_4321);
    start_tx(k0);
    wait_ns(15000.0);

    // A 12 ns pulse, while channel 1 is at the head of the ring: the ring
    // must still see the flag
    begin
      prut_tx_model m;
      m = tx_model.main();
      do @(posedge tx_clk); while (m.head(tx_edge) != 1);
    end
    #(3.0);
    assert_tx_reset();
    #(12.0);
    release_tx_reset();
    for (int n = 0; n < 24; n++) begin
      int id;
      ring_issue(1'b0, STATUS_ADDR, 32'h0, id);
      ids.push_back(id);
    end
    high_run = 0;
    longest  = 0;
    foreach (ids[n]) begin
      ring_collect(ids[n], out, k);
      if (out.data[TX_IN_RESET]) high_run++;
      else high_run = 0;
      if (high_run > longest) longest = high_run;
    end
    ids.delete();
    if (longest < 7) miss($sformatf("tx in-reset flag seen for %0d ring cycles after a 12 ns pulse", longest));
    wait_ns(1000.0);

    // A second pulse, with pushes across the end of the reset
    for (int c = 0; c < 2; c++) push_command(c, 32'hF000_0000 | c);
    wait_ns(500.0);
    @(posedge tx_clk);
    #(7.0);
    assert_tx_reset();
    #(12.0);
    release_tx_reset();
    for (int n = 0; n < 20; n++) begin
      int id;
      ring_issue(1'b1, COMMAND_BASE + 16'd1, 32'h7700_0000 + n, id);
      ids.push_back(id);
    end
    // Refused while tx is in reset and two cycles after, taken from then on
    begin
      bit taken = 1'b0;
      foreach (ids[n]) begin
        ring_collect(ids[n], out, k);
        if (!out.valid || !out.done) begin
          miss($sformatf("push at ring edge %0d lost", k));
        end else if (!out.error) begin
          taken = 1'b1;
          tx_model.push_command(1, 32'h7700_0000 + n, tx_edge_from(ring_time(k)),
                                tx_edge_from(ring_time(k) + COMMAND_VISIBLE_NS));
        end else if (taken) begin
          miss($sformatf("push at ring edge %0d refused after an earlier one was taken", k));
        end
      end
      if (!taken) miss("no push taken after the short tx reset");
    end
    ids.delete();
    wait_ns(1000.0);
    read_register(COMMAND_BASE + 16'd0, word);
    if (word[5:0] != 0) miss($sformatf("channel 0 keeps %0d stale command words after the tx reset", word[5:0]));

    // The reset brought the ring back to channel 0, so the first frame
    // starts with channel 0 although no channel write has turned the ring
    // since. The channels are set up while the side runs.
    start_tx(k0);
    for (int c = 0; c < 2; c++) begin
      setup_tx(c, tx_chip_of(c) + 150, TX_CODE_RATE_NOMINAL, 32'h0, 32'sd1048576 * (c + 1), 24'h0, 0, 1'b1);
    end
    wait_ns(40000.0);
    invert_tx_reset();
    end_traffic();
    wait_ns(DUMP_WRITTEN_NS);
    check_receive_side();
    check_snapshots(1'b1);
  endtask

  // Channels 8 to 11 run on the code words loaded at the start of the test
  task automatic setup_tx_invert_channels();
    for (int c = 8; c < 12; c++) begin
      setup_tx(c, tx_chip_of(c) + 20, TX_CODE_RATE_NOMINAL, 32'h1000_0000 * c, 32'sd2097152 * (c - 9), 24'h0, 0,
               1'b1);
    end
  endtask

  // A tx reset in mid-traffic with invert 1. TX_CONTROL is refused while
  // the ring sees the side in reset and taken in the first cycle after, so
  // that write alone sets the field for the next start. A second reset
  // clears it, and the restart with invert 0 shows no negated sample.
  task automatic invert_tx_reset();
    longint k0;
    tx_control(1'b1, 1'b1);
    wait_ns(3000.0);
    assert_tx_reset();
    wait_ns(600.0);
    first_write_after_reset(0, TX_CONTROL_ADDR, 32'h0000_0003, 1'b1);
    wait_ns(1000.0);
    setup_tx_invert_channels();
    k0 = tx_edge + 20;
    schedule_epoch(k0);
    start_invert_watch(k0 + 2);
    wait_ns(3000.0);
    check_invert_frames(k0 + 2, k0 + 2 + 8 * CHANNELS, k0 + 2, 1'b1, 1'b1,
                        "start after TX_CONTROL in the first cycle after the tx reset");

    assert_tx_reset();
    wait_ns(600.0);
    release_tx_reset();
    wait_ns(1000.0);
    expect_read(STATUS_ADDR, 32'h0, 32'h0000_0005, "STATUS after the tx reset with invert 1");
    setup_tx_invert_channels();
    start_tx(k0);
    start_invert_watch(k0 + 2);
    wait_ns(3000.0);
    check_invert_frames(k0 + 2, k0 + 2 + 8 * CHANNELS, k0 + 2, 1'b0, 1'b0, "restart after the tx reset");
    invert_watch_on = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Reset of the receive domain alone
  // --------------------------------------------------------------------------

  task automatic test_rx_reset();
    longint k0;
    longint period_frames = 400;

    for (int c = 0; c < 4; c++) queue_code_span(c, tx_chip_of(c), 200);
    for (int c = 0; c < 8; c++) queue_code_span(c, 1023 - 8 - 6 * c, 60);
    for (int c = 0; c < 4; c++) queue_code_span(c, 2046 - 10 - 6 * c, 200);
    for (int c = 0; c < 4; c++) add_own_signal(c, 1023 - 8 - 6 * c, RX_CODE_RATE_NOMINAL, 32'd0, 20);
    load_codes();
    fork
      begin
        for (int c = 0; c < 8; c++) setup_rx(c, 1023 - 8 - 6 * c, RX_CODE_RATE_NOMINAL, 0, 0, rx_ctrl(1, 0, 0, 0));
      end
      for (int c = 0; c < 4; c++) begin
        setup_tx(c, tx_chip_of(c), TX_CODE_RATE_NOMINAL, 32'h1000_0000 * c, 32'sd4194304 * (c - 2), 24'h0, 0, 1);
      end
    join
    for (int c = 0; c < 4; c++) push_command(c, 32'h0F0F_0000 | c);
    start_rx();
    start_tx(k0);
    wait_ns(12000.0);
    check_dumps();

    // Write in flight, then the reset; transmit keeps running
    lost_write(1, RX_CHANNEL_BASE + 16'(8 * 1 + RX_CARRIER_RATE), 32'h0001_2345);
    for (int n = 0; n < 5; n++) add_extra_sample(rx_edge + 10 + 7 * n);
    #(300.0);
    first_write_after_reset(1, RX_CHANNEL_BASE + 16'(8 * 9 + RX_CARRIER_PHASE), 32'h0000_2000, 1'b0);
    wait_ns(1500.0);
    expect_read(STATUS_ADDR, 32'h0, 32'h0000_000A, "STATUS after the rx reset");
    expect_read(DUMP_BANK_ADDR, 32'h0, 32'h0000_FFFF, "DUMP_BANK after the rx reset");
    expect_read(RLOG_COUNT_ADDR, 32'h0, 32'h0000_00FF, "RLOG_COUNT after the rx reset");
    log_checked = 0;
    dump_checked.delete();

    // The side comes back disabled with every register cleared; a new
    // reference reaches it before the first dump
    for (int c = 0; c < 4; c++) setup_rx(c, 2046 - 10 - 6 * c, RX_CODE_RATE_NOMINAL, 0, 0, rx_ctrl(1, 0, 0, 0));
    own_count = 0;
    for (int c = 0; c < 4; c++) add_own_signal(c, 2046 - 10 - 6 * c, RX_CODE_RATE_NOMINAL, 32'd0, 20);
    begin
      prut_tx_model m;
      longint       aligned;
      m       = tx_model.main();
      aligned = m.epoch_edge + ((tx_edge + 200 - m.epoch_edge) / CHANNELS + 1) * CHANNELS;
      schedule_epoch(aligned);
    end
    start_rx();
    wait_ns(40000.0);
    end_traffic();
    wait_ns(DUMP_WRITTEN_NS);
    check_receive_side();
    check_snapshots(1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Reset of the ring domain alone
  // --------------------------------------------------------------------------

  task automatic test_ring_reset();
    longint k0;
    int     ids [$];
    flit_t  out;
    longint k;
    int     id;

    for (int c = 0; c < CHANNELS; c++) queue_code_span(c, tx_chip_of(c), 200);
    queue_code_span(10, 1500, 200);
    for (int c = 0; c < 4; c++) queue_code_span(c, 1023 - 8 - 6 * c, 200);
    for (int c = 0; c < 4; c++) add_own_signal(c, 1023 - 8 - 6 * c, RX_CODE_RATE_NOMINAL, 32'd0, 20);
    load_codes();
    fork
      begin
        for (int c = 0; c < 4; c++) setup_rx(c, 1023 - 8 - 6 * c, RX_CODE_RATE_NOMINAL, 0, 0, rx_ctrl(1, 0, 0, 0));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        setup_tx(c, tx_chip_of(c), TX_CODE_RATE_NOMINAL, 32'h1000_0000 * c, 32'sd4194304 * (c - 7), 24'h0, 0, 1);
      end
    join
    for (int c = 2; c < 4; c++) begin
      for (int w = 0; w < 4; w++) push_command(c, 32'h3C00_0000 | (c << 8) | w);
    end
    start_rx();
    start_tx(k0);
    wait_ns(6000.0);

    // Three completed writes to tx and one to rx, then the ring reset: the
    // request toggles fall back and no write may be performed
    tx_write(9, TX_CHANNEL_CTRL, 32'h0000_0000);
    wait_ns(1500.0);
    tx_write(9, TX_CHANNEL_CTRL, 32'h0000_0001);
    wait_ns(1500.0);
    tx_write(10, TX_CODE_PHASE, 32'd1500);
    rx_write(9, RX_CARRIER_RATE, 32'h0000_0005);
    wait_ns(2000.0);
    check_words_waiting(3);
    ring_reset(200.0);

    // ID in every cycle across the end of the reset
    for (int n = 0; n < 16; n++) begin
      ring_issue(1'b0, ID_ADDR, 32'h0, id);
      ids.push_back(id);
    end
    foreach (ids[n]) begin
      ring_collect(ids[n], out, k);
      if (out.valid && (!out.done || out.error || out.data != ID_VALUE)) begin
        miss($sformatf("ID read at ring edge %0d after the ring reset gives %h", k, out));
      end
    end
    ids.delete();
    if (ring_first_taken < 0) miss("no flit taken after the ring reset");
    else note($sformatf("first flit after the ring reset taken at ring edge %0d", ring_first_taken));

    // Writes and pushes right after the reset
    tx_write(4, TX_CARRIER_PHASE, 32'h4000_0000);
    push_command(2, 32'h2222_2222);
    expect_words_waiting(3, 0, "command buffer after the ring reset");
    expect_read(STATUS_ADDR, 32'h0, 32'h0000_00C3, "STATUS after the ring reset");
    wait_ns(DUMP_WRITTEN_NS);
    check_receive_side();

    // A write sampled just before the ring reset is not performed
    wait_ns(2000.0);
    ring_issue(1'b1, TX_CHANNEL_BASE + 16'(8 * 6 + TX_CHANNEL_CTRL), 32'h0, id);
    while (!ring_issue_edge.exists(id)) @(ring_served);
    k = ring_issue_edge[id];
    while (ring_edge < k) @(posedge ring_clk);
    #(5.0);
    fork
      ring_reset(150.0);
    join_none
    ring_collect(id, out, k);
    if (out != '0) miss($sformatf("write sampled at ring edge %0d before the ring reset leaves as %h", k, out));
    wait_ns(1500.0);
    tx_write(5, TX_CARRIER_RATE, 32'h0000_0000);
    wait_ns(30000.0);
    invert_ring_reset(k0);
    end_traffic();
    wait_ns(DUMP_WRITTEN_NS);
    check_receive_side();
    check_snapshots(1'b1);
  endtask

  // TX_CONTROL in every ring cycle across the end of a ring reset: the
  // first flit that the ring does not lose is taken and performed, and the
  // side switches to invert 1 at the frame of its edge W
  task automatic invert_ring_reset(input longint k0);
    int     ids [$];
    flit_t  out;
    longint k;
    longint first;
    longint w;
    longint start;
    first = -1;
    start_invert_watch(k0 + 2);
    ring_reset(200.0);
    for (int n = 0; n < 16; n++) begin
      int id;
      ring_issue(1'b1, TX_CONTROL_ADDR, 32'h0000_0003, id);
      ids.push_back(id);
    end
    foreach (ids[n]) begin
      ring_collect(ids[n], out, k);
      if (out == '0) begin
        if (first >= 0) miss($sformatf("TX_CONTROL write at ring edge %0d lost after one was taken", k));
      end else if (first < 0) begin
        first = k;
        if (!out.valid || !out.done || out.error) begin
          miss($sformatf("TX_CONTROL write in the first cycle after the ring reset (edge %0d) leaves as %h", k, out));
        end else begin
          model_tx_write(1'b1, 0, 0, 32'h0000_0003, k);
          post_last[0] = k;
        end
      end else if (out.valid && out.done && !out.error) begin
        model_tx_write(1'b1, 0, 0, 32'h0000_0003, k);
        post_last[0] = k;
      end
    end
    if (first < 0) begin
      miss("no TX_CONTROL write taken after the ring reset");
    end else begin
      w     = control_edge(first);
      start = first_frame_after(k0 + 2, w);
      note($sformatf("TX_CONTROL after the ring reset taken at ring edge %0d, W %0d", first, w));
      check_invert_frames(start - 2 * CHANNELS, start + 2 * CHANNELS, start, 1'b0, 1'b1,
                          "invert set by the first flit after the ring reset");
    end
    invert_watch_on = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Enable and disable in mid-traffic, configuration of a stopped side
  // --------------------------------------------------------------------------

  // A write to a stopped side is done within one rotation, so the buffer is
  // free again within 14 ring cycles of its flit: five ring stages, the
  // request synchronizer, the rotation and the three-stage acknowledge
  task automatic stopped_write(input int side, input int c, input int index, input bit [31:0] data);
    longint    k;
    bit        ok;
    bit [31:0] status;
    flit_t     out;
    longint    r;
    int        busy_bit;
    busy_bit = (side == 0) ? TX_BUSY : RX_BUSY;
    post(side, ((side == 0) ? TX_CHANNEL_BASE : RX_CHANNEL_BASE) + 16'(8 * c + index), data, k, ok);
    if (!ok) return;
    if (side == 0) model_tx_write(1'b0, c, index, data, k);
    else model_rx_write(c, index, data, k, rx_model.rounds, 1'b0);
    while (ring_edge < k + 13) @(ring_served);
    ring_transfer(1'b0, STATUS_ADDR, 32'h0, out, r);
    if (out.data[busy_bit]) miss($sformatf("write to the stopped side at ring edge %0d still busy at edge %0d", k, r));
  endtask

  task automatic test_enable();
    longint k0;
    bit [31:0] status;

    for (int c = 0; c < CHANNELS; c++) queue_code_span(c, tx_chip_of(c), 220);
    queue_code_span(4, 2500, 200);
    for (int c = 0; c < 8; c++) queue_code_span(c, 3069 - 10 - 5 * c, 200);
    for (int c = 0; c < 4; c++) add_own_signal(c, 3069 - 10 - 5 * c, RX_CODE_RATE_NOMINAL, 32'd0, 20);
    load_codes();
    fork
      begin
        for (int c = 0; c < 8; c++) setup_rx(c, 3069 - 10 - 5 * c, RX_CODE_RATE_NOMINAL, 0, 0, rx_ctrl(1, 0, 0, 0));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        setup_tx(c, tx_chip_of(c), TX_CODE_RATE_NOMINAL, 32'h1000_0000 * c, 32'sd4194304 * (c - 7), 24'h0, 0, 1);
      end
    join
    start_rx();
    start_tx(k0);
    wait_ns(8000.0);
    wait_ns(SNAPSHOT_NS);
    expect_read(STATUS_ADDR, 32'h30, 32'h30, "STATUS with both sides running");
    invert_running(k0);

    // Transmit side stopped in mid-traffic, configured, started again
    tx_control(1'b0);
    wait_ns(3000.0);
    expect_read(STATUS_ADDR, 32'h20, 32'h30, "STATUS with tx stopped");
    stopped_write(0, 3, TX_CARRIER_RATE, 32'h0300_0000);
    stopped_write(0, 4, TX_CODE_PHASE, 32'd2500);
    stopped_write(0, 5, TX_CHANNEL_CTRL, 32'h0);
    stopped_write(0, 6, TX_CARRIER_PHASE, 32'h8000_0000);
    wait_ns(2000.0);
    start_tx(k0);
    wait_ns(8000.0);

    // Receive side stopped in mid-traffic; samples while stopped are ignored
    quiet_grid(1000);
    wait_ns(2000.0);
    rx_control(1'b0);
    wait_ns(1000.0);
    stop_grid();
    rx_model.running = 1'b0;
    for (int n = 0; n < 6; n++) add_extra_sample(rx_edge + 20 + 5 * n);
    wait_ns(2000.0);
    expect_read(STATUS_ADDR, 32'h10, 32'h30, "STATUS with rx stopped");
    stopped_write(1, 1, RX_CARRIER_RATE, 32'h0001_0000);
    stopped_write(1, 5, RX_CODE_PHASE, 32'd3069 - 40);
    stopped_write(1, 2, RX_CHANNEL_CTRL, rx_ctrl(0, 0, 0, 0));
    wait_ns(1000.0);
    start_rx();
    wait_ns(30000.0);

    // Transmit stopped again while receive runs on
    tx_control(1'b0);
    wait_ns(4000.0);
    tx_control(1'b1);
    wait_ns(1000.0);
    schedule_epoch(tx_edge + 37);
    wait_ns(10000.0);
    invert_stopped();
    end_traffic();
    wait_ns(DUMP_WRITTEN_NS);
    check_receive_side();
    check_snapshots(1'b1);
  endtask

  // Invert set and cleared while every channel runs, each write placed on
  // one side of the rule S(f, 0) + 7 >= W. The second write sets bits that
  // TX_CONTROL ignores.
  task automatic invert_running(input longint k0);
    longint w;
    longint start;
    start_invert_watch(k0 + 2);

    control_at_offset(32'h0000_0003, k0 + 2, 7, "invert set at S(f, 0) + 7", w);
    start = first_frame_after(k0 + 2, w);
    check_invert_frames(start - 2 * CHANNELS, start + 2 * CHANNELS, start, 1'b0, 1'b1, "invert set at S(f, 0) + 7");

    control_at_offset(32'hA5A5_A5A5, k0 + 2, 8, "invert cleared at S(f, 0) + 8", w);
    start = first_frame_after(k0 + 2, w);
    check_invert_frames(start - 2 * CHANNELS, start + 2 * CHANNELS, start, 1'b1, 1'b0,
                        "invert cleared at S(f, 0) + 8");
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_negated[c] == 0) miss($sformatf("invert while running: channel %0d shows no negated sample", c));
    end
    invert_watch_on = 1'b0;
  endtask

  // Writes during the drain frame, to the stopped side and to the side
  // waiting for its epoch
  task automatic invert_stopped();
    prut_tx_model m;
    longint       origin;
    longint       planned;
    longint       w;
    longint       drained;
    longint       drain_start;
    longint       k;
    bit           ok;
    int           id;
    int           ids [$];
    flit_t        out;
    m      = tx_model.main();
    origin = m.frame_origin;

    // Disable early in a frame, then invert 1 in every cycle until the
    // buffer takes it, which is in the drain frame
    drained = -1;
    wait_control_slot(origin, 1, planned);
    ring_issue(1'b1, TX_CONTROL_ADDR, 32'h0000_0000, id);
    for (int n = 0; n < 10; n++) begin
      int next_id;
      ring_issue(1'b1, TX_CONTROL_ADDR, 32'h0000_0002, next_id);
      ids.push_back(next_id);
    end
    collect_control(id, 32'h0000_0000, planned, "disable before the drain frame", w);
    foreach (ids[n]) begin
      ring_collect(ids[n], out, k);
      if (!out.valid || !out.done) begin
        miss($sformatf("TX_CONTROL write at ring edge %0d lost: %h", k, out));
      end else if (!out.error) begin
        model_tx_write(1'b1, 0, 0, 32'h0000_0002, k);
        post_last[0] = k;
        if (drained < 0) drained = control_edge(k);
      end
    end
    wait_ns(1500.0);
    wait_tx_edge(drained + 3 * CHANNELS + MODEL_LAG);
    drain_start = last_valid_slot - (last_valid_slot - origin) % CHANNELS + CHANNELS;
    if (drained < 0) begin
      miss("bench: no TX_CONTROL write taken after the disable");
    end else if (drained < drain_start || drained >= drain_start + CHANNELS) begin
      miss($sformatf("bench: TX_CONTROL performed at edge %0d, outside the drain frame at edge %0d", drained,
                     drain_start));
    end else begin
      note($sformatf("TX_CONTROL performed at edge %0d, %0d edges into the drain frame", drained,
                     drained - drain_start));
    end

    // The stopped side performs the write within one rotation and shows 0
    post(0, TX_CONTROL_ADDR, 32'h0000_0002, k, ok);
    if (ok) begin
      model_tx_write(1'b1, 0, 0, 32'h0000_0002, k);
      while (ring_edge < k + 13) @(ring_served);
      ring_transfer(1'b0, STATUS_ADDR, 32'h0, out, k);
      if (out.data[TX_BUSY]) miss($sformatf("TX_CONTROL to the stopped side still busy at ring edge %0d", k));
    end

    // Enabled with invert 0, then invert 1 while the side waits, with the
    // epoch 9 edges before W, so S(0, 0) + 7 = W
    tx_control(1'b1, 1'b0);
    wait_ns(1000.0);
    wait_control_slot(0, -1, planned);
    w = control_edge(planned);
    schedule_epoch(w - 9);
    ring_issue(1'b1, TX_CONTROL_ADDR, 32'h0000_0003, id);
    collect_control(id, 32'h0000_0003, planned, "invert set while waiting", w);
    start_invert_watch(w - 7);
    check_invert_frames(w - 7, w - 7 + 2 * CHANNELS, w - 7, 1'b0, 1'b1, "invert set while waiting, W = S(0, 0) + 7");
    invert_watch_on = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Ring errors
  // --------------------------------------------------------------------------

  task automatic test_errors();
    bit [15:0] addresses [$];
    int        ids [$];
    flit_t     out;
    flit_t     f;
    longint    k;
    longint    k0;
    int        id;
    int        id_second;

    // Decoding, by address alone
    addresses = '{16'h0006, 16'h00FF, 16'h0101, 16'h0181, 16'h01FF, 16'h0206, 16'h0207,
                  TX_CHANNEL_BASE + 16'(8 * CHANNELS), 16'h02FF, 16'h0305, 16'h0306, 16'h0307,
                  RX_CHANNEL_BASE + 16'(8 * CHANNELS), 16'h03FF, COMMAND_BASE + 16'(CHANNELS), 16'h04FF,
                  16'h0500, 16'h0FFF, CODE_BASE + 16'(128 * CHANNELS), 16'h1FFF, 16'h2200, 16'h3FFF,
                  ID_ADDR, STATUS_ADDR, TX_STATUS_ADDR, RX_STATUS_ADDR, DUMP_BANK_ADDR, RLOG_COUNT_ADDR,
                  TX_CONTROL_ADDR, RX_CONTROL_ADDR, 16'h0200, 16'h0205, 16'h0300, 16'h0304, 16'h1000,
                  CODE_BASE + 16'(128 * CHANNELS - 1), DUMP_BASE, 16'h20FF, RLOG_BASE, 16'h21FF,
                  WINDOW_END, 16'hFFFF};
    foreach (addresses[n]) begin
      for (int write = 0; write < 2; write++) begin
        int kind;
        kind = access_kind(write[0], addresses[n]);
        if (kind == ACCESS_DECODED && write == 1) continue;
        if (kind == ACCESS_DECODED) begin
          expect_access(1'b0, addresses[n], 32'h0, 1'b0, "decoded read");
        end else if (kind != ACCESS_PASS) begin
          expect_access(write[0], addresses[n], 32'hFEED_0000 | n, 1'b1,
                        kind == ACCESS_UNDECODED ? "undecoded address" : "access of the wrong kind");
        end else begin
          ring_transfer(write[0], addresses[n], 32'hFEED_0000 | n, out, k);
        end
      end
    end

    // Flits that pass: done already set, and outside the window
    f = '{valid: 1'b1, write: 1'b1, done: 1'b1, error: 1'b0, addr: TX_CONTROL_ADDR, data: 32'h1};
    ring_issue_flit(f, id);
    ring_collect(id, out, k);
    f = '{valid: 1'b1, write: 1'b0, done: 1'b1, error: 1'b1, addr: ID_ADDR, data: 32'h55};
    ring_issue_flit(f, id);
    ring_collect(id, out, k);

    // Values that are refused
    expect_access(1'b1, TX_CHANNEL_BASE + 16'(TX_CODE_PHASE), 32'd4092, 1'b1, "TX_CODE_PHASE 4092");
    wait_ns(1000.0);
    expect_access(1'b1, TX_CHANNEL_BASE + 16'(8 + TX_CODE_PHASE), 32'd4095, 1'b1, "TX_CODE_PHASE 4095");
    wait_ns(1000.0);
    expect_access(1'b1, RX_CHANNEL_BASE + 16'(RX_CODE_PHASE), 32'd4092, 1'b1, "RX_CODE_PHASE 4092");
    wait_ns(1000.0);

    // Busy buffers: a second posted write in the next cycle
    ring_issue(1'b1, TX_CHANNEL_BASE + 16'(8 * 2 + TX_CARRIER_PHASE), 32'h0200_0000, id);
    ring_issue(1'b1, TX_CHANNEL_BASE + 16'(8 * 2 + TX_CARRIER_RATE), 32'h0000_0700, id_second);
    ring_collect(id, out, k);
    if (out.error) miss("first of two back-to-back tx writes refused");
    else model_tx_write(1'b0, 2, TX_CARRIER_PHASE, 32'h0200_0000, k);
    post_last[0] = k;
    ring_collect(id_second, out, k);
    if (!out.error) miss("second of two back-to-back tx writes accepted while the buffer is busy");
    ring_issue(1'b1, RX_CHANNEL_BASE + 16'(8 * 2 + RX_CARRIER_PHASE), 32'h0200_0000, id);
    ring_issue(1'b1, CODE_BASE + 16'(128 * 2 + 40), 32'h0, id_second);
    ring_collect(id, out, k);
    if (out.error) miss("first of two back-to-back rx writes refused");
    else model_rx_write(2, RX_CARRIER_PHASE, 32'h0200_0000, k, rx_model.rounds, 1'b1);
    post_last[1] = k;
    ring_collect(id_second, out, k);
    if (!out.error) miss("code write accepted while the rx buffer is busy");
    wait_ns(2000.0);
    expect_read(STATUS_ADDR, 32'h0, 32'h0000_00C0, "STATUS after the busy writes");

    // Channels for the end of the test
    for (int c = 0; c < 4; c++) queue_code_span(c, tx_chip_of(c), 150);
    load_codes();
    for (int c = 0; c < 4; c++) begin
      setup_tx(c, tx_chip_of(c), TX_CODE_RATE_NOMINAL, 32'h1000_0000 * c, 32'sd4194304 * (c + 1), 24'h0, 0,
               c != 3);
    end
    rx_write(1, RX_CHANNEL_CTRL, rx_ctrl(1, 0, 0, 0));
    wait_ns(SNAPSHOT_NS);

    // Code writes: refused while the channel is enabled on either side
    expect_access(1'b1, CODE_BASE + 16'(128 * 0 + tx_chip_of(0) / 32), 32'hFFFF_FFFF, 1'b1,
                  "code write to a channel enabled on tx");
    wait_ns(500.0);
    expect_access(1'b1, CODE_BASE + 16'(128 * 1 + tx_chip_of(1) / 32), 32'hFFFF_FFFF, 1'b1,
                  "code write to a channel enabled on both sides");
    wait_ns(500.0);
    rx_write(1, RX_CHANNEL_CTRL, rx_ctrl(0, 0, 0, 0));
    rx_write(5, RX_CHANNEL_CTRL, rx_ctrl(1, 0, 0, 0));
    wait_ns(SNAPSHOT_NS);
    expect_access(1'b1, CODE_BASE + 16'(128 * 5 + 3), 32'hFFFF_FFFF, 1'b1, "code write to a channel enabled on rx");
    wait_ns(500.0);
    expect_access(1'b1, CODE_BASE + 16'(128 * 3 + tx_chip_of(3) / 32), book.words[3][tx_chip_of(3) / 32], 1'b0,
                  "code write to a disabled channel");
    post_last[1] = ring_edge;
    wait_ns(500.0);
    expect_access(1'b1, TX_CHANNEL_BASE + 16'(8 * 3 + TX_CODE_PHASE), 32'd4092, 1'b1, "TX_CODE_PHASE 4092 again");
    wait_ns(500.0);

    // A full command buffer, with tx stopped
    for (int w = 0; w < 32; w++) push_command(7, 32'h7000_0000 + w);
    expect_access(1'b1, COMMAND_BASE + 16'd7, 32'h7FFF_FFFF, 1'b1, "push into a full buffer");
    expect_words_waiting(7, 32, "full command buffer");
    push_command(8, 32'h8000_0001);
    expect_words_waiting(8, 1, "command buffer of channel 8");

    // Accesses into a side in reset, and the write-one-to-clear bits
    lost_write(0, TX_CHANNEL_BASE + 16'(8 * 12 + TX_CARRIER_RATE), 32'h0000_0042);
    wait_ns(300.0);
    release_tx_reset();
    lost_write(1, RX_CHANNEL_BASE + 16'(8 * 12 + RX_CARRIER_RATE), 32'h0000_0042);
    wait_ns(300.0);
    release_rx_reset();
    wait_ns(2000.0);
    expect_read(STATUS_ADDR, 32'h0, 32'h0000_00FF, "STATUS after both resets");
    expect_read(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID at the end");

    // Revision of release 1.2
    expect_read(ID_ADDR, {24'd0, ID_REVISION}, 32'h0000_00FF, "ID revision");

    // The transmit side after all refusals
    for (int c = 0; c < 4; c++) begin
      setup_tx(c, tx_chip_of(c), TX_CODE_RATE_NOMINAL, 32'h1000_0000 * c, 32'sd4194304 * (c + 1), 24'h0, 0, 1);
    end
    start_tx(k0);
    wait_ns(10000.0);
    check_snapshots(1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Every channel dumping on one sample
  // --------------------------------------------------------------------------

  // The words of a burst are written within 8 sample periods of the round
  // in which the channels dump. The bound adds the wait for that round, the
  // round itself, the bank bit, its synchronizer and the ring stages.
  task automatic watch_burst(input realtime dump_time, input bit [15:0] bank, input int log_count);
    flit_t     out;
    longint    k;
    realtime   limit;
    bit        bank_done;
    bit        log_done;
    limit     = dump_time + real'(GRID + GRID + 8 * GRID + 1) * RX_PERIOD + 9.0 * RING_PERIOD;
    bank_done = 1'b0;
    log_done  = 1'b0;
    while ((!bank_done || !log_done) && $realtime < limit + 20.0 * RING_PERIOD) begin
      int id;
      int id_count;
      ring_issue(1'b0, DUMP_BANK_ADDR, 32'h0, id);
      ring_issue(1'b0, RLOG_COUNT_ADDR, 32'h0, id_count);
      ring_collect(id, out, k);
      if (!bank_done && out.data[15:0] == bank) begin
        bank_done = 1'b1;
        if (ring_time(k) > limit) miss($sformatf("burst bank bits complete only at %0.1f ns, limit %0.1f ns",
                                                 ring_time(k), limit));
        note($sformatf("burst bank bits complete within %0.1f ns of the dump sample", ring_time(k) - dump_time));
      end
      ring_collect(id_count, out, k);
      if (!log_done && out.data[7:0] == 8'(log_count)) begin
        log_done = 1'b1;
        if (ring_time(k) > limit) miss($sformatf("burst log complete only at %0.1f ns, limit %0.1f ns",
                                                 ring_time(k), limit));
      end
    end
    if (!bank_done) miss($sformatf("DUMP_BANK never reached %h after the burst", bank));
    if (!log_done) miss($sformatf("RLOG_COUNT never reached %0d after the burst", log_count));
  endtask

  task automatic test_dump_burst();
    longint  k0;
    realtime dump_time;

    // The code phase lies inside one code word up to the dump, so that no
    // channel waits for a fetch before it
    for (int c = 0; c < 4; c++) queue_code_span(c, tx_chip_of(c), 400);
    for (int c = 0; c < CHANNELS; c++) queue_code_span(c, 1023 - 20, 300);
    add_own_signal(0, 1023 - 20, RX_CODE_RATE_NOMINAL, 32'h0001_0000, 24);
    add_own_signal(5, 1023 - 20, RX_CODE_RATE_NOMINAL, 32'h0000_0000, 16);
    load_codes();
    fork
      for (int c = 0; c < CHANNELS; c++) setup_rx(c, 1023 - 20, RX_CODE_RATE_NOMINAL, 32'h0100_0000 * c, 0,
                                                  rx_ctrl(1, 0, 0, 0));
      begin
        for (int c = 0; c < 4; c++) setup_tx(c, tx_chip_of(c), TX_CODE_RATE_NOMINAL, 0, 32'sd4194304, 24'h0, 0, 1);

        // Every other channel only gets a code phase of its own, so that no
        // two channels of a burst share a range
        for (int c = 4; c < CHANNELS; c++) tx_write(c, TX_CODE_PHASE, 32'(tx_chip_of(c)));
      end
    join
    start_tx(k0);
    start_rx();

    // Dump 0 of every channel on one sample, bank 0
    while (rx_model.dumps.size() < CHANNELS) @(rx_served);
    dump_time = real'(rx_model.dumps[0].accept_ps) / 1000.0;
    watch_burst(dump_time, 16'h0000, CHANNELS);

    // Dump 1 of every channel on one sample, bank 1
    quiet_grid(40);
    wait_ns(500.0);
    for (int c = 0; c < CHANNELS; c++) rx_write(c, RX_CODE_PHASE, 32'd1023 - 20);

    // The last write can be slower than the quiet slots. It lands within
    // WRITE_RECEIVE_NS and its channel then fetches two code words, so eight
    // more quiet slots keep every channel on the same first sample.
    if (grid_quiet_until < grid_slot + 8) quiet_grid(8);
    while (rx_model.dumps.size() < 2 * CHANNELS) @(rx_served);
    dump_time = real'(rx_model.dumps[CHANNELS].accept_ps) / 1000.0;
    watch_burst(dump_time, 16'hFFFF, 2 * CHANNELS);
    end_traffic();
    wait_ns(DUMP_WRITTEN_NS);
    check_receive_side();
    check_snapshots(1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Misaligned epochs
  // --------------------------------------------------------------------------

  task automatic test_epoch();
    longint k0;
    for (int c = 0; c < CHANNELS; c++) queue_code_span(c, tx_chip_of(c), 150);
    load_codes();
    for (int c = 0; c < CHANNELS; c++) begin
      setup_tx(c, tx_chip_of(c), TX_CODE_RATE_NOMINAL, 32'h1000_0000 * c, 32'sd4194304 * (c - 7),
               (c % 4 == 3) ? 24'h00_0400 : 24'h0, 0, 1'b1);
    end
    start_tx(k0);
    wait_tx_edge(k0 + 40 * CHANNELS);
    schedule_epoch(k0 + 50 * CHANNELS + 7);
    schedule_epoch(k0 + 60 * CHANNELS);
    schedule_epoch(k0 + 70 * CHANNELS, 2);
    schedule_epoch(k0 + 80 * CHANNELS + 3, 3);
    schedule_epoch(k0 + 90 * CHANNELS);
    wait_tx_edge(k0 + 100 * CHANNELS);
    wait_ns(SNAPSHOT_NS);
    check_snapshots(1'b1);
    wait_ns(5000.0);
    report_latency();
    capture_section();
  endtask

  // --------------------------------------------------------------------------
  // Front-end overrun
  // --------------------------------------------------------------------------

  task automatic test_overrun();
    for (int c = 0; c < 4; c++) queue_code_span(c, 1023 - 12 - 6 * c, 200);
    for (int c = 0; c < 4; c++) add_own_signal(c, 1023 - 12 - 6 * c, RX_CODE_RATE_NOMINAL, 32'd0, 20);
    load_codes();
    for (int c = 0; c < 4; c++) setup_rx(c, 1023 - 12 - 6 * c, RX_CODE_RATE_NOMINAL, 0, 0, rx_ctrl(1, 0, 0, 0));
    start_rx();
    wait_ns(4000.0);

    // Samples 1 to 15 cycles after an accepted one are dropped
    for (int n = 0; n < 40; n++) begin
      add_extra_sample(grid_next + GRID * (2 * n) + 1 + (n % 15));
      if (n % 5 == 0) add_extra_sample(grid_next + GRID * (2 * n) + 15);
    end
    wait_ns(20000.0);
    wait_ns(SNAPSHOT_NS);
    check_snapshots(1'b0);
    wait_ns(DUMP_WRITTEN_NS);
    check_receive_side();

    // The count saturates
    for (int n = 0; n < 260; n++) add_extra_sample(grid_next + GRID * n + 8);
    wait_ns(real'(260 * GRID) * RX_PERIOD + 2000.0);
    wait_ns(SNAPSHOT_NS);
    check_snapshots(1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Loop filter and ranges
  // --------------------------------------------------------------------------

  // Twelve loop channels dump in one round, so the queue holds twelve
  // entries and each update waits for those of the lower loop channels.
  // Channels 0, 4, 8, 11, 12 and 14 receive their own signals. The others
  // see only noise, and their high delay gain lets every update move the
  // code phase of their next dump. Channel 14 has the highest delay gain,
  // so that a round more or less before its first update shows in its next
  // dump. Channels 2 and 6 cross code words half a word away from the loop
  // channels. Channel 11 starts just before the code wrap, so its late
  // replica meets chip 4091 while the prompt is at chip 0. It is a loop
  // channel too, and its first dump comes alone.
  task automatic test_loop();
    longint  k0;
    realtime dump_time;
    int      loop_channel [12] = '{0, 1, 3, 4, 5, 7, 8, 9, 12, 13, 14, 15};
    int      dumps_expected;
    longint  last_round;
    longint  take;
    longint  landed;

    for (int c = 0; c < 4; c++) queue_code_span(c, tx_chip_of(c), 450);
    for (int c = 0; c < 4; c++) queue_code_span(c, tx_chip_of(c) + 50, 400);
    foreach (loop_channel[n]) queue_code_span(loop_channel[n], 1023 - 30, (loop_channel[n] % 4 == 0) ? 1300 : 1100);
    queue_code_span(2, 2609, 1300);
    queue_code_span(6, 2385, 1300);
    queue_code_span(11, CODE_CHIPS - 5, 1100);
    for (int c = 0; c < 4; c++) add_own_signal(4 * c, 1023 - 30, RX_CODE_RATE_FAST, 32'h0002_0000 * c, 14);
    add_own_signal(11, CODE_CHIPS - 5, RX_CODE_RATE_FAST, 32'h0, LOOP_SIGNAL);
    add_own_signal(14, 1023 - 30, RX_CODE_RATE_FAST, 32'h0, LOOP_SIGNAL);
    load_codes();
    fork
      begin
        foreach (loop_channel[n]) begin
          int dll_shift;
          dll_shift = (loop_channel[n] % 4 == 0) ? 6 : 14;
          if (loop_channel[n] == 14) dll_shift = 15;
          setup_rx(loop_channel[n], 1023 - 30, RX_CODE_RATE_FAST, 32'h0800_0000 * n, 32'h0000_4000,
                   rx_ctrl(1, 1, dll_shift, 10));
        end
        setup_rx(2, 2609, RX_CODE_RATE_FAST, 0, 0, rx_ctrl(1, 0, 0, 0));
        setup_rx(6, 2385, RX_CODE_RATE_FAST, 0, 0, rx_ctrl(1, 0, 0, 0));
        setup_rx(11, CODE_CHIPS - 5, RX_CODE_RATE_FAST, 0, 0, rx_ctrl(1, 1, 15, 15));
      end
      for (int c = 0; c < 4; c++) setup_tx(c, tx_chip_of(c), TX_CODE_RATE_NOMINAL, 0, 32'sd4194304 * c, 24'h0, 0, 1);
    join
    start_tx(k0);
    for (int n = 1; n <= 12; n++) schedule_epoch(k0 + n * 400 * CHANNELS);
    start_rx();

    // Receive side stopped in the round after channel 11's dump, the round
    // in which the filter computes its update. The rotation for a write to
    // channel 10 adds the update, so the write to channel 11's carrier rate
    // after it finds nothing to cancel.
    while (rx_model.dumps.size() < 1) @(rx_served);
    quiet_grid(1 << 20);
    last_round = rx_model.rounds;

    // The enable falls after the dump's sample is accepted
    wait_ns(30.0);
    fork
      rx_control(1'b0);
      begin
        while (rx_model.rounds <= last_round) @(rx_served);
        grid_on = 1'b0;
      end
    join
    rx_model.running = 1'b0;
    if (rx_model.dumps[0].channel != 11 || !rx_model.computing.valid || rx_model.computing.channel != 11 ||
        rx_model.waiting.size() > 0) begin
      miss("bench: channel 11's update is not the only one left when the receive side stops");
    end
    wait_ns(2000.0);
    expect_read(STATUS_ADDR, 32'h10, 32'h30, "STATUS with rx stopped");
    stopped_write(1, 10, RX_CARRIER_PHASE, 32'h4000_0000);
    stopped_write(1, 11, RX_CARRIER_RATE, 32'h0);
    wait_ns(SNAPSHOT_NS);
    check_snapshots(1'b1);
    start_rx();

    // A ring write to channel 12's carrier rate, performed while its dump
    // waits in the middle of the queue, cancels the update
    while (rx_model.dumps.size() < 13) @(rx_served);
    dump_time = real'(rx_model.dumps[12].accept_ps) / 1000.0;
    while ($realtime < dump_time + 450.0) @(ring_served);
    rx_write(12, RX_CARRIER_RATE, rx_model.channel[12].carrier_rate, 1'b1);

    // A write to channel 13's code rate lands in its slot of the round in
    // which the filter took its dump. The filter takes channel 14's dump only
    // in the next round. Channel 13's next dump shows the round of the write.
    while (rx_write_due.size() > 0) @(rx_served);
    take = -1;
    foreach (rx_model.waiting[n]) if (take < 0 && rx_model.waiting[n].channel == 13) take = rx_model.rounds + n;
    if (take < 0) miss("bench: channel 13's dump is not queued");
    while (rx_model.rounds < take - 2) @(rx_served);
    branch_rx_write(13, RX_CODE_RATE, RX_CODE_RATE_FAST + 32'h1000_0000, take - 2, take + 1);
    do @(ring_served); while (ring_time(ring_edge + 2) < round_time(take) - LOOP_AIM_NS);
    post_branched_write();
    wait_ns(5000.0);
    check_dumps();
    if (rx_model.loop_drops != 2) miss($sformatf("bench: the cancel cases gave %0d drops in the model",
                                                 rx_model.loop_drops));
    wait_ns(SNAPSHOT_NS);
    check_snapshots(1'b1);

    // A transmit reset before channel 2 dumps, and a new reference before
    // channel 6 dumps
    wait_ns(70000.0);
    assert_tx_reset();
    wait_ns(600.0);
    release_tx_reset();
    wait_ns(2000.0);
    for (int c = 0; c < 4; c++) setup_tx(c, tx_chip_of(c) + 50, TX_CODE_RATE_NOMINAL, 0, 32'sd4194304 * c, 24'h0, 0, 1);
    wait_ns(25000.0);
    start_tx(k0);
    for (int n = 1; n <= 6; n++) schedule_epoch(k0 + n * 400 * CHANNELS);
    check_dumps();

    // Channel 13's second dump comes first, at its faster code rate
    choose_rx_branch(landed);
    if (landed != take) begin
      miss($sformatf("bench: the write to channel 13 landed in round %0d, the filter took its dump in round %0d",
                     landed, take));
    end
    foreach (rx_model.loop_events[n]) begin
      if (rx_model.loop_events[n].channel == 14) begin
        if (rx_model.loop_events[n].round != take + 2) begin
          miss($sformatf("bench: channel 14's update is added in round %0d, not %0d", rx_model.loop_events[n].round,
                         take + 2));
        end
        break;
      end
    end

    // Second dumps of the loop channels, after their updates, and channel
    // 11's dump at chip 1023
    dumps_expected = 2 * $size(loop_channel) + 4;
    while (rx_model.dumps.size() < dumps_expected) @(rx_served);
    end_traffic();
    wait_ns(DUMP_WRITTEN_NS);
    check_receive_side();
    check_snapshots(1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Return buffers used by several channels of one code memory
  // --------------------------------------------------------------------------

  // Channels of one code memory with one code phase enter new code words in
  // one frame or round and queue for the memory's return buffer
  task automatic test_fetch();
    longint k0;
    for (int c = 0; c < CHANNELS; c++) queue_code_span(c, fetch_chip(c), 300);
    for (int c = 0; c < 8; c++) queue_code_span(c, 2046 - 60, 250);
    for (int c = 0; c < 4; c++) add_own_signal(c, 2046 - 60, RX_CODE_RATE_NOMINAL, 32'd0, 20);
    load_codes();
    fork
      for (int c = 0; c < 8; c++) setup_rx(c, 2046 - 60 + ((c < 4) ? 0 : 20), RX_CODE_RATE_NOMINAL, 0, 0,
                                           rx_ctrl(1, 0, 0, 0));
      for (int c = 0; c < CHANNELS; c++) begin
        setup_tx(c, fetch_chip(c), TX_CODE_RATE_NOMINAL, 32'h1000_0000 * c, 32'sd4194304 * (c - 7), 24'h0, 0, 1'b1);
      end
    join
    start_tx(k0);
    start_rx();
    wait_ns(60000.0);
    end_traffic();
    wait_ns(DUMP_WRITTEN_NS);
    check_receive_side();
    check_snapshots(1'b1);
  endtask

  function automatic int fetch_chip(int c);
    if (c >= 4 && c < 8) return 1023 - 4;
    if (c >= 8 && c < 12) return 2046 - 9;
    return tx_chip_of(c);
  endfunction

  // --------------------------------------------------------------------------
  // Command streaming at a short bit period
  // --------------------------------------------------------------------------

  task automatic test_command();
    longint k0;
    int     pushed [CHANNELS];
    for (int c = 0; c < CHANNELS; c++) queue_code_span(c, tx_chip_of(c), 450);
    load_codes();
    for (int c = 0; c < CHANNELS; c++) begin
      setup_tx(c, tx_chip_of(c), TX_CODE_RATE_NOMINAL, 32'h1000_0000 * c, 32'sd4194304 * (c - 7), 24'h0, 0, 1'b1);
      pushed[c] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int w = 0; w < 3; w++) begin
        push_command(c, 32'h9E37_79B9 * (c * 64 + pushed[c] + 1));
        pushed[c]++;
      end
    end
    start_tx(k0);

    // Keep three words ahead of every channel
    for (int round_index = 0; round_index < 24; round_index++) begin
      wait_ns(10000.0);
      for (int c = 0; c < CHANNELS; c++) begin
        prut_tx_model m;
        m = tx_model.main();
        if (m.waiting_words(c) < 3) begin
          push_command(c, 32'h9E37_79B9 * (c * 64 + pushed[c] + 1));
          pushed[c]++;
        end
      end
      if (round_index % 8 == 7) for (int c = 0; c < CHANNELS; c += 5) check_words_waiting(c);
    end
    wait_ns(SNAPSHOT_NS);
    check_snapshots(1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Capture mode
  // --------------------------------------------------------------------------

  // Ends the epoch run, in which every transmit channel is valid. In capture
  // mode each trigger gives the transmit side exactly two clock pulses, and
  // the ring runs on scan_clk. The transmit model cannot follow the pulses,
  // so this section checks the pins by itself and nothing runs after it.
  task automatic capture_section();
    bit [28:0]                held;
    bit [28:0]                seen;
    bit                       moved;
    flit_t                    sent [$];
    logic [$bits(flit_t)-1:0] observed;
    flit_t                    expected;
    flit_t                    read_id;

    // Every slot so far checked, then ring_clk stopped low
    repeat (MODEL_LAG + 20) @(negedge tx_clk);
    tx_check_on   = 1'b0;
    ring_check_on = 1'b0;
    @(ring_served);
    ring_clock_on = 1'b0;
    wait_ns(2.0 * RING_PERIOD);
    ring_in_drive = '0;
    test_mode     = 1'b1;

    // No pulse without a trigger
    repeat (8) @(negedge tx_clk);
    held  = {tx_out_valid, tx_out_tag, tx_out_i, tx_out_q};
    moved = 1'b0;
    if (!held[28]) miss("capture: no valid transmit sample held after entering capture mode");
    repeat (40) begin
      @(negedge tx_clk);
      seen = {tx_out_valid, tx_out_tag, tx_out_i, tx_out_q};
      if (seen != held && !moved) begin
        moved = 1'b1;
        miss($sformatf("capture: tx outputs move without a trigger, from %h to %h", held, seen));
      end
    end

    // Two pulses per trigger, so the output moves on by two slots
    for (int n = 0; n < 3; n++) begin
      scan_clk = 1'b1;
      #(20.0);
      scan_clk = 1'b0;
      repeat (16) @(negedge tx_clk);
      seen = {tx_out_valid, tx_out_tag, tx_out_i, tx_out_q};
      if (!seen[28] || seen[27:24] != held[27:24] + 4'd2) begin
        miss($sformatf("capture: trigger %0d moves tx from tag %0d to valid %0d tag %0d, expected tag %0d", n,
                       held[27:24], seen[28], seen[27:24], 4'(held[27:24] + 4'd2)));
      end
      held = seen;
    end

    // An ID read on a free-running scan_clk. Transmit and receive are held
    // in reset, which keeps their clock controllers closed.
    tx_rst_n_drive = 1'b0;
    rx_rst_n_drive = 1'b0;
    wait_ns(100.0);
    read_id = '{valid: 1'b1, write: 1'b0, done: 1'b0, error: 1'b0, addr: ID_ADDR, data: 32'h0};
    for (int edge_index = 1; edge_index <= 12; edge_index++) begin
      sent.push_back((edge_index == 2) ? read_id : '0);
      ring_in_drive = sent[edge_index - 1];
      #(20.0);
      scan_clk = 1'b1;
      #(20.0);
      scan_clk = 1'b0;
      if (edge_index > 6) begin
        expected = sent[edge_index - 7];
        if (expected.valid) begin
          expected.done = 1'b1;
          expected.data = ID_VALUE;
        end
        observed = {ring_out_valid, ring_out_write, ring_out_done, ring_out_error, ring_out_addr, ring_out_data};
        if (observed !== expected) begin
          miss($sformatf("capture: ring output after scan_clk edge %0d is %h, expected %h", edge_index, observed,
                         expected));
        end
      end
    end
    ring_in_drive = '0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  realtime watchdog_ns;

  initial begin
    misses          = 0;
    printed         = 0;
    tx_mismatches   = 0;
    ring_mismatches = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    watchdog_ns = 3.0e6;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    fork
      begin
        #(watchdog_ns);
        $display("MISS watchdog: test %s still running at %0.0f ns", test_name, $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    #(1.0);
    bring_up();
    case (test_name)
      "workload":   test_workload();
      "tx_reset":   test_tx_reset();
      "rx_reset":   test_rx_reset();
      "ring_reset": test_ring_reset();
      "enable":     test_enable();
      "errors":     test_errors();
      "dump_burst": test_dump_burst();
      "epoch":      test_epoch();
      "overrun":    test_overrun();
      "loop":       test_loop();
      "command":    test_command();
      "fetch":      test_fetch();
      default:      miss($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Every run releases the reset pins at power-on, so a build with the
  // checkers bound must have checked some registers
  function automatic void report_release_checks();
    if (release_checkers == 0) begin
      note("reset release: no register checker in this build");
      return;
    end
    $display("RESET RELEASE: %0d checks on %0d registers, %0d failed", release_checks, release_checkers,
             release_failures);
    if (release_checks == 0) miss("reset release: no register was checked after a release", 1'b1);
    if (release_failures > 0) miss($sformatf("reset release: %0d checks failed", release_failures), 1'b1);
    if (release_waiting > 0) miss($sformatf("reset release: %0d registers saw no clock edge after a release",
                                            release_waiting), 1'b1);
  endfunction

  task automatic finish_run();
    // Let the lagging transmit model reach the pins
    repeat (MODEL_LAG + 20) @(negedge tx_clk);
    if ($test$plusargs("latency")) begin
      prut_tx_model m;
      m = tx_model.main();
      foreach (m.applied[id]) begin
        if (tx_write_flit.exists(id)) note($sformatf("tx write %0d applied %0.1f ns after its flit", id,
                                                     tx_time(m.applied[id]) - tx_write_flit[id]));
      end
    end
    if (tx_model.ambiguities > 0) begin
      miss($sformatf("bench: transmit model cannot decide: %s", tx_model.ambiguity_note), 1'b1);
    end
    if (rx_model.ambiguities > 0) begin
      miss($sformatf("bench: receive model cannot decide: %s", rx_model.ambiguity_note), 1'b1);
    end
    if (tx_mismatches > 0) miss($sformatf("%0d transmit slots differ from the model", tx_mismatches), 1'b1);
    if (ring_mismatches > 0) miss($sformatf("%0d ring flits differ", ring_mismatches), 1'b1);
    report_release_checks();
    $display("SUMMARY test %s: %0d tx writes, %0d rx writes, %0d dumps read (%0d with a valid range, %0d without), %0d misses, %0d tx branches at most",
             test_name, tx_writes_posted, rx_writes_posted, dumps_read, ranges_valid, ranges_invalid, misses,
             tx_model.largest);
    if (misses == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
