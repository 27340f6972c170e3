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

  // Miss lines that the design probes write, counted here
  always @(probe_missed) while (probe_misses.size() > 0) miss(probe_misses.pop_front());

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
    watch_cw(slot, observed);
    watch_tone(slot, observed);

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

  task automatic tx_control(input bit enable, input bit invert = 1'b0, input bit cw = 1'b0);
    longint k;
    bit     ok;
    post(0, TX_CONTROL_ADDR, {29'd0, cw, invert, enable}, k, ok);
    if (ok) model_tx_write(1'b1, 0, 0, {29'd0, cw, invert, enable}, k);
  endtask

  task automatic rx_write(input int c, input int index, input bit [31:0] data, input bit same = 1'b0);
    longint k;
    bit     ok;
    longint first;
    first = rx_model.rounds - 1;
    post(1, RX_CHANNEL_BASE + 16'(8 * c + index), data, k, ok);
    if (ok) model_rx_write(c, index, data, k, first, same);
  endtask

  // An enable written to a stopped side starts its slot counter at 0 in the
  // cycle after W
  longint rx_round_origin;
  bit     rx_enable_written;

  initial rx_enable_written = 1'b0;

  task automatic rx_control(input bit enable);
    longint k;
    bit     ok;
    post(1, RX_CONTROL_ADDR, {31'd0, enable}, k, ok);
    if (ok && enable && !rx_enable_written) rx_round_origin = rx_performed(k) + 1;
    if (ok) rx_enable_written = enable;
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

  // The receive side performs RX_CONTROL writes and code loads sampled at
  // ring edge k at W, the fifth rx edge after ring edge k + 1 (interface
  // 3.4). The port register takes a load at W, so the macro writes it at
  // W + 1 unless a fetch of the same memory makes it wait.
  localparam int LOAD_LAG = 5;

  function automatic longint rx_performed(longint k);
    return rx_edge_after(ring_time(k + 1)) + 4;
  endfunction

  function automatic longint load_edge(longint k);
    return rx_edge_after(ring_time(k + 1)) + LOAD_LAG;
  endfunction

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
  task automatic start_tx(output longint k0, input bit invert = 1'b0, input bit cw = 1'b0);
    tx_control(1'b1, invert, cw);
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
    rx_rst_n_drive    = 1'b0;
    rx_enable_written = 1'b0;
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
  function automatic bit stale_between(int c, realtime t0, realtime t1);
    prut_tx_model m;
    m = tx_model.main();
    foreach (tx_model.stale_spans[n]) begin
      if (tx_model.stale_spans[n].channel == c && tx_time(tx_model.stale_spans[n].set_edge) <= t1 &&
          tx_time(tx_model.stale_spans[n].clear_edge) > t0) return 1;
    end
    if (m.stale_from[c] >= 0 && tx_time(m.stale_from[c]) <= t1) return 1;
    return 0;
  endfunction

  // Whether R fits reference r with a frame count taken around the dump's
  // sample, 'mask' selecting the bits compared
  function automatic bit reference_fits(rx_dump_t d, int r, bit [31:0] seen_range, bit [31:0] mask);
    tx_reference_t ref_word;
    realtime       t_accept;
    realtime       start;
    realtime       frame_ns;
    longint        low;
    longint        high;
    ref_word = tx_model.references[r];
    t_accept = real'(d.accept_ps) / 1000.0;
    start    = tx_time(ref_word.frame_start);
    frame_ns = real'(CHANNELS) * tx_period;
    low      = longint'($floor((t_accept - 2.0 * RX_PERIOD - tx_period - start) / frame_ns));
    high     = longint'($floor((t_accept + tx_period - start) / frame_ns)) + 1;
    for (longint f = low; f <= high; f++) begin
      if ((seen_range & mask) == (range_value(d.phi, ref_word.phase[d.channel], f, d.channel) & mask)) return 1;
    end
    return 0;
  endfunction

  function automatic bit range_ok(rx_dump_t d, bit seen_valid, bit [31:0] seen_range, int width,
                                  output string why);
    realtime t_accept;
    realtime t_low;
    realtime t_high;
    realtime t_dump;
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
    t_low    = t_accept - 2.0 * RX_PERIOD - tx_period;
    t_high   = t_accept + tx_period;

    // A late channel dumps its sample up to two rounds after taking it, so
    // a reference that arrives by then can serve the dump. A sample taken
    // just before the epoch frame then gives F_arr - F_ref = -1.
    t_dump   = t_accept + 40.0 * RX_PERIOD;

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
      if (event_late[n] > t_low && event_early[n] <= ((event_ref[n] >= 0) ? t_dump : t_high)) begin
        state_ref = event_ref[n];
        outcomes.push_back(state_ref);
      end
    end

    foreach (outcomes[o]) begin
      int r;
      r = outcomes[o];
      if (r < 0) begin
        if (!seen_valid) return 1;
      end else if (!tx_model.references[r].channel_valid[d.channel] ||
                   stale_between(d.channel, tx_time(tx_model.references[r].sent), t_accept + 40.0 * RX_PERIOD)) begin
        if (!seen_valid) return 1;
        if (stale_between(d.channel, t_accept, t_accept + 40.0 * RX_PERIOD)) begin
          why = $sformatf("valid while the model has the channel stale, accept %0.1f", t_accept);
          foreach (tx_model.stale_spans[n]) if (tx_model.stale_spans[n].channel == d.channel)
            why = {why, $sformatf(" [%0.1f %0.1f]", tx_time(tx_model.stale_spans[n].set_edge), tx_time(tx_model.stale_spans[n].clear_edge))};
          why = {why, $sformatf(" open %0d %0.1f", tx_model.main().stale_from[d.channel], tx_time(tx_model.main().stale_from[d.channel]))};
          return 0;
        end
      end else if (seen_valid && reference_fits(d, r, seen_range, mask)) begin
        return 1;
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
        why = {why, $sformatf(" reference %0d (R about %0d, channel valid %0d)", r,
                              range_value(d.phi, ref_word.phase[d.channel], frames, d.channel),
                              ref_word.channel_valid[d.channel])};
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
  // Continuous wave
  // ==========================================================================

  // Samples of each frame and channel, keyed by frame start * 32 + channel,
  // that show the stored chip as 0 (cw) or as the spread chip. Only a slot
  // whose spread chip is 1 tells the two apart.
  bit     cw_watch_on;
  longint cw_origin;
  int     frame_tone [longint];
  int     frame_spread [longint];
  int     channel_tone [CHANNELS];

  initial begin
    cw_watch_on = 1'b0;
    cw_origin   = 0;
    foreach (channel_tone[c]) channel_tone[c] = 0;
  end

  function automatic void watch_cw(longint slot, tx_sample_t observed);
    tx_sample_t seen;
    longint     key;
    if (!cw_watch_on || slot < cw_origin || !observed.valid || !tx_model.plain.valid || !tx_model.plain_chip) return;
    if (tx_model.with_chip[0] == tx_model.with_chip[1]) return;
    seen = observed;
    if (tx_model.plain_inverted) seen.q = -seen.q;
    key = (slot - (slot - cw_origin) % CHANNELS) * 32 + longint'(observed.tag);
    if (seen == tx_model.with_chip[0]) begin
      frame_tone[key] = frame_tone.exists(key) ? frame_tone[key] + 1 : 1;
      channel_tone[observed.tag]++;
    end else if (seen == tx_model.with_chip[1]) begin
      frame_spread[key] = frame_spread.exists(key) ? frame_spread[key] + 1 : 1;
    end
  endfunction

  function automatic void start_cw_watch(longint origin);
    frame_tone.delete();
    frame_spread.delete();
    foreach (channel_tone[c]) channel_tone[c] = 0;
    cw_origin   = origin;
    cw_watch_on = 1'b1;
  endfunction

  // First frame start S(f, 0) counted from 'origin' with S(f, 0) >= W
  function automatic longint first_cw_frame(longint origin, longint w);
    if (w <= origin) return origin;
    return origin + ((w - origin + CHANNELS - 1) / CHANNELS) * CHANNELS;
  endfunction

  // Judges the frames that start from 'first' to 'last', the old setting
  // ahead of the frame at 'switch_start' and the new one from it on. With
  // 'every' set each channel of 'channels' must show its setting in every
  // frame, otherwise some channel of each frame must.
  task automatic check_cw_frames(input longint first, input longint last, input longint switch_start,
                                 input bit old_setting, input bit new_setting, input bit [CHANNELS-1:0] channels,
                                 input bit every, input string what);
    int bad;
    bad = 0;
    wait_tx_edge(last + CHANNELS + MODEL_LAG + 2);
    for (longint start = first; start <= last; start += CHANNELS) begin
      int shown;
      bit expected;
      shown    = 0;
      expected = (start >= switch_start) ? new_setting : old_setting;
      for (int c = 0; c < CHANNELS; c++) begin
        longint key;
        int     tone_count;
        int     spread_count;
        if (!channels[c]) continue;
        key          = start * 32 + c;
        tone_count   = frame_tone.exists(key) ? frame_tone[key] : 0;
        spread_count = frame_spread.exists(key) ? frame_spread[key] : 0;
        if (tone_count + spread_count == 0) begin
          if (every) begin
            miss($sformatf("%s: channel %0d in the frame at edge %0d shows no stored chip", what, c, start));
            bad++;
          end
        end else if ((tone_count > 0) != expected) begin
          miss($sformatf("%s: channel %0d in the frame at edge %0d shows cw %0d, expected %0d (new from edge %0d)",
                         what, c, start, tone_count > 0, expected, switch_start));
          bad++;
        end else begin
          shown++;
        end
      end
      if (!every && shown == 0) begin
        miss($sformatf("%s: frame at edge %0d has no sample that shows its setting", what, start));
        bad++;
      end
    end
    if (bad == 0) note($sformatf("%s: frames %0d to %0d as expected, new setting from the frame at edge %0d", what,
                                 first, last, switch_start));
  endtask

  // TX_CONTROL written with W that many edges after a frame start, and the
  // frames around the first that stores with its cw value
  task automatic cw_at_offset(input bit [31:0] data, input longint origin, input int offset, input bit old_setting,
                              input bit [CHANNELS-1:0] channels, input string what);
    longint w;
    longint start;
    control_at_offset(data, origin, offset, what, w);
    start = first_cw_frame(origin, w);
    check_cw_frames(start - 2 * CHANNELS, start + 2 * CHANNELS, start, old_setting, data[2], channels, 1'b1, what);
  endtask

  // --------------------------------------------------------------------------
  // Tone
  // --------------------------------------------------------------------------

  // The carrier and code NCOs of a channel, followed from its set-up values
  // over its valid samples at the pins. From the first cw slot on, the chip
  // advances are counted until the history holds only zeros, and each later
  // sample must be RRC[{0000, m}] rotated by the carrier.
  bit        tone_on [CHANNELS];
  longint    tone_setup_edge [CHANNELS];
  bit [31:0] tone_frac [CHANNELS];
  bit [31:0] tone_code_rate [CHANNELS];
  bit [31:0] tone_phase [CHANNELS];
  bit [31:0] tone_rate [CHANNELS];
  bit [31:0] tone_accel [CHANNELS];
  int        tone_advances [CHANNELS];
  int        tone_needed [CHANNELS];
  int        tone_checked [CHANNELS];
  longint    tone_from;
  longint    tone_until;
  bit        tone_inverted;

  initial begin
    foreach (tone_on[c]) tone_on[c] = 1'b0;
    tone_from  = 64'sh7FFF_FFFF_FFFF_FFFF;
    tone_until = 64'sh7FFF_FFFF_FFFF_FFFF;
  end

  // Called once the set-up of channel c is written to a stopped or
  // waiting side, with the code phase among the writes
  function automatic void track_tone(int c, bit [31:0] code_rate, bit [31:0] phase, bit [31:0] rate,
                                     bit [23:0] accel);
    tone_on[c]         = 1'b1;
    tone_setup_edge[c] = tx_edge;
    tone_frac[c]       = '0;
    tone_code_rate[c]  = code_rate;
    tone_phase[c]      = phase;
    tone_rate[c]       = rate;
    tone_accel[c]      = {{8{accel[23]}}, accel};
    tone_advances[c]   = -1;
    tone_needed[c]     = 0;
    tone_checked[c]    = 0;
  endfunction

  function automatic void start_tone(longint from, bit inverted);
    tone_from     = from;
    tone_until    = 64'sh7FFF_FFFF_FFFF_FFFF;
    tone_inverted = inverted;
  endfunction

  function automatic void watch_tone(longint slot, tx_sample_t observed);
    int        c;
    bit [32:0] frac_sum;
    bit [31:0] phase_new;
    bit [2:0]  m;
    int        shape;
    int        expected_i;
    int        expected_q;
    int        seen_i;
    int        seen_q;
    real       angle;
    real       radius;
    if (!observed.valid || observed.tag >= CHANNELS) return;
    c = int'(observed.tag);
    if (!tone_on[c] || slot <= tone_setup_edge[c]) return;

    // The slot's update
    phase_new     = tone_phase[c] + tone_rate[c];
    tone_rate[c]  = tone_rate[c] + tone_accel[c];
    tone_phase[c] = phase_new;
    frac_sum      = {1'b0, tone_frac[c]} + {1'b0, tone_code_rate[c]};
    tone_frac[c]  = frac_sum[31:0];
    if (slot < tone_from || slot >= tone_until) return;

    // Advances from the first cw slot: three after it, or four with its own
    if (tone_advances[c] < 0) begin
      tone_advances[c] = 0;
      tone_needed[c]   = frac_sum[32] ? 4 : 3;
    end
    if (frac_sum[32]) tone_advances[c]++;
    if (tone_advances[c] < tone_needed[c]) return;

    // Tables, then the magnitude and angle in real arithmetic
    m          = frac_sum[31:29];
    shape      = RRC_TABLE[{4'b0000, m}];
    expected_i = clip12((shape * COS_TABLE[phase_new[31:24]] + 128) >>> 8);
    expected_q = clip12((shape * SIN_TABLE[phase_new[31:24]] + 128) >>> 8);
    if (tone_inverted) expected_q = -expected_q;
    seen_i = int'($signed(observed.i));
    seen_q = int'($signed(observed.q));
    angle  = 2.0 * 3.14159265358979 * real'(phase_new[31:24]) / 256.0;
    radius = real'(shape) * 1023.0 / 256.0;
    if (seen_i != expected_i || seen_q != expected_q) begin
      miss($sformatf("tone of channel %0d at slot %0d: i %0d q %0d, expected %0d %0d (m %0d, P %0d)", c, slot,
                     seen_i, seen_q, expected_i, expected_q, m, phase_new[31:24]));
    end else if (!near_clipped(seen_i, radius * $cos(angle)) ||
                 !near_clipped(seen_q, (tone_inverted ? -radius : radius) * $sin(angle))) begin
      miss($sformatf("tone of channel %0d at slot %0d: i %0d q %0d lie off the circle of radius %0.1f at angle %0d",
                     c, slot, seen_i, seen_q, radius, phase_new[31:24]));
    end
    tone_checked[c]++;
  endfunction

  function automatic int clip12(int value);
    if (value > 2047) return 2047;
    if (value < -2047) return -2047;
    return value;
  endfunction

  // Within 3 of a value limited to the output range
  function automatic bit near_clipped(int seen, real value);
    if (value > 2047.0) value = 2047.0;
    if (value < -2047.0) value = -2047.0;
    return (real'(seen) - value <= 3.0) && (value - real'(seen) <= 3.0);
  endfunction

  task automatic report_tone(input int least, input string what);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!tone_on[c]) continue;
      if (tone_checked[c] < least) begin
        miss($sformatf("%s: channel %0d shows %0d tone samples, at least %0d expected", what, c, tone_checked[c],
                       least));
      end
    end
    note($sformatf("%s: tone samples checked, channel 0 %0d, channel %0d %0d", what, tone_checked[0], CHANNELS - 1,
                   tone_checked[CHANNELS - 1]));
    foreach (tone_on[c]) tone_on[c] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Code words of ones
  // --------------------------------------------------------------------------

  // Channels 0 and CHANNELS-1 get code words of ones here, so that every
  // valid slot tells cw from spreading. No receive channel uses them. Their
  // carrier stands at P = 12: near 45 degrees both chips would saturate to
  // one sample, and at 0 degrees q would be 0 for both.
  localparam int                CW_CHIP       = 3840;
  localparam int                CW_CHIPS      = 240;
  localparam bit [31:0]         CW_PHASE      = 32'h0C00_0000;
  localparam bit [CHANNELS-1:0] ONES_CHANNELS = {1'b1, {(CHANNELS - 2){1'b0}}, 1'b1};

  function automatic void queue_ones(int c);
    for (int w = CW_CHIP / 32; w <= (CW_CHIP + CW_CHIPS) / 32; w++) begin
      book.words[c][w] = 32'hFFFF_FFFF;
      if (!book.loaded[c][w]) code_queue.push_back(c * CODE_WORDS + w);
      book.loaded[c][w] = 1'b1;
    end
  endfunction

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
    cw_workload();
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

  // Every channel with cw 1 from frame 0, and the latency again
  task automatic cw_workload();
    longint k0;
    tx_control(1'b0);
    wait_ns(2000.0);
    start_tx(k0, 1'b0, 1'b1);
    start_cw_watch(k0 + 2);
    wait_ns(4000.0);
    check_cw_frames(k0 + 2, k0 + 2 + 12 * CHANNELS, k0 + 2, 1'b1, 1'b1, '1, 1'b0, "workload with cw 1");
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_tone[c] == 0) miss($sformatf("workload with cw 1: channel %0d shows no sample with the +1 chip", c));
    end
    cw_watch_on = 1'b0;
    report_latency("tx_latency_cw");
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
    queue_ones(0);
    queue_ones(CHANNELS - 1);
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
    cw_tx_reset();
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

  // Channels 0 and CHANNELS-1 on their words of ones, with 8 to 11
  task automatic setup_tx_cw_channels();
    setup_tx_invert_channels();
    for (int c = 0; c < CHANNELS; c += CHANNELS - 1) begin
      setup_tx(c, CW_CHIP, TX_CODE_RATE_NOMINAL, CW_PHASE, 32'h0, 24'h0, 0, 1'b1);
    end
  endtask

  // Carriers as set above, on a side whose reset cleared the accelerations
  function automatic void track_cw_channels();
    for (int c = 8; c < 12; c++) track_tone(c, TX_CODE_RATE_NOMINAL, 32'h1000_0000 * c, 32'sd2097152 * (c - 9), 24'h0);
    for (int c = 0; c < CHANNELS; c += CHANNELS - 1) track_tone(c, TX_CODE_RATE_NOMINAL, CW_PHASE, 32'h0, 24'h0);
  endfunction

  // The same with cw: a tx reset while cw runs, TX_CONTROL with cw 1 in the
  // first cycle after it, and the tone from frame 0. A second reset, and
  // the restart with cw 0 stores spread chips again.
  task automatic cw_tx_reset();
    longint k0;
    tx_control(1'b1, 1'b0, 1'b1);
    wait_ns(3000.0);
    assert_tx_reset();
    wait_ns(600.0);
    first_write_after_reset(0, TX_CONTROL_ADDR, 32'h0000_0005, 1'b1);
    wait_ns(1000.0);
    setup_tx_cw_channels();
    track_cw_channels();
    k0 = tx_edge + 20;
    schedule_epoch(k0);
    start_cw_watch(k0 + 2);
    start_tone(k0 + 2, 1'b0);
    wait_ns(8000.0);
    check_cw_frames(k0 + 2, k0 + 2 + 8 * CHANNELS, k0 + 2, 1'b1, 1'b1, ONES_CHANNELS, 1'b1,
                    "start after TX_CONTROL with cw 1 in the first cycle after the tx reset");
    report_tone(8, "tone after the tx reset");

    assert_tx_reset();
    wait_ns(600.0);
    release_tx_reset();
    wait_ns(1000.0);
    expect_read(STATUS_ADDR, 32'h0, 32'h0000_0005, "STATUS after the tx reset with cw 1");
    setup_tx_cw_channels();
    start_tx(k0);
    start_cw_watch(k0 + 2);
    wait_ns(3000.0);
    check_cw_frames(k0 + 2, k0 + 2 + 8 * CHANNELS, k0 + 2, 1'b0, 1'b0, ONES_CHANNELS, 1'b1,
                    "restart with cw 0 after the tx reset");
    cw_watch_on = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Reset of the receive domain alone
  // --------------------------------------------------------------------------

  logic [31:0] code_before [4][512];

  // Port 0 of the four code macros is watched by probes in builds that bind
  // them. The bench takes copies of the memory words through them.
  task automatic copy_code_memories();
    int copies;
    copies = code_copies;
    -> code_copy_request;
    wait (code_copies == copies + code_port_probes);
  endtask

  // Macro edge of the first request on port 0 of memory m after edge
  // 'after', a write or a read of channel c's words, or -1
  function automatic longint code_request_edge(int m, longint after, bit write, int c);
    foreach (code_requests[n]) begin
      longint at_edge;
      at_edge = rx_edge_after(code_requests[n].presented);
      if (code_requests[n].memory == m && at_edge > after && code_requests[n].write == write &&
          (write || int'(code_requests[n].address[8:7]) == c % 4)) return at_edge;
    end
    return -1;
  endfunction

  function automatic void report_code_port_watch(int edges_before);
    if (code_port_probes == 0) begin
      note("code macro port 0: no probe in this build, so inputs that change between clock edges were not watched");
    end else if (code_port_probes != 4) begin
      miss($sformatf("bench: %0d code macro probes in this build, not 4", code_port_probes));
    end else if (code_port_edges == edges_before) begin
      miss("code macro port 0: the probes saw no clock edge while they watched the inputs");
    end
  endfunction

  function automatic int count_of_gray(bit [7:0] gray);
    bit [7:0] value;
    for (int b = 0; b < 8; b++) value[b] = ^(gray >> b);
    return int'(value);
  endfunction

  // RLOG_COUNT read in every ring cycle while an rx reset clears the Gray
  // count. Where the spread probe is bound, the reset tree's spread is
  // modelled by clearing some bits before a ring edge and the rest after it,
  // chosen so that the word at that edge converts to a count above the one
  // held.
  task automatic rlog_count_across_reset();
    bit [31:0] word;
    bit [7:0]  gray;
    bit [7:0]  first_bits;
    int        count;
    int        applied;
    int        ids [$];
    int        zeros;
    flit_t     out;
    longint    k;
    realtime   edge_time;

    read_register(RLOG_COUNT_ADDR, word);
    count      = int'(word[7:0]);
    gray       = word[7:0] ^ (word[7:0] >> 1);
    first_bits = '0;
    for (int s = 1; s < 256 && first_bits == 0; s++) begin
      if ((8'(s) & ~gray) == 0 && count_of_gray(gray & ~8'(s)) > count) first_bits = 8'(s);
    end
    if (first_bits == 0) begin
      miss($sformatf("bench: a receive count of %0d leaves no partly cleared Gray word above it", count));
      return;
    end

    // Reads from four cycles before the edge on
    for (int n = 0; n < 24; n++) begin
      int id;
      ring_issue(1'b0, RLOG_COUNT_ADDR, 32'h0, id);
      ids.push_back(id);
    end
    while (!ring_issue_edge.exists(ids[0])) @(ring_served);
    edge_time = ring_time(ring_issue_edge[ids[0]] + 4);

    // Reset and the spread of its tree
    wait_ns(edge_time - 2.0 - $realtime);
    applied      = spreads_applied;
    spread_word  = gray;
    spread_first = first_bits;
    -> spread_request;
    wait_ns(0.5);
    assert_rx_reset();
    wait_ns(2.5);

    zeros = 0;
    foreach (ids[n]) begin
      ring_collect(ids[n], out, k);
      if (int'(out.data[7:0]) > count) begin
        miss($sformatf("RLOG_COUNT read at ring edge %0d gives %0d across the rx reset, a count the receive side never had (0 to %0d); it must read 0 after the reset (spec 3.2, 9)",
                       k, out.data[7:0], count));
      end
      if (out.data[7:0] == 0) zeros++;
    end
    if (zeros == 0) miss("RLOG_COUNT never read 0 in the first 20 ring cycles of the rx reset (spec 3.2)");
    if (spread_probes == 0) begin
      note($sformatf("RLOG_COUNT %0d across the rx reset: no probe in this build, so the reset tree's spread over the Gray count was not modelled",
                     count));
    end else if (spreads_applied == applied) begin
      miss("RLOG_COUNT across the rx reset: the spread probe never applied the partly cleared Gray count");
    end else begin
      note($sformatf("RLOG_COUNT %0d, Gray %b, bits %b cleared before ring edge at %0.1f ns", count, gray, first_bits,
                     edge_time));
    end
    wait_ns(500.0);
    release_rx_reset();
    wait_ns(1000.0);
    expect_read(RLOG_COUNT_ADDR, 32'h0, 32'h0000_00FF, "RLOG_COUNT after the rx reset with the spread count");
  endtask

  // A code load presented to code macro 3 at edge E while the rx reset falls
  // at E + offset. The load is written whole or not at all, no other word
  // changes, and RX_WRITE_LOST records it. E follows from the flit's ring
  // edge, or is seen at the macro where the probes are bound.
  task automatic load_across_reset(input realtime offset, input bit [31:0] data);
    localparam int CHANNEL = 14;
    localparam int WORD    = 77;
    int          address;
    int          id;
    flit_t       out;
    longint      k;
    longint      taken;
    bit [31:0]   status;
    logic [31:0] now;
    string       outcome;

    address = (CHANNEL % 4) * CODE_WORDS + WORD;
    if (code_port_probes > 0) begin
      copy_code_memories();
      code_before = code_copy;
      code_requests.delete();
      code_request_log_on = 1'b1;
    end

    ring_issue(1'b1, CODE_BASE + 16'(CHANNEL * CODE_WORDS + WORD), data, id);
    while (!ring_issue_edge.exists(id)) @(ring_served);
    taken = load_edge(ring_issue_edge[id]);
    if (code_port_probes > 0) begin
      taken = -1;
      for (int n = 0; n < 400 && taken < 0; n++) begin
        @(negedge rx_clk);
        #(0.1);
        taken = code_request_edge(3, -1, 1'b1, 0);
      end
      code_request_log_on = 1'b0;
      if (taken < 0) begin
        miss("bench: the code load never reached code macro 3");
        ring_collect(id, out, k);
        return;
      end
    end
    wait_ns(rx_time(taken) + offset - $realtime);
    assert_rx_reset();
    ring_collect(id, out, k);
    if (!out.valid || !out.done || out.error) miss($sformatf("bench: code write at ring edge %0d refused: %h", k, out));

    // Status while the side is in reset
    wait_ns(300.0);
    read_register(STATUS_ADDR, status);
    if (!status[RX_WRITE_LOST] || !status[RX_IN_RESET]) begin
      miss($sformatf("code load met the rx reset %0.1f ns from its macro edge: STATUS %h, RX_WRITE_LOST must record it (spec 3.2)",
                     offset, status[7:0]));
    end
    expect_access(1'b1, STATUS_ADDR, 32'(1 << RX_WRITE_LOST), 1'b0, "STATUS clear after the code load");
    release_rx_reset();
    wait_ns(1000.0);

    // Memory contents once the clock runs again
    if (code_port_probes == 0) begin
      note($sformatf("code load at rx edge %0d, rx reset %0.1f ns from it: no probe in this build, so the memory words were not checked",
                     taken, offset));
      return;
    end
    copy_code_memories();
    now     = code_copy[3][address];
    outcome = (now === data) ? "written" : "not written";
    if (now !== data && now !== code_before[3][address]) begin
      miss($sformatf("code macro 3 word %0d is %h after its load met the rx reset %0.1f ns from the edge (was %h, load %h); the load must be written whole or not at all (spec 3.2)",
                     address, now, offset, code_before[3][address], data));
      outcome = "corrupted";
    end
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < 512; a++) begin
        if (m == 3 && a == address) continue;
        if (code_copy[m][a] !== code_before[m][a]) begin
          miss($sformatf("code macro %0d word %0d changed from %h to %h when a load to macro 3 word %0d met the rx reset (spec 3.2)",
                         m, a, code_before[m][a], code_copy[m][a], address));
        end
      end
    end
    note($sformatf("code load at rx edge %0d, rx reset %0.1f ns from it: %s", taken, offset, outcome));
  endtask

  task automatic test_rx_reset();
    longint k0;
    longint period_frames = 400;
    int     edges_before;

    edges_before       = code_port_edges;
    code_port_watch_on = 1'b1;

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

    // Range-log count and code loads across further resets
    rlog_count_across_reset();
    load_across_reset(-0.4, 32'h5A3C_0F01);
    load_across_reset(0.3, 32'hA5C3_F002);
    code_port_watch_on = 1'b0;
    report_code_port_watch(edges_before);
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

    // Ring resets during a posted write
    write_across_ring_reset(0, 1, TX_CARRIER_RATE, 32'sd4194304 * (1 - 7), 63.0, 1.0, 32'h3);
    write_across_ring_reset(0, 11, TX_CARRIER_RATE, 32'sd4194304 * (11 - 7), 77.0, 200.0, 32'h3);
    write_across_ring_reset(0, 13, TX_CARRIER_RATE, 32'sd4194304 * (13 - 7), 88.0, 1450.0, 32'h3);
    write_across_ring_reset(1, 2, RX_CODE_RATE, RX_CODE_RATE_NOMINAL, 68.0, 1.0, 32'h3);
    write_across_ring_reset(1, 2, RX_CODE_RATE, RX_CODE_RATE_NOMINAL, 82.0, 700.0, 32'h3);
    write_across_ring_reset(1, 2, RX_CODE_RATE, RX_CODE_RATE_NOMINAL, 93.0, 1450.0, 32'h3);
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

  // A posted write whose request is crossing when the ring reset falls. The
  // write may be performed or not, and both sides must go on running with
  // their configuration. The reset falls 'delay' ns after the ring edge that
  // samples the flit, between the receiver's first synchronizer stage and
  // the stage at which it takes the request. The write repeats a rate that
  // the channel already holds, so the models need not know whether it lands.
  task automatic write_across_ring_reset(input int side, input int c, input int index, input bit [31:0] data,
                                         input realtime delay, input realtime width, input bit [31:0] control);
    bit [15:0] addr;
    bit [31:0] status;
    int        id;
    flit_t     out;
    longint    k;
    longint    restart;
    int        idle;
    int        longest_idle;
    string     what;

    while (ring_edge < post_last[0] + 20 || ring_edge < post_last[1] + 20) @(ring_served);
    what = $sformatf("%s write %0d of channel %0d, ring reset %0.0f ns after its flit, %0.0f ns low",
                     side == 0 ? "tx" : "rx", index, c, delay, width);
    addr = ((side == 0) ? TX_CHANNEL_BASE : RX_CHANNEL_BASE) + 16'(8 * c + index);
    ring_issue(1'b1, addr, data, id);
    while (!ring_issue_edge.exists(id)) @(ring_served);
    k = ring_issue_edge[id];
    while (ring_edge < k) @(posedge ring_clk);
    #(delay - 1.0);

    longest_idle = 0;
    fork
      begin
        ring_reset(width);
        ring_collect(id, out, k);
        if (out != '0) miss($sformatf("%s: flit of ring edge %0d leaves as %h", what, k, out));
        if (side == 0) begin
          while (ring_edge < ring_taken_from) @(ring_served);
          tx_control(1'b1, control[1], control[2]);
        end
      end
      begin
        idle = 0;
        repeat (8 * CHANNELS) begin
          @(negedge tx_clk);
          idle = (tx_out_valid === 1'b1) ? 0 : idle + 1;
          if (idle > longest_idle) longest_idle = idle;
        end
      end
    join

    // Frames and status after the reset
    if (longest_idle >= CHANNELS) begin
      miss($sformatf("%s: tx_out_valid low for %0d cycles; tx must keep running through a ring reset (3.2)",
                     what, longest_idle));
    end
    if ($realtime < ring_release_time + 3000.0) wait_ns(ring_release_time + 3000.0 - $realtime);
    read_register(STATUS_ADDR, status);
    if (!status[prut_rcg_tb_pkg::TX_RUNNING] || !status[prut_rcg_tb_pkg::RX_RUNNING]) begin
      miss($sformatf("%s: STATUS %h 3 us after the release; both sides must keep running through a ring %s",
                     what, status, "reset (3.2), with no TX_CONTROL or RX_CONTROL = 0 performed"));
    end

    // A side that stopped is started again, so that the next point shows
    // its own outcome
    if (longest_idle >= CHANNELS || !status[prut_rcg_tb_pkg::TX_RUNNING]) begin
      prut_tx_model m;
      m       = tx_model.main();
      restart = m.epoch_edge + ((tx_edge + 40 - m.epoch_edge) / CHANNELS + 1) * CHANNELS;
      schedule_epoch(restart);
      wait_tx_edge(restart + 2 * CHANNELS);
    end
    if (!status[prut_rcg_tb_pkg::RX_RUNNING]) rx_control(1'b1);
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
    queue_ones(0);
    queue_ones(CHANNELS - 1);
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
    cw_running();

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
    cw_stopped();
    end_traffic();
    wait_ns(DUMP_WRITTEN_NS);
    check_receive_side();
    check_snapshots(1'b1);
  endtask

  // Invert set and cleared while every channel runs, each write placed on
  // one side of the rule S(f, 0) + 7 >= W. The second write also sets cw
  // and bits that TX_CONTROL ignores.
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

  // cw set and cleared while every channel runs, with W one edge before, at
  // and one edge after a frame start, then cw and invert in one write.
  // Channels 0 and CHANNELS-1 move onto their words of ones first.
  task automatic cw_running();
    longint k0;
    longint w;
    longint start;
    tx_control(1'b0);
    wait_ns(3000.0);
    for (int c = 0; c < CHANNELS; c += CHANNELS - 1) begin
      stopped_write(0, c, TX_CODE_PHASE, CW_CHIP);
      stopped_write(0, c, TX_CARRIER_PHASE, CW_PHASE);
      stopped_write(0, c, TX_CARRIER_RATE, 32'h0);
    end
    start_tx(k0);
    wait_ns(2000.0);
    start_cw_watch(k0 + 2);

    cw_at_offset(32'h0000_0005, k0 + 2, CHANNELS - 1, 1'b0, ONES_CHANNELS, "cw set at S(f, 0) - 1");
    cw_at_offset(32'h0000_0001, k0 + 2, 0, 1'b1, ONES_CHANNELS, "cw cleared at S(f, 0)");
    cw_at_offset(32'h0000_0005, k0 + 2, 1, 1'b0, ONES_CHANNELS, "cw set at S(f, 0) + 1");
    cw_at_offset(32'h0000_0001, k0 + 2, CHANNELS - 1, 1'b1, ONES_CHANNELS, "cw cleared at S(f, 0) - 1");
    cw_at_offset(32'h0000_0005, k0 + 2, 0, 1'b0, ONES_CHANNELS, "cw set at S(f, 0)");
    cw_at_offset(32'h0000_0001, k0 + 2, 1, 1'b1, ONES_CHANNELS, "cw cleared at S(f, 0) + 1");

    // Invert from frame f, cw from frame f + 1
    start_invert_watch(k0 + 2);
    control_at_offset(32'h0000_0007, k0 + 2, 3, "cw and invert set at S(f, 0) + 3", w);
    start = first_cw_frame(k0 + 2, w);
    check_invert_frames(start - 2 * CHANNELS, start + 2 * CHANNELS, first_frame_after(k0 + 2, w), 1'b0, 1'b1,
                        "cw and invert set at S(f, 0) + 3");
    check_cw_frames(start - 2 * CHANNELS, start + 2 * CHANNELS, start, 1'b0, 1'b1, ONES_CHANNELS, 1'b1,
                    "cw and invert set at S(f, 0) + 3");
    control_at_offset(32'h0000_0001, k0 + 2, 7, "cw and invert cleared at S(f, 0) + 7", w);
    start = first_cw_frame(k0 + 2, w);
    check_invert_frames(start - 2 * CHANNELS, start + 2 * CHANNELS, first_frame_after(k0 + 2, w), 1'b1, 1'b0,
                        "cw and invert cleared at S(f, 0) + 7");
    check_cw_frames(start - 2 * CHANNELS, start + 2 * CHANNELS, start, 1'b1, 1'b0, ONES_CHANNELS, 1'b1,
                    "cw and invert cleared at S(f, 0) + 7");
    invert_watch_on = 1'b0;
    cw_watch_on     = 1'b0;
  endtask

  // The chip that the model holds for channels 0 and CHANNELS-1 once the
  // side has stopped, which the next start shifts into the history
  task automatic expect_stored_chips(input bit value, input string what);
    prut_tx_model m;
    wait_ns(real'(MODEL_LAG + 2 * CHANNELS) * tx_period);
    m = tx_model.main();
    if (m.state != TX_DISABLED) miss($sformatf("bench: %s: the side has not stopped", what));
    for (int c = 0; c < CHANNELS; c += CHANNELS - 1) begin
      if (m.channel[c].last_chip != value) begin
        miss($sformatf("bench: %s: channel %0d holds chip %0d, expected %0d", what, c, m.channel[c].last_chip,
                       value));
      end
    end
  endtask

  // TX_CONTROL with enable 1 written while the side waits, W that many
  // edges after the start of frame 0
  task automatic cw_while_waiting(input int offset, input string what);
    longint planned;
    longint w;
    int     id;
    tx_control(1'b0);
    wait_ns(2000.0);
    tx_control(1'b1);
    wait_ns(1000.0);
    wait_control_slot(0, -1, planned);
    w = control_edge(planned);
    schedule_epoch(w - 2 - offset);
    ring_issue(1'b1, TX_CONTROL_ADDR, 32'h0000_0005, id);
    collect_control(id, 32'h0000_0005, planned, what, w);
    start_cw_watch(w - offset);
    check_cw_frames(w - offset, w - offset + 3 * CHANNELS, first_cw_frame(w - offset, w), 1'b0, 1'b1,
                    ONES_CHANNELS, 1'b1, what);
  endtask

  // cw written with the disable, in the drain frame, to the stopped side and
  // to the side waiting for its epoch. The restarts with cw 0 shift the
  // zeros of the drain frame or of a rotation into the history.
  task automatic cw_stopped();
    prut_tx_model m;
    longint       origin;
    longint       planned;
    longint       w;
    longint       k;
    longint       k0;
    longint       drained;
    longint       drain_start;
    longint       start;
    int           id;
    int           ids [$];
    flit_t        out;
    m      = tx_model.main();
    origin = m.frame_origin;

    // Disable and cw 1 at S(f, 0) + 1: frame f stores spread chips, the
    // drain frame zeros
    start_cw_watch(origin);
    control_at_offset(32'h0000_0004, origin, 1, "disable with cw 1 at S(f, 0) + 1", w);
    start = first_cw_frame(origin, w);
    check_cw_frames(start - 3 * CHANNELS, start - CHANNELS, start, 1'b0, 1'b1, ONES_CHANNELS, 1'b1,
                    "frames before a disable with cw 1");
    expect_stored_chips(1'b0, "drain frame with cw 1");
    start_tx(k0);
    start_cw_watch(k0 + 2);
    check_cw_frames(k0 + 2, k0 + 2 + 4 * CHANNELS, k0 + 2, 1'b0, 1'b0, ONES_CHANNELS, 1'b1,
                    "restart with cw 0 after a drain frame with cw 1");

    // Disable early in a frame, then cw 1 with enable 0 in every cycle until
    // the buffer takes it in the drain frame, which keeps cw 0
    m       = tx_model.main();
    origin  = m.frame_origin;
    drained = -1;
    wait_control_slot(origin, 1, planned);
    ring_issue(1'b1, TX_CONTROL_ADDR, 32'h0000_0000, id);
    for (int n = 0; n < 10; n++) begin
      int next_id;
      ring_issue(1'b1, TX_CONTROL_ADDR, 32'h0000_0004, next_id);
      ids.push_back(next_id);
    end
    collect_control(id, 32'h0000_0000, planned, "disable before the drain frame", w);
    foreach (ids[n]) begin
      ring_collect(ids[n], out, k);
      if (!out.valid || !out.done) begin
        miss($sformatf("TX_CONTROL write at ring edge %0d lost: %h", k, out));
      end else if (!out.error) begin
        model_tx_write(1'b1, 0, 0, 32'h0000_0004, k);
        post_last[0] = k;
        if (drained < 0) drained = control_edge(k);
      end
    end
    drain_start = first_cw_frame(origin, w);
    if (drained < drain_start + 1 || drained >= drain_start + CHANNELS) begin
      miss($sformatf("bench: cw performed at edge %0d, not inside the drain frame at edge %0d", drained,
                     drain_start));
    end else begin
      note($sformatf("cw performed at edge %0d, %0d edges into the drain frame", drained, drained - drain_start));
    end
    expect_stored_chips(1'b1, "drain frame with cw written inside it");

    // A channel write to the stopped side turns the ring once with cw 1
    stopped_write(0, 5, TX_CARRIER_PHASE, 32'h4000_0000);
    expect_stored_chips(1'b0, "rotation with cw 1");
    start_tx(k0);
    start_cw_watch(k0 + 2);
    check_cw_frames(k0 + 2, k0 + 2 + 4 * CHANNELS, k0 + 2, 1'b0, 1'b0, ONES_CHANNELS, 1'b1,
                    "restart with cw 0 after a rotation with cw 1");

    // cw 1 while the side waits, W one edge after and at S(0, 0)
    cw_while_waiting(1, "cw set while waiting, W = S(0, 0) + 1");
    cw_while_waiting(0, "cw set while waiting, W = S(0, 0)");
    cw_watch_on = 1'b0;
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

    // Code writes just after an enable that the ring posted itself, on
    // channel 0 with 0 to 4 idle flits between, and on every other channel
    // with none, since each channel has its own record of posted enables
    for (int gap = 0; gap <= 4; gap++) code_after_enable(gap, 0, tx_chip_of(0));
    for (int c = 1; c < CHANNELS; c++) queue_code_span(c, tx_chip_of(c), 64);
    load_codes();
    for (int c = 1; c < CHANNELS; c++) code_after_enable(0, c, tx_chip_of(c));
    wait_ns(SNAPSHOT_NS);
    check_snapshots(1'b1);
  endtask

  // A code write for channel c that the ring samples 'gap' idle flits after
  // a TX_CHANNEL_CTRL write that enables the channel. The snapshots still
  // show the channel disabled, but the ring posted the enable itself, so it
  // must refuse the load.
  task automatic code_after_enable(input int gap, input int c, input int chip);
    int     ids [$];
    int     id;
    int     id_enable;
    int     id_code;
    int     word;
    flit_t  out;
    longint k;

    // Channel c disabled on both sides, as the snapshots see it, and its
    // code words cleared, so that the enable fetches word chip / 32
    tx_write(c, TX_CHANNEL_CTRL, 32'h0);
    tx_write(c, TX_CODE_PHASE, 32'(chip));
    wait_ns(SNAPSHOT_NS);
    while (ring_edge < post_last[0] + 20 || ring_edge < post_last[1] + 20) @(ring_served);

    word = chip / 32;
    ring_issue(1'b1, TX_CHANNEL_BASE + 16'(8 * c + TX_CHANNEL_CTRL), 32'h1, id_enable);
    repeat (gap) begin
      ring_issue_flit('0, id);
      ids.push_back(id);
    end
    ring_issue(1'b1, CODE_BASE + 16'(c * CODE_WORDS + word), book.words[c][word], id_code);

    ring_collect(id_enable, out, k);
    if (!out.valid || !out.done || out.error) begin
      miss($sformatf("TX_CHANNEL_CTRL enable of channel %0d at ring edge %0d leaves as %h", c, k, out));
    end else begin
      model_tx_write(1'b0, c, TX_CHANNEL_CTRL, 32'h1, k);
      post_last[0] = k;
    end
    foreach (ids[n]) ring_collect(ids[n], out, k);
    ring_collect(id_code, out, k);
    if (!out.valid || !out.done) begin
      miss($sformatf("code write at ring edge %0d lost: %h", k, out));
    end else if (!out.error) begin
      miss($sformatf("code write to word %0d of channel %0d accepted at ring edge %0d, %0d idle flits after the ring %s",
                     word, c, k, gap, "posted its enable; a code write for a channel being enabled must be refused (8)"));
      post_last[1] = k;
    end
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

  // Undefined read data of the flit sampled at each ring edge, which the
  // two-state flit records lose
  bit ring_data_unknown [64];

  always @(negedge ring_clk) ring_data_unknown[(ring_edge + 58) % 64] = $isunknown(ring_out_data);

  int  live_records;
  int  live_kept;
  int  live_discarded;
  int  live_unknown;
  bit  live_reading;

  // A record read as the host reads it: word 7, words 0 to 6, word 7. One
  // whose two readings of word 7 agree must equal the dump that it names,
  // and undefined data may only appear in a record that is discarded.
  task automatic read_live_record(input int c, input int bank);
    bit [15:0] base;
    int        ids [9];
    bit [31:0] word [9];
    longint    at [9];
    bit        unknown;
    bit        top_unknown;
    flit_t     out;
    rx_dump_t  d;
    int        found;
    string     why;

    base = DUMP_BASE + 16'(bank * 128 + c * 8);
    ring_issue(1'b0, base + 16'd7, 32'h0, ids[0]);
    for (int w = 0; w < 7; w++) ring_issue(1'b0, base + 16'(w), 32'h0, ids[w + 1]);
    ring_issue(1'b0, base + 16'd7, 32'h0, ids[8]);
    for (int n = 0; n < 9; n++) begin
      ring_collect(ids[n], out, at[n]);
      word[n] = out.data;
      if (!out.valid || !out.done || out.error) miss($sformatf("read of %h at ring edge %0d refused: %h", out.addr,
                                                               at[n], out));
    end
    @(ring_served);
    unknown = 1'b0;
    foreach (at[n]) unknown |= ring_data_unknown[at[n] % 64];
    top_unknown = ring_data_unknown[at[0] % 64] || ring_data_unknown[at[8] % 64];
    live_records++;
    if (unknown) live_unknown++;

    // Discarded
    if (top_unknown || word[0] != word[8]) begin
      live_discarded++;
      return;
    end
    if (unknown) begin
      miss($sformatf("record of channel %0d, bank %0d: undefined data with word 7 read as %h both times; it must only appear in a discarded record (interface 4)",
                     c, bank, word[0]));
    end

    // Kept: the dump it names
    found = -1;
    foreach (rx_model.dumps[n]) begin
      if (rx_model.dumps[n].channel == c && rx_model.dumps[n].number == word[0][31:24]) found = n;
    end
    if (found < 0) begin
      miss($sformatf("record of channel %0d, bank %0d: word 7 %h names no dump of the channel", c, bank, word[0]));
      return;
    end
    live_kept++;
    d = rx_model.dumps[found];
    if ((word[0] & 32'hFF0F_FFFF) != {d.number, 4'd0, 4'(c), d.phi}) begin
      miss($sformatf("record of channel %0d, bank %0d: word 7 %h, dump %0d has phase %h", c, bank, word[0], d.number,
                     d.phi));
    end
    for (int w = 0; w < 6; w++) begin
      if (word[w + 1] != {{12{d.sums[w][19]}}, d.sums[w]}) begin
        miss($sformatf("record of channel %0d, bank %0d read with word 7 %h twice: word %0d is %h, dump %0d has %h; a record whose word 7 readings agree must be complete (interface 4)",
                       c, bank, word[0], w, word[w + 1], d.number, {{12{d.sums[w][19]}}, d.sums[w]}));
      end
    end
    if (!range_ok(d, word[0][23], word[7], 32, why)) begin
      miss($sformatf("record of channel %0d, bank %0d, dump %0d: range word %h does not fit: %s", c, bank, d.number,
                     word[7], why));
    end
  endtask

  // The entry at RLOG_COUNT may be undefined; the one below it is complete
  task automatic read_live_log();
    bit [31:0] count;
    int        id_next;
    int        id_last;
    flit_t     out;
    longint    k;
    rx_dump_t  d;
    string     why;

    read_register(RLOG_COUNT_ADDR, count);
    ring_issue(1'b0, RLOG_BASE + 16'(count[7:0]), 32'h0, id_next);
    ring_issue(1'b0, RLOG_BASE + 16'(count[7:0] - 8'd1), 32'h0, id_last);
    ring_collect(id_next, out, k);
    ring_collect(id_last, out, k);
    @(ring_served);
    if (count[7:0] == 0 || count[7:0] > rx_model.dumps.size()) return;
    d = rx_model.dumps[count[7:0] - 1];
    if (ring_data_unknown[k % 64] || out.data[31:28] != 4'(d.channel) ||
        !range_ok(d, out.data[27], {5'd0, out.data[26:0]}, 27, why)) begin
      miss($sformatf("range-log entry %0d below RLOG_COUNT reads %h%s, dump %0d of channel %0d (interface 4)",
                     count[7:0] - 1, out.data, ring_data_unknown[k % 64] ? " (undefined)" : "", d.number, d.channel));
    end
  endtask

  // One channel dumps every 3.5 us, two samples after each RX_CODE_PHASE
  // write, while the host reads both banks of its record and the range log
  // without pause
  task automatic live_reads(input int c, input int dumps);
    int first_dump;
    first_dump = rx_model.dumps.size();
    live_reading = 1'b1;
    rx_write(c, RX_CODE_RATE, 32'hFFFF_FFFF);
    fork
      begin
        for (int n = 0; n < dumps; n++) begin
          realtime started;
          started = $realtime;
          quiet_grid(10);
          wait_ns(250.0);
          rx_write(c, RX_CODE_PHASE, 32'd1022);
          if ($realtime < started + 3500.0) wait_ns(started + 3500.0 - $realtime);
        end
        live_reading = 1'b0;
      end
      while (live_reading) begin
        read_live_record(c, 0);
        read_live_record(c, 1);
        read_live_log();
      end
    join
    note($sformatf("channel %0d: %0d dumps while %0d records were read, %0d kept, %0d discarded, %0d with undefined data",
                   c, rx_model.dumps.size() - first_dump, live_records, live_kept, live_discarded, live_unknown));
    if (live_discarded == 0) miss("bench: no record read met a dump write");

    // Records overwritten while they were read live are not read again
    for (int n = first_dump; n < rx_model.dumps.size(); n++) begin
      for (int later = n + 1; later < rx_model.dumps.size(); later++) begin
        if (rx_model.dumps[later].channel == rx_model.dumps[n].channel &&
            rx_model.dumps[later].number[0] == rx_model.dumps[n].number[0]) begin
          dump_checked[{rx_model.dumps[n].channel, 24'(n)}] = 1'b1;
        end
      end
    end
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

    // Live reads of one channel's record while it dumps
    live_reads(5, 14);
    end_traffic();
    wait_ns(DUMP_WRITTEN_NS);
    check_receive_side();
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
      track_tone(c, TX_CODE_RATE_NOMINAL, 32'h1000_0000 * c, 32'sd4194304 * (c - 7),
                 (c % 4 == 3) ? 24'h00_0400 : 24'h0);
    end
    start_tx(k0);
    cw_tone(k0);
    wait_tx_edge(k0 + 40 * CHANNELS);
    schedule_epoch(k0 + 50 * CHANNELS + 7);
    schedule_epoch(k0 + 60 * CHANNELS);
    schedule_epoch(k0 + 70 * CHANNELS, 2);
    schedule_epoch(k0 + 80 * CHANNELS + 3, 3);
    schedule_epoch(k0 + 90 * CHANNELS);
    schedule_epoch(k0 + 97 * CHANNELS);
    schedule_epoch(k0 + 105 * CHANNELS);
    wait_tx_edge(k0 + 115 * CHANNELS);
    wait_ns(SNAPSHOT_NS);
    check_snapshots(1'b1);
    wait_ns(5000.0);
    report_latency();
    report_tone(50, "tone with invert in the epoch run");

    // Epochs while the ring turns
    begin
      int     drain_offsets [4] = '{8, 2, 1, 0};
      int     turn_offsets [4]  = '{0, 6, 14, 15};
      longint origin;
      origin = k0 + 2;
      foreach (drain_offsets[n]) epoch_in_drain(origin, drain_offsets[n]);
      foreach (turn_offsets[n]) epoch_in_turn(origin, turn_offsets[n]);
    end
    capture_section();
  endtask

  // --------------------------------------------------------------------------
  // Epochs while the transmit ring turns
  // --------------------------------------------------------------------------

  // A turn of the ring does not show at the pins. Where the turn probe is
  // bound, it records the pulses of the transmit datapath clock.
  function automatic longint tx_edge_at(realtime t);
    return longint'($floor((t - TX_START) / tx_period + 0.5)) + 1;
  endfunction

  // First output edge in [from, to) with the given valid bit, or -1
  function automatic longint output_edge(longint from, longint to, bit valid);
    if (to - from > 250) miss($sformatf("bench: output window %0d to %0d is longer than the history", from, to));
    for (longint e = from; e < to; e++) begin
      if (!tx_unknown[e % 256] && tx_observed[e % 256].valid == valid) return e;
    end
    return -1;
  endfunction

  // Frame 0 of a start on the epoch of edge 'epoch' must begin at
  // epoch + 2 + n * CHANNELS, the first such edge at or after 'turn_end',
  // the edge at which the turning ring stands with channel 0 at its head
  // again. Its first two frames must then be valid, channel 0 first.
  // Returns the start seen at the pins, or -1.
  task automatic judge_start(input string what, input longint epoch, input longint turn_end, input longint from,
                             output longint start);
    longint first;
    longint expected;
    int     n;
    int     tag;

    n = 0;
    while (epoch + 2 + n * CHANNELS < turn_end) n++;
    expected = epoch + 2 + n * CHANNELS;
    wait_tx_edge(expected + 9 + 3 * CHANNELS + 2);
    start = -1;
    first = output_edge(from, tx_edge - 1, 1'b1);
    if (first < 0) begin
      miss($sformatf("%s: epoch of edge %0d dropped, no frame by edge %0d; an enabled side that waits %s %0d (5.1)",
                     what, epoch, tx_edge - 1, "for its first epoch must take it, frame 0 at edge", expected));
      return;
    end
    tag   = int'(tx_observed[first % 256].tag);
    start = first - 9 - tag;
    if (tag != 0 || start != expected) begin
      miss($sformatf("%s: frame 0 starts at edge %0d with channel %0d; expected channel 0 at edge %0d, epoch + 2 + %0d %s",
                     what, start, tag, expected, n, "frames, the first start after the ring's turn (5.1)"));
    end
    for (int e = 0; e < 2 * CHANNELS && first + e < tx_edge - 1; e++) begin
      tx_sample_t s;
      s = tx_observed[(first + e) % 256];
      if (!s.valid || int'(s.tag) != (tag + e) % CHANNELS) begin
        miss($sformatf("%s: output at edge %0d of the first two frames is %s", what, first + e, sample_text(s)));
        break;
      end
    end
    note($sformatf("%s: epoch at edge %0d, ring turn over at %0d, frame 0 at %0d", what, epoch, turn_end, start));
  endtask

  // A side that dropped its epoch gets another on a standing ring
  task automatic restart_dropped(inout longint origin);
    longint epoch;
    epoch = tx_edge + 4;
    schedule_epoch(epoch);
    origin = epoch + 2;
    wait_tx_edge(origin + 2 * CHANNELS);
  endtask

  // TX_CONTROL = 0 performed at a frame start W0, and TX_CONTROL = 1 in the
  // first cycle in which the ring accepts it, so that the enable is set
  // again inside the drain frame. The epoch comes 'before_end' edges before
  // the drain frame's last slot ends.
  task automatic epoch_in_drain(inout longint origin, input int before_end);
    longint planned;
    longint w0;
    longint w1;
    longint first;
    longint drain_end;
    longint epoch;
    longint invalid;
    longint start;
    int     id_stop;
    int     ids [$];
    flit_t  out;
    longint k;
    string  what;

    what = $sformatf("enable again in the drain frame, epoch %0d edges before its end", before_end);
    wait_control_slot(origin, 0, planned);
    ring_issue(1'b1, TX_CONTROL_ADDR, 32'h6, id_stop);
    for (int n = 0; n < 10; n++) begin
      int id;
      ring_issue(1'b1, TX_CONTROL_ADDR, 32'h7, id);
      ids.push_back(id);
    end
    w0        = control_edge(planned);
    drain_end = w0 + 2 * CHANNELS;
    epoch     = drain_end - before_end;
    schedule_epoch(epoch);

    collect_control(id_stop, 32'h6, planned, what, w0);
    first = -1;
    foreach (ids[n]) begin
      ring_collect(ids[n], out, k);
      if (out.valid && out.done && !out.error) begin
        if (first < 0) first = k;
        model_tx_write(1'b1, 0, 0, 32'h7, k);
        post_last[0] = k;
      end
    end
    if (first < 0) begin
      miss($sformatf("bench: %s: no enable taken", what));
      return;
    end
    w1 = control_edge(first);
    note($sformatf("%s: disable at edge %0d, enable at edge %0d", what, w0, w1));
    if (w1 >= epoch || w1 < drain_end - CHANNELS) begin
      miss($sformatf("bench: %s: enable performed at edge %0d, drain frame %0d to %0d, epoch %0d", what, w1,
                     drain_end - CHANNELS, drain_end, epoch));
    end

    // Drain frame at the pins
    wait_tx_edge(w0 + 3 * CHANNELS);
    invalid = output_edge(w0, tx_edge - 1, 1'b0);
    if (invalid >= 0 && invalid - 9 + CHANNELS != drain_end) begin
      miss($sformatf("%s: drain frame seen from edge %0d, expected %0d (5.5)", what, invalid - 9, drain_end - CHANNELS));
    end
    if (invalid >= 0) drain_end = invalid - 9 + CHANNELS;

    judge_start(what, epoch, drain_end, (invalid >= 0) ? invalid : w0, start);
    if (start < 0) restart_dropped(origin);
    else origin = start;
  endtask

  // A channel write to a waiting side turns the ring once; the epoch comes
  // 'offset' edges after the write's edge W
  task automatic epoch_in_turn(inout longint origin, input int offset);
    longint    planned;
    longint    w;
    longint    epoch;
    longint    turn_end;
    longint    start;
    longint    pulses [$];
    int        c;
    int        id;
    bit [31:0] data;
    flit_t     out;
    longint    k;
    string     what;

    what = $sformatf("epoch at W + %0d while a channel write turns the ring", offset);

    // Stopped, then enabled
    control_at_offset(32'h6, origin, -1, what, w);
    wait_tx_edge(w + 3 * CHANNELS);
    control_at_offset(32'h7, origin, -1, what, w);

    // Channel write and epoch
    c    = offset % CHANNELS;
    data = 32'h2000_0000 | 32'(offset << 20);
    wait_control_slot(origin, -1, planned);
    ring_issue(1'b1, TX_CHANNEL_BASE + 16'(8 * c + TX_CARRIER_PHASE), data, id);
    w     = control_edge(planned);
    epoch = w + offset;
    schedule_epoch(epoch);
    turn_pulse_times.delete();
    turn_watch_on = 1'b1;
    ring_collect(id, out, k);
    if (k != planned) miss($sformatf("bench: %s: flit sampled at ring edge %0d, planned for %0d", what, k, planned));
    if (!out.valid || !out.done || out.error) begin
      miss($sformatf("%s: TX_CARRIER_PHASE write at ring edge %0d leaves as %h", what, k, out));
    end else begin
      model_tx_write(1'b0, c, TX_CARRIER_PHASE, data, k);
      post_last[0] = k;
    end

    // Turn pulses before frame 0. The turn ends at W + CHANNELS (5.1).
    wait_tx_edge(epoch + 2 + 3 * CHANNELS);
    turn_watch_on = 1'b0;
    start = output_edge(w - 8, tx_edge - 1, 1'b1);
    start = (start < 0) ? tx_edge : start - 9 - int'(tx_observed[start % 256].tag);
    turn_end = w + CHANNELS;
    foreach (turn_pulse_times[n]) begin
      if (tx_edge_at(turn_pulse_times[n]) <= start) pulses.push_back(tx_edge_at(turn_pulse_times[n]));
    end
    if (turn_probes == 0) begin
      note($sformatf("%s: no probe in this build, so the pulses of the ring's turn were not counted", what));
    end else if (pulses.size() == 0) begin
      miss($sformatf("%s: the probe saw no pulse of the datapath clock before frame 0; the write must turn the ring (4.3)",
                     what));
    end else if (pulses.size() != CHANNELS || pulses[pulses.size() - 1] - pulses[0] != CHANNELS - 1) begin
      miss($sformatf("%s: the ring turned in %0d pulses from edge %0d to %0d before frame 0, not %0d in a row (4.3)",
                     what, pulses.size(), pulses[0], pulses[pulses.size() - 1], CHANNELS));
    end else if (pulses[pulses.size() - 1] != turn_end) begin
      miss($sformatf("%s: the ring's turn ended at edge %0d, not at W + CHANNELS = %0d (5.1)", what,
                     pulses[pulses.size() - 1], turn_end));
    end
    judge_start(what, epoch, turn_end, w - 8, start);
    if (start < 0) restart_dropped(origin);
    else origin = start;
  endtask

  // cw and invert in one write at W = S(f, 0), so both start with frame f.
  // The tone of every channel is checked from then to the end of the run.
  task automatic cw_tone(input longint k0);
    longint w;
    start_invert_watch(k0 + 2);
    start_cw_watch(k0 + 2);
    control_at_offset(32'h0000_0007, k0 + 2, 0, "cw and invert set at S(f, 0)", w);
    start_tone(w, 1'b1);
    check_invert_frames(w - 2 * CHANNELS, w + 2 * CHANNELS, w, 1'b0, 1'b1, "cw and invert set at S(f, 0)");
    check_cw_frames(w - 2 * CHANNELS, w + 2 * CHANNELS, w, 1'b0, 1'b1, '1, 1'b0, "cw and invert set at S(f, 0)");
    invert_watch_on = 1'b0;
    cw_watch_on     = 1'b0;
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
    range_scene();
  endtask

  // --------------------------------------------------------------------------
  // Range against the true round trip
  // --------------------------------------------------------------------------

  // Aligned epochs of the range scene come every RANGE_FRAMES frames
  // (50.05 us). One calibration serves every dump when R minus the true round
  // trip spreads over at most one frame and the two 1/16-chip phases.
  localparam int        RANGE_FRAMES      = 256;
  localparam int        RANGE_SPREAD      = CHANNELS + 10;
  localparam bit [31:0] RANGE_RATE_LOW    = 32'hE000_0000;
  localparam bit [31:0] RANGE_RATE_STEP   = 32'h0111_1111;
  localparam int        RANGE_TX_CHIP     = 1018;
  localparam int        RANGE_NEW_CHIP    = 1022;
  localparam real       RANGE_CODE_CYCLES = real'(CODE_CHIPS * 16 * PHASE_CYCLES);

  // Burst start. Channels from RANGE_BURST_LOW up dump in three groups,
  // each on one sample, RANGE_BURST_GAP samples apart.
  localparam int        RANGE_BURST_START = 5;
  localparam int        RANGE_BURST_LOW   = 7;
  localparam int        RANGE_BURST_CHIP  = 1020;
  localparam bit [31:0] RANGE_BURST_RATE  = 32'hFFFF_0000;
  localparam int        RANGE_BURST_GAP   = 16;
  localparam int        RANGE_BURST_AHEAD = 2;
  localparam int        RANGE_BURST_PHASE = 4;

  // Code phase of each transmit channel after every valid slot, taken from
  // the model once the pins have shown the slot
  bit     trip_record_on;
  longint trip_slot [CHANNELS][$];
  longint trip_phase [CHANNELS][$];

  // Dumps read in the scene
  int     trip_dump [$];
  int     trip_start [$];
  bit     trip_valid [$];
  bit     trip_found [$];
  real    trip_error [$];
  real    trip_sent [$];
  bit [31:0] trip_range [$];
  int     range_epoch_generation;

  // Epoch frame start that each burst channel's sample was placed ahead of
  longint burst_frame [CHANNELS];

  initial begin
    trip_record_on         = 1'b0;
    range_epoch_generation = 0;
  end

  // At a rising edge the model has stepped the slot MODEL_LAG edges behind
  // the last falling one
  always @(posedge tx_clk) begin
    longint       slot;
    tx_sample_t   observed;
    prut_tx_model m;
    int           c;
    slot = tx_edge - 1 - MODEL_LAG;
    if (trip_record_on && tx_check_on && slot > 0) begin
      observed = tx_observed[(slot + 9) % 256];
      m        = tx_model.main();
      c        = int'(observed.tag);
      if (observed.valid && m.running_at(slot) && m.head(slot) == c) begin
        trip_slot[c].push_back(slot);
        trip_phase[c].push_back({20'd0, m.channel[c].code_chip, m.channel[c].code_frac});
      end
    end
  end

  function automatic realtime tx_time_of(real at_edge);
    return TX_START + (at_edge - 1.0) * tx_period;
  endfunction

  // Latest tx edge, in fractional cycles, at which channel c's code phase
  // (chip x 2^32 + fraction) equalled 'phase' by time 'latest', interpolated
  // at the nominal rate after the slot that last stood below it. -1 when the
  // record does not hold it.
  function automatic real crossing_edge(int c, longint phase, realtime latest);
    longint period;
    period = longint'(CODE_CHIPS) <<< 32;
    for (int n = trip_slot[c].size() - 1; n >= 0; n--) begin
      longint ahead;
      real    at_edge;
      ahead = (phase - trip_phase[c][n]) % period;
      if (ahead < 0) ahead += period;
      if (ahead >= longint'(TX_CODE_RATE_NOMINAL)) continue;
      at_edge = real'(trip_slot[c][n]) + real'(ahead) / real'(TX_CODE_RATE_NOMINAL) * real'(CHANNELS);
      if (tx_time_of(at_edge) <= latest) return at_edge;
    end
    return -1.0;
  endfunction

  // A channel that has just entered a code word, or is about to, may have a
  // fetched word waiting when a TX_CODE_PHASE write lands, which the model
  // cannot order. The model stands six frames behind the pins.
  function automatic bit near_word_start(int c);
    prut_tx_model m;
    m = tx_model.main();
    return m.channel[c].code_chip % WORD_CHIPS inside {0, WORD_CHIPS - 2, WORD_CHIPS - 1};
  endfunction

  // Aligned epochs every RANGE_FRAMES frames from 'first', until the
  // generation count moves on
  task automatic range_epochs(input longint first);
    int     generation;
    longint next;
    range_epoch_generation++;
    generation = range_epoch_generation;
    next       = first;
    forever begin
      wait_tx_edge(next - 40);
      if (generation != range_epoch_generation) break;
      schedule_epoch(next);
      next += RANGE_FRAMES * CHANNELS;
    end
  endtask

  task automatic range_rx_stop();
    rx_control(1'b0);
    wait_ns(1000.0);
    stop_grid();
    rx_model.running = 1'b0;
  endtask

  // Receive side stopped, and every channel set just below chip 1023, so
  // that all dump within 20 samples of the next start
  task automatic range_rx_prepare();
    range_rx_stop();
    for (int c = 0; c < CHANNELS; c++) rx_write(c, RX_CODE_PHASE, 32'(1021 - c));
  endtask

  // Starts the receive side with the sample grid 'start' x 5 cycles later
  // than the plain start, waits for one dump of every channel and reads them
  task automatic range_rx_start(input int start);
    int      first;
    realtime limit;
    first = rx_model.dumps.size();
    rx_control(1'b1);
    wait_ns(1000.0 + real'(5 * start) * RX_PERIOD);
    start_grid();
    limit = $realtime + 20000.0;
    while (rx_model.dumps.size() < first + CHANNELS && $realtime < limit) @(rx_served);
    end_traffic();
    if (rx_model.dumps.size() != first + CHANNELS) begin
      miss($sformatf("bench: range start %0d gave %0d dumps, expected one from each of %0d channels", start,
                     rx_model.dumps.size() - first, CHANNELS));
    end
    read_trip_dumps(first, start);
  endtask

  function automatic longint rx_edge_nearest(realtime t);
    return longint'($floor((t - RX_START) / RX_PERIOD + 0.5)) + 1;
  endfunction

  function automatic int burst_group(int c);
    return (CHANNELS - 1 - c) % 3;
  endfunction

  // Samples that a channel set to 'chip' takes to reach chip 1023, where it
  // dumps
  function automatic int samples_to_dump(int chip, bit [31:0] rate);
    bit [32:0] sum;
    int        count;
    sum   = '0;
    count = 0;
    while (chip < 1023) begin
      sum = {1'b0, sum[31:0]} + {1'b0, rate};
      chip += int'(sum[32]);
      count++;
    end
    return count;
  endfunction

  // Burst channels dump in three groups. The sample of the first group is
  // placed RANGE_BURST_AHEAD rx edges ahead of the frame start of an aligned
  // epoch, and RANGE_BURST_PHASE edges after a round start, so that it
  // waits most of a round and the late channels dump it after that epoch's
  // reference has arrived. The later groups come about 0.75 rx edges closer
  // to the frame start of an epoch each.
  task automatic range_burst_start(input longint k0);
    int      first;
    int      expected;
    longint  lead;
    longint  last_epoch;
    longint  epoch;
    longint  sample_edge [3];
    longint  frame_start [3];
    longint  grid_start;
    realtime limit;

    range_rx_stop();
    for (int c = RANGE_BURST_LOW; c < CHANNELS; c++) begin
      rx_write(c, RX_CODE_RATE, RANGE_BURST_RATE);
      rx_write(c, RX_CODE_PHASE, 32'(RANGE_BURST_CHIP - RANGE_BURST_GAP * burst_group(c)));
    end
    first = rx_model.dumps.size();
    rx_control(1'b1);

    // Grid start and epochs, the grid at least 1 us after the enable. The
    // first epoch then lies more than 8 frames after the last one taken. At
    // the nominal code rate, epochs a multiple of 5 frames apart give the
    // same R for a sample, so such a gap is avoided to keep the reference
    // that a dump used visible in its R.
    lead       = 3 + GRID * (16 + samples_to_dump(RANGE_BURST_CHIP, RANGE_BURST_RATE) - 1);
    last_epoch = tx_model.references[tx_model.references.size() - 1].frame_start - 2;
    epoch      = k0 + ((tx_edge - k0) / CHANNELS) * CHANNELS;
    forever begin
      epoch          += CHANNELS;
      sample_edge[0]  = rx_edge_at(tx_time(epoch + 2)) - RANGE_BURST_AHEAD;
      grid_start      = sample_edge[0] - lead;
      if (grid_start >= rx_edge_after($realtime + 1000.0) &&
          (sample_edge[0] + 1 - rx_round_origin) % GRID == RANGE_BURST_PHASE &&
          (epoch - last_epoch) / CHANNELS % 5 != 0) break;
    end
    for (int g = 0; g < 3; g++) begin
      sample_edge[g] = sample_edge[0] + GRID * RANGE_BURST_GAP * g;
      while (rx_edge_at(tx_time(epoch + 2)) < sample_edge[g]) epoch += CHANNELS;
      frame_start[g] = epoch + 2;
      schedule_epoch(epoch);
    end
    for (int c = RANGE_BURST_LOW; c < CHANNELS; c++) burst_frame[c] = frame_start[burst_group(c)];

    @(negedge rx_clk);
    while (rx_edge < grid_start - 1) @(negedge rx_clk);
    start_grid();
    if (grid_next != grid_start + 3) begin
      miss($sformatf("bench: range start %0d has its first grid slot at rx edge %0d, not %0d", RANGE_BURST_START,
                     grid_next, grid_start + 3));
    end

    expected = CHANNELS - RANGE_BURST_LOW;
    limit    = $realtime + 20000.0;
    while (rx_model.dumps.size() < first + expected && $realtime < limit) @(rx_served);
    end_traffic();
    if (rx_model.dumps.size() != first + expected) begin
      miss($sformatf("bench: range start %0d gave %0d dumps, expected one from each of %0d channels",
                     RANGE_BURST_START, rx_model.dumps.size() - first, expected));
    end
    for (int n = first; n < rx_model.dumps.size(); n++) begin
      rx_dump_t d;
      longint   seen_edge;
      d         = rx_model.dumps[n];
      seen_edge = rx_edge_nearest(real'(d.accept_ps) / 1000.0);
      if (d.channel < RANGE_BURST_LOW || seen_edge != sample_edge[burst_group(d.channel)]) begin
        miss($sformatf("bench: range start %0d dumps channel %0d on the sample at rx edge %0d", RANGE_BURST_START,
                       d.channel, seen_edge));
      end
    end
    if ($test$plusargs("dumps")) begin
      for (int g = 0; g < 3; g++) begin
        note($sformatf("range start %0d: group %0d sample at rx edge %0d, %0d edges ahead of the epoch frame at tx edge %0d",
                       RANGE_BURST_START, g, sample_edge[g], rx_edge_at(tx_time(frame_start[g])) - sample_edge[g],
                       frame_start[g]));
      end
    end
    read_trip_dumps(first, RANGE_BURST_START);
  endtask

  // Reads words 7, 6 and 7 of each dump from 'first' on, and measures R
  // against the round trip from the phase record
  task automatic read_trip_dumps(input int first, input int start);
    int      ids [$];
    realtime written;
    written = 0.0;
    for (int n = first; n < rx_model.dumps.size(); n++) begin
      if (real'(rx_model.dumps[n].accept_ps) / 1000.0 + DUMP_WRITTEN_NS > written) begin
        written = real'(rx_model.dumps[n].accept_ps) / 1000.0 + DUMP_WRITTEN_NS;
      end
    end
    if (written > $realtime) wait_ns(written - $realtime);

    for (int n = first; n < rx_model.dumps.size(); n++) begin
      rx_dump_t  d;
      bit [15:0] base;
      int        id;
      d    = rx_model.dumps[n];
      base = DUMP_BASE + 16'(d.number[0] * 128 + d.channel * 8);
      ring_issue(1'b0, base + 16'd7, 32'h0BAD_0BAD, id);
      ids.push_back(id);
      ring_issue(1'b0, base + 16'd6, 32'h0BAD_0BAD, id);
      ids.push_back(id);
      ring_issue(1'b0, base + 16'd7, 32'h0BAD_0BAD, id);
      ids.push_back(id);
    end

    for (int n = first; n < rx_model.dumps.size(); n++) begin
      rx_dump_t  d;
      flit_t     out [3];
      longint    k;
      bit        refused;
      bit [31:0] top;
      realtime   arrival;
      real       sent_edge;
      real       error;
      string     why;
      d       = rx_model.dumps[n];
      refused = 1'b0;
      for (int w = 0; w < 3; w++) begin
        ring_collect(ids.pop_front(), out[w], k);
        if (!out[w].valid || !out[w].done || out[w].error) refused = 1'b1;
      end
      if (refused) begin
        miss($sformatf("range start %0d: a read of dump %0d of channel %0d was refused", start, d.number, d.channel));
        continue;
      end
      top = {d.number, 4'd0, 4'(d.channel), d.phi};
      if (out[0].data != out[2].data || (out[0].data & 32'hFF0F_FFFF) != top) begin
        miss($sformatf("range start %0d: dump %0d of channel %0d shows word 7 %h then %h, expected %h", start,
                       d.number, d.channel, out[0].data, out[2].data, top));
        continue;
      end

      arrival   = real'(d.accept_ps) / 1000.0;
      sent_edge = crossing_edge(d.channel, longint'(d.phi) <<< 28, arrival);
      error     = 0.0;
      if (sent_edge >= 0.0) begin
        error = real'(int'(out[1].data)) - (arrival - tx_time_of(sent_edge)) / tx_period;
        error = error - RANGE_CODE_CYCLES * $floor(error / RANGE_CODE_CYCLES + 0.5);
      end
      trip_dump.push_back(n);
      trip_start.push_back(start);
      trip_valid.push_back(out[0].data[23]);
      trip_found.push_back(sent_edge >= 0.0);
      trip_error.push_back(error);
      trip_sent.push_back((sent_edge >= 0.0) ? tx_time_of(sent_edge) : -1.0);
      trip_range.push_back(out[1].data);
      if (start == RANGE_BURST_START && !range_ok(d, out[0].data[23], out[1].data, 32, why)) begin
        miss($sformatf("range start %0d: dump %0d of channel %0d has range word %h, which does not fit: %s", start,
                       d.number, d.channel, out[1].data, why));
      end
      dumps_read++;
      if (out[0].data[23]) ranges_valid++;
      else ranges_invalid++;
      if ($test$plusargs("dumps")) begin
        note($sformatf("range start %0d, dump %0d of channel %0d: valid %0d, R %0d, R minus round trip %0.1f", start,
                       d.number, d.channel, out[0].data[23], out[1].data, error));
      end
    end
  endtask

  // Starts 0 to 2 measure R against the round trip, the last after a
  // transmit restart. Start 3 follows TX_CODE_PHASE writes of every channel
  // with the epochs held off, and start 4 the next reference. Start 5 dumps
  // channels in groups on one sample each, taken just ahead of an epoch
  // frame.
  task automatic range_scene();
    longint  k0;
    longint  resume;
    realtime written [CHANNELS];
    real     low;
    real     high;
    real     burst_low;
    real     burst_high;
    int      behind;
    real     window_low;
    real     window_high;
    int      low_at;
    int      high_at;
    int      valid_count;
    int      stale_seen;
    int      stale_wrong;

    // Both sides stopped, every channel disabled, so that code words load
    rx_control(1'b0);
    wait_ns(1000.0);
    stop_grid();
    rx_model.running = 1'b0;

    // Epochs that the loop scene scheduled would start the side off the
    // frame grid of this scene, so they are dropped
    for (int n = epoch_start.size() - 1; n >= 0; n--) begin
      if (epoch_start[n] > tx_edge + 2) begin
        epoch_start.delete(n);
        epoch_length.delete(n);
      end
    end
    tx_control(1'b0);
    wait_ns(2000.0);
    fork
      for (int c = 0; c < CHANNELS; c++) tx_write(c, TX_CHANNEL_CTRL, 32'h0);
      for (int c = 0; c < CHANNELS; c++) rx_write(c, RX_CHANNEL_CTRL, rx_ctrl(1'b0, 1'b0, 0, 0));
    join
    wait_ns(SNAPSHOT_NS);
    for (int c = 0; c < CHANNELS; c++) queue_code_span(c, 990, 400);
    load_codes();

    // Nominal transmit rate, receive rates spread over 0xE0000000 to 0xF0000000
    fork
      for (int c = 0; c < CHANNELS; c++) begin
        setup_rx(c, 1021 - c, RANGE_RATE_LOW + RANGE_RATE_STEP * c, 0, 0, rx_ctrl(1'b1, 1'b0, 0, 0));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        setup_tx(c, RANGE_TX_CHIP + c % 4, TX_CODE_RATE_NOMINAL, 32'h1000_0000 * c, 32'd0, 24'h0, 0, 1'b1);
      end
    join
    trip_record_on = 1'b1;
    start_tx(k0);
    fork
      range_epochs(k0 + RANGE_FRAMES * CHANNELS);
    join_none

    // Receive starts 0 to 2
    wait_ns(6000.0);
    range_rx_start(0);
    range_rx_prepare();
    range_rx_start(1);
    range_rx_prepare();
    tx_control(1'b0);
    range_epoch_generation++;
    wait_ns(2000.0);
    for (int c = 0; c < CHANNELS; c++) tx_write(c, TX_CODE_PHASE, 32'(RANGE_TX_CHIP + c % 4));

    // The writes cleared every code word. Each rotation brings one word to
    // each memory's channels, so that all run from the epoch frame on, as R
    // assumes.
    for (int n = 0; n < 2 * 4; n++) tx_write(0, TX_CARRIER_PHASE, 32'h0);
    start_tx(k0);
    fork
      range_epochs(k0 + RANGE_FRAMES * CHANNELS);
    join_none
    wait_ns(6000.0);
    range_rx_start(2);

    // Code phases written between epochs
    range_epoch_generation++;
    range_rx_prepare();
    wait_ns(2000.0);
    for (int c = 0; c < CHANNELS; c++) begin
      while (near_word_start(c)) @(negedge tx_clk);
      written[c] = $realtime;
      tx_write(c, TX_CODE_PHASE, 32'(RANGE_NEW_CHIP));
    end
    range_rx_start(3);

    // Epochs resumed
    resume = k0 + ((tx_edge + 100 - k0) / CHANNELS) * CHANNELS;
    fork
      range_epochs(resume);
    join_none
    wait_tx_edge(resume + 2 + CHANNELS);
    wait_ns(REFERENCE_ARRIVAL_NS);
    range_rx_prepare();
    range_rx_start(4);
    range_epoch_generation++;

    range_burst_start(k0);
    trip_record_on = 1'b0;

    // R against the round trip over every start with a fresh reference
    low         = 1.0e9;
    high        = -1.0e9;
    low_at      = -1;
    high_at     = -1;
    valid_count = 0;
    foreach (trip_dump[n]) begin
      if (trip_start[n] == 3 || !trip_valid[n]) continue;
      if (trip_start[n] < 3) valid_count++;
      if (!trip_found[n]) begin
        miss($sformatf("bench: no transmit slot of channel %0d reached Phi_rx of dump %0d before its sample",
                       rx_model.dumps[trip_dump[n]].channel, rx_model.dumps[trip_dump[n]].number));
        continue;
      end
      if (trip_error[n] < low) begin
        low    = trip_error[n];
        low_at = n;
      end
      if (trip_error[n] > high) begin
        high    = trip_error[n];
        high_at = n;
      end
    end
    if (valid_count * 4 < 3 * 3 * CHANNELS) begin
      miss($sformatf("range rule (a valid range on most dumps): %0d of %0d dumps of starts 0 to 2 carry a valid range",
                     valid_count, 3 * CHANNELS));
    end
    if (low_at >= 0) begin
      note($sformatf("range: R minus the true round trip from %0.1f to %0.1f tx cycles over starts 0 to 2, 4 and 5",
                     low, high));
      if (high - low > real'(RANGE_SPREAD)) begin
        miss($sformatf("range rule (R minus the true round trip within %0d tx cycles for every channel and start): from %0.1f (channel %0d, start %0d) to %0.1f (channel %0d, start %0d)",
                       RANGE_SPREAD, low, rx_model.dumps[trip_dump[low_at]].channel, trip_start[low_at], high,
                       rx_model.dumps[trip_dump[high_at]].channel, trip_start[high_at]));
        for (int c = 0; c < CHANNELS; c++) begin
          string line;
          line = $sformatf("range: channel %0d, R minus the true round trip in starts 0 to 2, 4 and 5:", c);
          foreach (trip_dump[n]) begin
            if (trip_start[n] != 3 && trip_valid[n] && rx_model.dumps[trip_dump[n]].channel == c) begin
              line = {line, $sformatf(" %0.1f", trip_error[n])};
            end
          end
          note(line);
        end
      end
    end

    // Start 3 against the window of the others, which is at most
    // RANGE_SPREAD wide where they allow it. Start 4 valid again.
    window_low  = (low_at >= 0 && high - RANGE_SPREAD < low) ? high - RANGE_SPREAD : low;
    window_high = (low_at >= 0 && low + RANGE_SPREAD > high) ? low + RANGE_SPREAD : high;
    stale_seen  = 0;
    stale_wrong = 0;
    foreach (trip_dump[n]) begin
      rx_dump_t d;
      d = rx_model.dumps[trip_dump[n]];
      if (trip_start[n] >= 4 && !trip_valid[n]) begin
        miss($sformatf("stale reference rule (ranges valid again once a later reference has arrived): dump %0d of channel %0d has range valid 0",
                       d.number, d.channel));
      end
      if (trip_start[n] != 3) continue;
      stale_seen++;
      if (!trip_found[n] || trip_sent[n] < written[d.channel]) begin
        miss($sformatf("bench: Phi_rx of dump %0d of channel %0d was not sent after its TX_CODE_PHASE write",
                       d.number, d.channel));
      end else if (trip_valid[n] && (trip_error[n] < window_low || trip_error[n] > window_high)) begin
        stale_wrong++;
        if (stale_wrong <= 4) begin
          miss($sformatf("stale reference rule (a valid range sent after a TX_CODE_PHASE write is the round trip): dump %0d of channel %0d, sent after its TX_CODE_PHASE write, has R minus the true round trip %0.1f tx cycles, outside %0.1f to %0.1f",
                         d.number, d.channel, trip_error[n], window_low, window_high));
        end
      end
    end
    if (stale_wrong > 4) begin
      miss($sformatf("stale reference rule (a valid range sent after a TX_CODE_PHASE write is the round trip): %0d of %0d dumps sent after the TX_CODE_PHASE writes carry a wrong valid range",
                     stale_wrong, stale_seen));
    end
    note($sformatf("range: %0d dumps sent after the TX_CODE_PHASE writes, %0d of them with a wrong valid range",
                   stale_seen, stale_wrong));

    // Burst dumps. One whose sample came before the epoch frame started and
    // whose R does not fit the reference before that epoch was made with
    // F_arr - F_ref = -1.
    burst_low  = 1.0e9;
    burst_high = -1.0e9;
    behind     = 0;
    foreach (trip_dump[n]) begin
      rx_dump_t d;
      int       previous;
      if (trip_start[n] != RANGE_BURST_START) continue;
      d = rx_model.dumps[trip_dump[n]];
      if (trip_valid[n] && trip_error[n] < burst_low) burst_low = trip_error[n];
      if (trip_valid[n] && trip_error[n] > burst_high) burst_high = trip_error[n];
      previous = -1;
      foreach (tx_model.references[r]) begin
        if (tx_model.references[r].frame_start < burst_frame[d.channel]) previous = r;
      end
      if (real'(d.accept_ps) / 1000.0 < tx_time(burst_frame[d.channel]) && previous >= 0 &&
          !reference_fits(d, previous, trip_range[n], 32'hFFFF_FFFF)) begin
        behind++;
      end
    end
    note($sformatf("range: R minus the true round trip from %0.1f to %0.1f tx cycles in start %0d, %0d of %0d dumps with F_arr - F_ref = -1",
                   burst_low, burst_high, RANGE_BURST_START, behind, CHANNELS - RANGE_BURST_LOW));
    if (behind == 0) begin
      miss($sformatf("bench: no dump of start %0d took its sample before the frame start of the reference it used, so F_arr - F_ref = -1 went untested",
                     RANGE_BURST_START));
    end
  endtask

  // --------------------------------------------------------------------------
  // Return buffers used by several channels of one code memory
  // --------------------------------------------------------------------------

  // Rounds start every GRID rx edges from rx_round_origin. In its round,
  // channel c's fetch reaches port 0 at the round's first edge + c +
  // FETCH_LAG, because the fetch stage lies seven positions behind the head
  // and the port register adds one edge.
  localparam int FETCH_LAG = 8;

  longint load_lag_seen;

  initial load_lag_seen = -1;

  // Every slot of a running channel with a held sample is valid
  always @(slot_lost) begin
    while (slot_losses.size() > 0) begin
      miss($sformatf("running rx channel %0d: its slot at rx edge %0d holds a sample but is invalid; a running channel never loses a slot (spec 6.2)",
                     slot_watch_channel, rx_edge_at(slot_losses.pop_front())));
    end
  end

  // Latest rx edge at or before t
  function automatic longint rx_edge_at(realtime t);
    return longint'($floor((t - RX_START) / RX_PERIOD)) + 1;
  endfunction

  function automatic longint rx_edge_after(realtime t);
    return longint'($floor((t - RX_START) / RX_PERIOD)) + 2;
  endfunction

  function automatic int late_word(bit [11:0] chip, bit [31:0] frac);
    return int'((frac[31] ? chip : chip_before(chip)) >> 5);
  endfunction

  // Samples until the late chip of channel c enters a new word
  function automatic int samples_to_crossing(int c);
    bit [11:0] chip;
    bit [31:0] frac;
    bit [32:0] sum;
    int        word;
    chip = rx_model.channel[c].code_chip;
    frac = rx_model.channel[c].code_frac;
    word = late_word(chip, frac);
    for (int n = 1; n < 1000; n++) begin
      sum  = {1'b0, frac} + {1'b0, rx_model.channel[c].code_rate};
      chip = sum[32] ? chip_after(chip) : chip;
      frac = sum[31:0];
      if (late_word(chip, frac) != word) return n;
    end
    return -1;
  endfunction

  // Grid edge of the sample with which the late chip of channel c enters a
  // new word
  task automatic wait_crossing(input int c, output longint grid_edge);
    longint count;
    int     word;
    count     = rx_model.integrated[c];
    word      = late_word(rx_model.channel[c].code_chip, rx_model.channel[c].code_frac);
    grid_edge = -1;
    for (int n = 0; n < 20000 && grid_edge < 0; n++) begin
      @(rx_served);
      if (rx_model.integrated[c] != count &&
          late_word(rx_model.channel[c].code_chip, rx_model.channel[c].code_frac) != word) begin
        grid_edge = grid_next - GRID;
      end
      count = rx_model.integrated[c];
      word  = late_word(rx_model.channel[c].code_chip, rx_model.channel[c].code_frac);
    end
    if (grid_edge < 0) miss($sformatf("bench: rx channel %0d enters no new code word", c));
  endtask

  // Port 0 edge of channel c's fetch in the round of the sample at grid
  // edge g
  function automatic longint fetch_edge(longint g, int c);
    longint round_start;
    round_start = g + 1 + (((rx_round_origin - g - 1) % GRID) + GRID) % GRID;
    return round_start + c + FETCH_LAG;
  endfunction

  // Code load to channel 'loaded' that reaches code macro 3 in the cycle in
  // which running channel c enters its next code word and fetches the word
  // after it, for a macro that takes loads 'lag' rx edges after ring edge
  // k + 1. Quiet grid slots move the crossing by whole rounds (8.3 ns
  // against the ring each) until a ring edge fits.
  task automatic aim_load(input int c, input int loaded, input int word, input longint lag, input longint offset);
    int     samples;
    longint planned;
    longint aim;
    longint k_aim;
    longint taken;
    int     quiet;
    int     id;
    flit_t  out;
    longint k;

    @(rx_served);
    samples = samples_to_crossing(c);
    planned = grid_next + GRID * (samples - 1) + offset;
    k_aim   = -1;
    for (int j = 0; j < 7 && k_aim < 0; j++) begin
      aim = planned + GRID * j;
      for (longint e = ring_edge + 4; rx_edge_after(ring_time(e + 1)) + lag <= aim; e++) begin
        if (rx_edge_after(ring_time(e + 1)) + lag == aim) begin
          k_aim = e;
          quiet = j;
        end
      end
    end
    if (k_aim < 0) begin
      miss($sformatf("bench: no ring edge brings a load to rx edge %0d", planned));
      return;
    end
    quiet_grid(quiet);
    aim = planned + GRID * quiet;

    book.loaded[loaded][word] = 1'b1;
    while (ring_edge < k_aim - 2) @(ring_served);
    ring_issue(1'b1, CODE_BASE + 16'(loaded * CODE_WORDS + word), book.words[loaded][word], id);
    ring_collect(id, out, k);
    if (k != k_aim || !out.valid || !out.done || out.error) begin
      miss($sformatf("bench: code load sampled at ring edge %0d, planned %0d: %h", k, k_aim, out));
    end
    while (rx_edge < aim + 4 * GRID) @(negedge rx_clk);
    if (code_port_probes == 0) begin
      note($sformatf("channel %0d fetch due at rx edge %0d (%0d quiet slots); load to channel %0d aimed %0d rx edges after ring edge %0d",
                     c, aim, quiet, loaded, lag, k + 1));
      return;
    end
    taken = code_request_edge(3, aim - 2 * GRID, 1'b1, c);
    note($sformatf("channel %0d fetch due at rx edge %0d (%0d quiet slots); load to channel %0d taken at rx edge %0d",
                   c, aim, quiet, loaded, taken));
    if (lag == load_lag_seen && (taken < aim || taken > aim + 4)) begin
      miss($sformatf("bench: the load to channel %0d aimed at rx edge %0d reached code macro 3 at rx edge %0d, away from channel %0d's fetch",
                     loaded, aim, taken, c));
    end
  endtask

  // A running channel of code memory 3 beside code loads to a disabled
  // channel of the same memory, each load reaching the memory in the cycle
  // of the running channel's fetch of its following word. The interface
  // fixes W but not whether the macro takes a load at W or at the edge after
  // it, so the loads alternate between the two and two of them meet a fetch
  // in either case.
  task automatic load_meets_fetch();
    localparam int        RUNNING = 12;
    localparam int        LOADED  = 13;
    localparam int        CHIP    = 2046 - 168;
    localparam bit [31:0] RATE    = 32'd4037269258;
    longint    k;
    longint    taken;
    longint    crossing;
    longint    fetched;
    longint    offset;
    int        dumps_before;
    int        found;
    longint    count;
    bit [31:0] word;
    string     differs;
    flit_t     out;
    rx_dump_t  d;

    // Both channels free for code writes
    tx_write(RUNNING, TX_CHANNEL_CTRL, 32'd0);
    tx_write(LOADED, TX_CHANNEL_CTRL, 32'd0);
    wait_ns(SNAPSHOT_NS);
    queue_code_span(RUNNING, CHIP, 204);
    load_codes();

    // A load that meets no fetch, against the edge that its flit gives
    code_requests.delete();
    code_request_log_on     = 1'b1;
    load_lag_seen           = -1;
    book.loaded[LOADED][90] = 1'b1;
    ring_transfer(1'b1, CODE_BASE + 16'(LOADED * CODE_WORDS + 90), book.words[LOADED][90], out, k);
    repeat (40) @(negedge rx_clk);
    if (out.error) begin
      miss($sformatf("bench: code load at ring edge %0d refused: %h", k, out));
    end else if (code_port_probes > 0) begin
      taken = code_request_edge(3, rx_edge_after(ring_time(k)), 1'b1, 0);
      if (taken < 0) begin
        miss($sformatf("bench: code load at ring edge %0d not seen at code macro 3", k));
      end else begin
        load_lag_seen = taken - rx_edge_after(ring_time(k + 1));
        if (taken != load_edge(k) && taken != load_edge(k) - 1) begin
          miss($sformatf("code load sampled at ring edge %0d reached code macro 3 at rx edge %0d, not at W = %0d or the edge after it (interface 3.4)",
                         k, taken, rx_performed(k)));
        end
      end
    end

    // Running channel, about 0.94 chips a sample
    setup_rx(RUNNING, CHIP, RATE, 32'h2000_0000, 0, rx_ctrl(1'b1, 1'b0, 0, 0));
    wait_ns(1000.0);
    slot_watch_channel = RUNNING;
    slots_valid        = 0;
    slot_watch_on      = 1'b1;
    dumps_before       = rx_model.dumps.size();
    quiet_grid(0);

    // Its fetch at the first new word, free of loads
    wait_crossing(RUNNING, crossing);
    offset = fetch_edge(crossing, RUNNING) - crossing;
    repeat (3 * GRID) @(negedge rx_clk);
    if (code_port_probes > 0) begin
      fetched = code_request_edge(3, crossing, 1'b0, RUNNING);
      if (fetched < 0) begin
        miss($sformatf("bench: no fetch of rx channel %0d seen after its crossing at rx edge %0d", RUNNING, crossing));
      end else if (fetched != crossing + offset) begin
        miss($sformatf("bench: rx channel %0d fetched at rx edge %0d, %0d edges after its crossing sample; the loads are aimed %0d edges after it",
                       RUNNING, fetched, fetched - crossing, offset));
      end
    end
    note($sformatf("load lag %0d rx edges; channel %0d fetch %0d rx edges after its crossing sample", LOAD_LAG,
                   RUNNING, offset));
    aim_load(RUNNING, LOADED, 91, LOAD_LAG, offset);
    aim_load(RUNNING, LOADED, 92, LOAD_LAG - 1, offset);
    aim_load(RUNNING, LOADED, 93, LOAD_LAG, offset);
    aim_load(RUNNING, LOADED, 94, LOAD_LAG - 1, offset);

    // Its dump at chip 2046 shows every sample. Four samples more let a
    // channel that lost slots reach it too.
    found = -1;
    while (found < 0) begin
      @(rx_served);
      for (int n = dumps_before; n < rx_model.dumps.size(); n++) if (rx_model.dumps[n].channel == RUNNING) found = n;
    end
    count = rx_model.integrated[RUNNING] + 4;
    while (rx_model.integrated[RUNNING] < count) @(rx_served);
    end_traffic();
    repeat (2 * GRID) @(negedge rx_clk);
    slot_watch_on       = 1'b0;
    code_request_log_on = 1'b0;
    if (slot_probes == 0) begin
      note($sformatf("running rx channel %0d: no probe in this build, so its slots were not watched", RUNNING));
    end else if (slots_valid == 0) begin
      miss($sformatf("running rx channel %0d: the slot probe saw no valid slot", RUNNING));
    end
    wait_ns(DUMP_WRITTEN_NS);
    d       = rx_model.dumps[found];
    differs = "";
    for (int w = 0; w < 6; w++) begin
      read_register(DUMP_BASE + 16'(d.number[0] * 128 + RUNNING * 8 + w), word);
      if (word != {{12{d.sums[w][19]}}, d.sums[w]}) differs = {differs, $sformatf(" %0d", w)};
    end
    if (differs != "") begin
      miss($sformatf("running rx channel %0d dump %0d: sums%s differ from the model, which integrates every sample; a code load cost it a slot (spec 6.2)",
                     RUNNING, d.number, differs));
    end
  endtask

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

    // Code loads meeting a running channel's fetches
    load_meets_fetch();
    check_receive_side();
    check_snapshots(1'b1);
  endtask

  // cw over 70 us, in which every channel passes a code word boundary and
  // the end of a command word. The words waiting must fall, and the samples
  // after cw is cleared must carry the command bits in step with the model.
  int     cw_words [CHANNELS];
  int     cw_code_word [CHANNELS];

  task automatic cw_commands_begin();
    bit [31:0]    data;
    prut_tx_model m;
    tx_control(1'b1, 1'b0, 1'b1);
    m = tx_model.main();
    start_cw_watch(m.frame_origin);
    for (int c = 0; c < CHANNELS; c++) begin
      read_register(COMMAND_BASE + 16'(c), data);
      cw_words[c]     = int'(data[5:0]);
      cw_code_word[c] = int'(m.channel[c].code_chip[11:5]);
    end
  endtask

  task automatic cw_commands_end();
    bit [31:0]    data;
    prut_tx_model m;
    m = tx_model.main();
    for (int c = 0; c < CHANNELS; c++) begin
      read_register(COMMAND_BASE + 16'(c), data);
      if (int'(data[5:0]) >= cw_words[c]) begin
        miss($sformatf("channel %0d: %0d command words waiting after cw, %0d before: none consumed", c, data[5:0],
                       cw_words[c]));
      end
      if (int'(m.channel[c].code_chip[11:5]) == cw_code_word[c]) begin
        miss($sformatf("bench: channel %0d passed no code word boundary while cw was set", c));
      end
      if (channel_tone[c] < 16) miss($sformatf("channel %0d shows %0d samples with the +1 chip while cw was set", c,
                                               channel_tone[c]));
      check_words_waiting(c);
    end
    cw_watch_on = 1'b0;
    tx_control(1'b1);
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

    // Keep three words ahead of every channel, except while cw is set
    for (int round_index = 0; round_index < 24; round_index++) begin
      wait_ns(10000.0);
      if (round_index == 6) cw_commands_begin();
      if (round_index == 13) cw_commands_end();
      if (round_index >= 6 && round_index < 13) continue;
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
