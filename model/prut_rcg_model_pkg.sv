// ----------------------------------------------------------------------------
// prut_rcg_model_pkg.sv
// Reference model of the transmit and receive sides
// ----------------------------------------------------------------------------

package prut_rcg_model_pkg;

  import prut_pkg::*;
  import prut_tables_pkg::*;

  // ==========================================================================
  // Common definitions
  // ==========================================================================

  localparam int GROUPS         = (CHANNELS + 3) / 4;
  localparam int WORD_CHIPS     = 32;
  localparam int PHASE_CYCLES   = 5;
  localparam int LOOP_TAKE_SLOT = 5;

  // Channel register offsets
  localparam int TX_CHANNEL_CTRL  = 0;
  localparam int TX_CARRIER_PHASE = 1;
  localparam int TX_CARRIER_RATE  = 2;
  localparam int TX_CARRIER_ACCEL = 3;
  localparam int TX_CODE_PHASE    = 4;
  localparam int TX_CODE_RATE     = 5;

  localparam int RX_CHANNEL_CTRL  = 0;
  localparam int RX_CARRIER_PHASE = 1;
  localparam int RX_CARRIER_RATE  = 2;
  localparam int RX_CODE_PHASE    = 3;
  localparam int RX_CODE_RATE     = 4;

  // Transmit side states
  localparam int TX_DISABLED = 0;
  localparam int TX_WAITING  = 1;
  localparam int TX_RUNNING  = 2;

  typedef struct packed {
    bit        valid;
    bit [3:0]  tag;
    bit [11:0] i;
    bit [11:0] q;
  } tx_sample_t;

  function automatic bit [11:0] saturate12(int value);
    if (value > 2047)  return 12'd2047;
    if (value < -2047) return 12'h801;
    return value[11:0];
  endfunction

  function automatic bit [11:0] chip_after(bit [11:0] chip);
    return (chip == CODE_CHIPS - 1) ? 12'd0 : chip + 12'd1;
  endfunction

  function automatic bit [11:0] chip_before(bit [11:0] chip);
    return (chip == 0) ? 12'(CODE_CHIPS - 1) : chip - 12'd1;
  endfunction

  function automatic int sign20(bit [19:0] value);
    return int'({{12{value[19]}}, value});
  endfunction

  function automatic int magnitude20(bit [19:0] value);
    int v;
    v = sign20(value);
    return (v < 0) ? -v : v;
  endfunction

  // ==========================================================================
  // Code book
  // ==========================================================================

  class prut_code_book;

    bit [31:0] words [CHANNELS][CODE_WORDS];
    bit        loaded [CHANNELS][CODE_WORDS];

    // Galois register, polynomial x^32 + x^22 + x^2 + x + 1
    function void generate_code(int channel, bit [31:0] seed);
      bit [31:0] state;
      state = seed | 32'd1;
      for (int w = 0; w < CODE_WORDS; w++) begin
        words[channel][w]  = '0;
        loaded[channel][w] = 1'b0;
      end
      for (int k = 0; k < CODE_CHIPS; k++) begin
        bit out;
        out   = state[0];
        state = state >> 1;
        if (out) state ^= 32'h8020_0003;
        words[channel][k / WORD_CHIPS][k % WORD_CHIPS] = out;
      end
    endfunction

    function bit chip(int channel, int index);
      return words[channel][index / WORD_CHIPS][index % WORD_CHIPS];
    endfunction

    function bit chip_loaded(int channel, int index);
      return loaded[channel][index / WORD_CHIPS];
    endfunction

  endclass

  // ==========================================================================
  // Transmit side
  // ==========================================================================

  typedef struct packed {
    bit [31:0] carrier_phase;
    bit [31:0] carrier_rate;
    bit [23:0] carrier_accel;
    bit [11:0] code_chip;
    bit [31:0] code_frac;
    bit [31:0] code_rate;
    bit [9:0]  bit_period;
    bit [9:0]  bit_chips;
    bit [4:0]  bit_index;
    bit [2:0]  history;
    bit        last_chip;
    bit        enable;
    bit        current_valid;
    bit        following_valid;
    bit [31:0] current_word;
    bit [31:0] following_word;
    bit        command_valid;
    bit        next_command_valid;
    bit [31:0] command_word;
    bit [31:0] next_command_word;
  } tx_channel_t;

  typedef struct packed {
    bit        busy;
    bit [4:0]  channel;
    bit        following;
    bit [31:0] data;
  } return_buffer_t;

  // A pushed command word, with the tx edges from which the transmit side
  // may see it and by which it surely does
  typedef struct packed {
    bit [4:0]  channel;
    bit [31:0] word;
    longint    earliest;
    longint    latest;
  } command_entry_t;

  // A ring write on its way to the transmit side, with the edge W that
  // performs it where the bench knows it, else -1
  typedef struct packed {
    int        id;
    bit        control;
    bit [4:0]  channel;
    bit [2:0]  index;
    bit [31:0] data;
    longint    earliest;
    longint    latest;
    longint    performed;
  } tx_write_t;

  // A TX_CONTROL write as the invert and cw fields see it: the edge W
  // that performs it and the values of bits 1 and 2
  typedef struct packed {
    longint    performed;
    bit        invert;
    bit        cw;
    longint    earliest;
  } control_change_t;

  // A reference, with the channels whose code phase stayed on its line
  // from their capture to the edge that sent it
  typedef struct packed {
    int                      generation;
    longint                  frame_start;
    longint                  sent;
    bit [CHANNELS-1:0][15:0] phase;
    bit [CHANNELS-1:0]       channel_valid;
  } tx_reference_t;

  // Edges from which a channel's stale mark is set and at which it falls
  // again (-1 while it is still set)
  typedef struct packed {
    bit [4:0] channel;
    longint   set_edge;
    longint   clear_edge;
  } stale_span_t;

  class prut_tx_model;

    prut_code_book   code;
    tx_channel_t     channel [CHANNELS];
    return_buffer_t  code_buffer [GROUPS];
    return_buffer_t  command_buffer;
    command_entry_t  commands [$];
    tx_write_t       pending [$];
    tx_reference_t   references [$];
    tx_reference_t   reference_work;
    bit              reference_open;
    tx_reference_t   reference_sending;
    bit              reference_due;
    stale_span_t     stale_spans [$];
    longint          stale_from [CHANNELS];
    bit [CHANNELS-1:0] clean;
    bit [CHANNELS-1:0] moved_at [longint];
    bit [CHANNELS-1:0] captured_at [longint];
    longint          marked_edge;
    int              state;
    bit              enabled;
    longint          enable_edge;
    longint          epoch_edge;
    longint          taken_edge;
    longint          frame_origin;
    longint          start_edge;
    longint          drain_start;
    longint          rotation_end;
    bit              epoch_previous;
    int              misaligned;
    int              ambiguities;
    string           ambiguity_note;
    longint          applied [int];
    bit              invert_held;
    bit              cw_held;
    control_change_t control_changes [$];
    tx_sample_t      plain;
    bit              plain_inverted;
    bit              plain_chip;
    tx_sample_t      with_chip [2];

    function new(prut_code_book book);
      code = book;
      reset();
    endfunction

    function void reset();
      applied.delete();
      foreach (channel[c]) channel[c] = '0;
      foreach (code_buffer[g]) code_buffer[g] = '0;
      command_buffer = '0;
      commands.delete();
      pending.delete();
      references.delete();
      reference_work    = '0;
      reference_open    = 0;
      reference_sending = '0;
      reference_due     = 0;
      stale_spans.delete();
      foreach (stale_from[c]) stale_from[c] = 0;
      clean       = '0;
      moved_at.delete();
      captured_at.delete();
      marked_edge = -1;
      state          = TX_DISABLED;
      enabled        = 0;
      enable_edge    = 0;
      epoch_edge     = 0;
      taken_edge     = 0;
      frame_origin   = 0;
      start_edge     = -1;
      drain_start    = -1;
      rotation_end   = -1;
      epoch_previous = 0;
      misaligned     = 0;
      ambiguities    = 0;
      ambiguity_note = "";
      invert_held    = 1'b0;
      cw_held        = 1'b0;
      control_changes.delete();
      plain          = '0;
      plain_inverted = 1'b0;
      plain_chip     = 1'b0;
      with_chip      = '{default: '0};
    endfunction

    function prut_tx_model copy();
      prut_tx_model other;
      other                 = new(code);
      other.channel         = channel;
      other.code_buffer     = code_buffer;
      other.command_buffer  = command_buffer;
      other.commands        = commands;
      other.pending         = pending;
      other.references      = references;
      other.reference_work  = reference_work;
      other.reference_open  = reference_open;
      other.reference_sending = reference_sending;
      other.reference_due   = reference_due;
      other.stale_spans     = stale_spans;
      other.stale_from      = stale_from;
      other.clean           = clean;
      other.moved_at        = moved_at;
      other.captured_at     = captured_at;
      other.marked_edge     = marked_edge;
      other.state           = state;
      other.enabled         = enabled;
      other.enable_edge     = enable_edge;
      other.epoch_edge      = epoch_edge;
      other.taken_edge      = taken_edge;
      other.frame_origin    = frame_origin;
      other.start_edge      = start_edge;
      other.drain_start     = drain_start;
      other.rotation_end    = rotation_end;
      other.epoch_previous  = epoch_previous;
      other.misaligned      = misaligned;
      other.ambiguities     = ambiguities;
      other.ambiguity_note  = ambiguity_note;
      other.applied         = applied;
      other.invert_held     = invert_held;
      other.cw_held         = cw_held;
      other.control_changes = control_changes;
      return other;
    endfunction

    function bit same(prut_tx_model other);
      if (state != other.state || epoch_edge != other.epoch_edge || taken_edge != other.taken_edge ||
          frame_origin != other.frame_origin ||
          drain_start != other.drain_start || misaligned != other.misaligned ||
          enabled != other.enabled || enable_edge != other.enable_edge || start_edge != other.start_edge ||
          rotation_end != other.rotation_end ||
          reference_open != other.reference_open || reference_work != other.reference_work ||
          reference_due != other.reference_due || reference_sending != other.reference_sending ||
          clean != other.clean || stale_from != other.stale_from ||
          stale_spans.size() != other.stale_spans.size() ||
          command_buffer != other.command_buffer || invert_held != other.invert_held ||
          cw_held != other.cw_held) return 0;
      foreach (channel[c]) if (channel[c] != other.channel[c]) return 0;
      foreach (code_buffer[g]) if (code_buffer[g] != other.code_buffer[g]) return 0;
      if (commands.size() != other.commands.size() || pending.size() != other.pending.size() ||
          references.size() != other.references.size() ||
          control_changes.size() != other.control_changes.size()) return 0;
      foreach (commands[n]) if (commands[n] != other.commands[n]) return 0;
      foreach (pending[n]) if (pending[n] != other.pending[n]) return 0;
      foreach (references[n]) if (references[n] != other.references[n]) return 0;
      foreach (control_changes[n]) if (control_changes[n] != other.control_changes[n]) return 0;
      return 1;
    endfunction

    function bit running_at(longint slot);
      return state == TX_RUNNING && slot >= frame_origin;
    endfunction

    function int head(longint slot);
      return int'((slot - frame_origin) % CHANNELS);
    endfunction

    function int waiting_words(int c);
      int count = 0;
      foreach (commands[n]) if (commands[n].channel == c) count++;
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Ring writes
    // ------------------------------------------------------------------------

    // A write that can take effect at this slot, and whether it must. A
    // write with a known edge W takes effect exactly there. A channel write
    // to the side waiting for its epoch branches over the edges at which its
    // rotation can start, because the rotation decides where frame 0 can
    // begin. While a start is pending a channel write waits for its slot.
    function int decision(longint slot, output bit forced);
      forced = 0;
      foreach (pending[n]) begin
        if (slot < pending[n].earliest) continue;
        if (pending[n].control) begin
          if (pending[n].performed >= 0) begin
            if (slot < pending[n].performed) continue;
            forced = 1;
            return n;
          end
          if (!running_at(slot) || pending[n].data[0] || drain_start >= 0) begin
            forced = 1;
            return n;
          end
          if (head(slot) == 0 && slot > pending[n].earliest) begin
            forced = (slot > pending[n].latest);
            return n;
          end
        end else if (running_at(slot)) begin
          if (head(slot) == pending[n].channel) begin
            forced = (slot + CHANNELS > pending[n].latest);
            return n;
          end
        end else if (start_edge < 0) begin
          if (pending[n].performed >= 0) begin
            if (slot < pending[n].performed) continue;
            forced = 1;
            return n;
          end
          forced = (state != TX_WAITING) || (slot + CHANNELS >= pending[n].latest);
          return n;
        end
      end
      return -1;
    endfunction

    // A channel write to a stopped side opens the gate for one rotation, in
    // which every channel passes the head once without computing a slot but
    // stores its chip. TX_CONTROL gets no rotation, because a rotation would
    // be a ring pass that stores chips.
    function void apply(int n, longint slot);
      tx_write_t w;
      bit        rotation_cw;
      w = pending[n];
      pending.delete(n);
      applied[w.id] = slot;

      if (!w.control && !running_at(slot)) begin
        settle_control(slot);
        rotation_cw  = cw_after(slot);
        rotation_end = slot + CHANNELS;
        for (int c = 0; c < CHANNELS; c++) begin
          if (c == w.channel) write_channel(w);
          head_work(c, slot, rotation_cw);
        end
        return;
      end

      // An enable set again before the current frame ends cancels the drain.
      // A disable never cancels a pending start: frame 0 runs, and the drain
      // frame follows it.
      if (w.control) begin
        if (w.data[0]) begin
          if (!enabled) enable_edge = (w.performed >= 0) ? w.performed : slot;
          enabled = 1;
          if (state == TX_DISABLED) begin
            state = TX_WAITING;
          end else if (state == TX_RUNNING && drain_start >= 0 && slot < drain_start) begin
            drain_start = -1;
          end
        end else begin
          enabled = 0;
          if (state == TX_WAITING && start_edge < 0) begin
            state = TX_DISABLED;
          end else if (state == TX_RUNNING && drain_start < 0) begin
            drain_start = (w.performed >= 0) ? next_frame(slot) : slot;
          end
        end
        return;
      end
      write_channel(w);
    endfunction

    // First frame start after edge 'at_edge'
    function longint next_frame(longint at_edge);
      return frame_origin + ((at_edge - frame_origin) / CHANNELS + 1) * CHANNELS;
    endfunction

    function void write_channel(tx_write_t w);
      tx_channel_t ch;
      int          g;
      ch = channel[w.channel];
      g  = w.channel / 4;
      case (w.index)
        TX_CHANNEL_CTRL: begin
          ch.enable     = w.data[0];
          ch.bit_period = w.data[25:16];
        end
        TX_CARRIER_PHASE: ch.carrier_phase = w.data;
        TX_CARRIER_RATE:  ch.carrier_rate  = w.data;
        TX_CARRIER_ACCEL: ch.carrier_accel = w.data[23:0];
        TX_CODE_PHASE: begin
          move(w.channel, applied[w.id] + 1);
          ch.code_chip       = w.data[11:0];
          ch.code_frac       = '0;
          ch.bit_chips       = '0;
          ch.bit_index       = '0;
          ch.history         = '0;
          ch.last_chip       = 1'b0;
          ch.current_valid   = 1'b0;
          ch.following_valid = 1'b0;
          if (code_buffer[g].busy && code_buffer[g].channel == w.channel) begin
            ambiguities++;
            ambiguity_note = $sformatf("TX_CODE_PHASE of channel %0d lands while a code word waits for it",
                                       w.channel);
          end
        end
        TX_CODE_RATE: ch.code_rate = w.data;
        default: ;
      endcase
      channel[w.channel] = ch;
    endfunction

    // ------------------------------------------------------------------------
    // Invert and cw fields
    // ------------------------------------------------------------------------

    // The values held after edge 'at_edge'
    function bit invert_after(longint at_edge);
      bit value;
      value = invert_held;
      foreach (control_changes[n]) if (control_changes[n].performed <= at_edge) value = control_changes[n].invert;
      return value;
    endfunction

    function bit cw_after(longint at_edge);
      bit value;
      value = cw_held;
      foreach (control_changes[n]) if (control_changes[n].performed <= at_edge) value = control_changes[n].cw;
      return value;
    endfunction

    // Every later lookup lies at slot - 15 or after, so a change 16 edges
    // old folds into the held values
    function void settle_control(longint slot);
      while (control_changes.size() > 0 && control_changes[0].performed <= slot - CHANNELS) begin
        invert_held = control_changes[0].invert;
        cw_held     = control_changes[0].cw;
        void'(control_changes.pop_front());
      end
    endfunction

    // ------------------------------------------------------------------------
    // One tx_clk edge
    // ------------------------------------------------------------------------

    // Processes the slot that starts at edge 'slot' and returns the sample
    // that the output register loads 9 edges later
    function tx_sample_t step(longint slot, bit epoch_level);
      tx_sample_t out;
      bit         epoch_event;
      out            = '0;
      epoch_event    = epoch_level && !epoch_previous;
      epoch_previous = epoch_level;

      settle_control(slot);
      if (!running_at(slot) || (drain_start >= 0 && slot >= drain_start)) begin
        for (int c = 0; c < CHANNELS; c++) move(c, slot + 2);
      end
      plain          = '0;
      plain_inverted = 1'b0;
      plain_chip     = 1'b0;
      with_chip      = '{default: '0};
      if (running_at(slot)) begin
        out            = visit(head(slot), slot, drain_start >= 0 && slot >= drain_start,
                               cw_after(slot - head(slot)));
        plain          = out;
        plain_inverted = invert_after(slot - head(slot) + 7);
        if (out.valid && plain_inverted) out.q = -out.q;
      end

      if (epoch_event) begin
        if (waiting_at(slot)) begin
          take_epoch(slot);
        end else if (state == TX_RUNNING && drain_start < 0) begin
          // A later epoch is taken on the grid and at least 8 frames after
          // the last one taken; any other is counted
          if (((slot - epoch_edge) % CHANNELS) == 0 && slot - taken_edge >= 8 * CHANNELS) begin
            open_reference(slot + 2);
            taken_edge = slot;
          end else if (misaligned < 255) begin
            misaligned++;
          end
        end
      end

      next_edge(slot + 1);
      settle_marks(slot + 1);
      return out;
    endfunction

    // ------------------------------------------------------------------------
    // Stale marks
    // ------------------------------------------------------------------------

    // A channel's code phase leaves its reference line at a code phase write
    // (edge W), at an invalid slot of a running frame and in every cycle in
    // which the side does not run; the mark is set at 'edge'
    function void move(int c, longint at_edge);
      bit [CHANNELS-1:0] marks;
      marks    = moved_at.exists(at_edge) ? moved_at[at_edge] : '0;
      marks[c] = 1'b1;
      moved_at[at_edge] = marks;
    endfunction

    function void capture(int c, longint at_edge);
      bit [CHANNELS-1:0] marks;
      marks    = captured_at.exists(at_edge) ? captured_at[at_edge] : '0;
      marks[c] = 1'b1;
      captured_at[at_edge] = marks;
    endfunction

    // Edges up to 'last' get no more marks or captures, so the mark and the
    // clean flag of each channel are brought up to it, as the transmit side
    // registers them. A capture wins over a mark at its own edge, and a mark
    // stays set until a reference captured after it is sent.
    function void settle_marks(longint last);
      for (longint e = marked_edge + 1; e <= last; e++) begin
        bit [CHANNELS-1:0] moved;
        bit [CHANNELS-1:0] captured;
        bit                send;
        moved    = moved_at.exists(e) ? moved_at[e] : '0;
        captured = captured_at.exists(e) ? captured_at[e] : '0;
        send     = reference_due && reference_sending.sent == e;
        for (int c = 0; c < CHANNELS; c++) begin
          bit was_stale;
          was_stale = (stale_from[c] >= 0);
          if (moved[c] && !was_stale) stale_from[c] = e;
          if (!moved[c] && was_stale && send && clean[c]) begin
            stale_spans.push_back('{channel: 5'(c), set_edge: stale_from[c], clear_edge: e});
            stale_from[c] = -1;
          end
        end
        if (send) begin
          reference_sending.channel_valid = clean & ~moved;
          references.push_back(reference_sending);
          reference_due = 0;
        end
        clean = captured | (clean & ~moved);
        moved_at.delete(e);
        captured_at.delete(e);
      end
      if (last > marked_edge) marked_edge = last;
    endfunction

    // Whether channel c's stale mark is set after edge 'at_edge', for
    // edges that are settled
    function bit stale_after(int c, longint at_edge);
      if (stale_from[c] >= 0 && stale_from[c] <= at_edge) return 1;
      foreach (stale_spans[n]) begin
        if (stale_spans[n].channel == c && stale_spans[n].set_edge <= at_edge &&
            stale_spans[n].clear_edge > at_edge) return 1;
      end
      return 0;
    endfunction

    // Enabled and waiting for a first epoch: stopped, or in a drain frame
    // with the enable set again, and no start pending
    function bit waiting_at(longint slot);
      if (!enabled || slot < enable_edge || start_edge >= 0) return 0;
      return state == TX_WAITING || (state == TX_RUNNING && drain_start >= 0 && slot >= drain_start);
    endfunction

    // Frame 0 starts on the epoch's frame grid at the first boundary at
    // which the ring stands with channel 0 at its head, after any rotation
    // or drain frame has ended
    function void take_epoch(longint slot);
      longint ready;
      ready = slot + 2;
      if (rotation_end > ready) ready = rotation_end;
      if (state == TX_RUNNING && drain_start >= 0 && drain_start + CHANNELS > ready) begin
        ready = drain_start + CHANNELS;
      end
      start_edge = slot + 2 + ((ready - slot - 2 + CHANNELS - 1) / CHANNELS) * CHANNELS;
      epoch_edge = slot;
      taken_edge = slot;
      open_reference(start_edge);
    endfunction

    // State changes that take effect at edge 'slot': the end of a drain
    // frame and the start of frame 0
    function void next_edge(longint slot);
      if (state == TX_RUNNING && drain_start >= 0 && slot >= drain_start + CHANNELS) begin
        state       = (enabled || start_edge >= 0) ? TX_WAITING : TX_DISABLED;
        drain_start = -1;
      end
      if (start_edge >= 0 && slot >= start_edge) begin
        state        = TX_RUNNING;
        frame_origin = start_edge;
        start_edge   = -1;
        drain_start  = enabled ? -1 : frame_origin + CHANNELS;
      end
      if (rotation_end >= 0 && rotation_end <= slot + 2) rotation_end = -1;
    endfunction

    function void open_reference(longint start);
      reference_open             = 1;
      reference_work.frame_start = start;
      foreach (channel[c]) reference_work.phase[c] = {channel[c].code_chip, channel[c].code_frac[31:28]};
    endfunction

    // The phase gate of a channel loads two edges after its slot starts,
    // and the reference is sent two edges after the frame's last capture.
    function tx_sample_t visit(int c, longint slot, bit drain, bit cw);
      tx_sample_t out = '0;
      take_in(c);
      if (!drain && channel[c].enable && word_present(c)) out = compute(c, slot, cw);
      else begin
        store_chip(c, cw);
        move(c, slot + 2);
      end
      issue(c, slot);

      if (reference_open && slot >= reference_work.frame_start) begin
        reference_work.phase[c] = {channel[c].code_chip, channel[c].code_frac[31:28]};
        capture(c, slot + 2);
        if (slot >= reference_work.frame_start + CHANNELS - 1) begin
          reference_sending      = reference_work;
          reference_sending.sent = reference_work.frame_start + CHANNELS + 2;
          reference_due          = 1;
          reference_open         = 0;
        end
      end
      return out;
    endfunction

    // The slot needs the word that holds its chip after the update: the
    // following word when the chip advance enters it, else the current one
    function bit word_present(int c);
      bit [32:0] frac_sum;
      bit [11:0] chip_new;
      frac_sum = {1'b0, channel[c].code_frac} + {1'b0, channel[c].code_rate};
      chip_new = frac_sum[32] ? chip_after(channel[c].code_chip) : channel[c].code_chip;
      if (chip_new[11:5] != channel[c].code_chip[11:5]) return channel[c].following_valid;
      return channel[c].current_valid;
    endfunction

    // A visit without a slot: rotations for writes to a stopped side
    function void head_work(int c, longint slot, bit cw);
      take_in(c);
      store_chip(c, cw);
      issue(c, slot);
    endfunction

    // Stored chip of a slot that computes nothing: 0 in a cw pass, else the
    // chip of the held code and command state
    function void store_chip(int c, bit cw);
      bit command_bit;
      command_bit = channel[c].command_valid & channel[c].command_word[channel[c].bit_index];
      channel[c].last_chip = !cw & (channel[c].current_word[channel[c].code_chip[4:0]] ^ command_bit);
    endfunction

    // Fetched words in, before the slot
    function void take_in(int c);
      int g;
      g = c / 4;
      if (code_buffer[g].busy && code_buffer[g].channel == c) begin
        if (!channel[c].current_valid) begin
          channel[c].current_word  = code_buffer[g].data;
          channel[c].current_valid = 1'b1;
        end else begin
          channel[c].following_word  = code_buffer[g].data;
          channel[c].following_valid = 1'b1;
        end
        code_buffer[g].busy = 1'b0;
      end
      if (command_buffer.busy && command_buffer.channel == c) begin
        channel[c].next_command_word  = command_buffer.data;
        channel[c].next_command_valid = 1'b1;
        command_buffer.busy           = 1'b0;
      end
    endfunction

    // New fetches, after the slot's update
    function void issue(int c, longint slot);
      if (channel[c].enable && !(channel[c].current_valid && channel[c].following_valid) &&
          !code_buffer[c / 4].busy) begin
        issue_code(c);
      end
      if (!channel[c].next_command_valid && !command_buffer.busy) issue_command(c, slot);
    endfunction

    function void issue_code(int c);
      int g;
      int index;
      bit follow;
      g      = c / 4;
      index  = channel[c].code_chip / WORD_CHIPS;
      follow = channel[c].current_valid;
      if (follow) index = (index + 1) % CODE_WORDS;
      code_buffer[g].busy      = 1'b1;
      code_buffer[g].channel   = 5'(c);
      code_buffer[g].following = follow;
      code_buffer[g].data      = code.words[c][index];
      if (!code.loaded[c][index]) begin
        ambiguities++;
        ambiguity_note = $sformatf("tx channel %0d fetches code word %0d, which was never loaded", c, index);
      end
    endfunction

    function void issue_command(int c, longint slot);
      foreach (commands[n]) begin
        if (commands[n].channel != c) continue;
        if (commands[n].latest <= slot) begin
          command_buffer.busy    = 1'b1;
          command_buffer.channel = 5'(c);
          command_buffer.data    = commands[n].word;
          commands.delete(n);
        end
        return;
      end
    endfunction

    function tx_sample_t compute(int c, longint slot, bit cw);
      tx_channel_t ch;
      tx_sample_t  out;
      bit [31:0]   phase_new;
      bit [32:0]   frac_sum;
      bit          advance;
      bit          word_change;
      bit          bit_end;
      bit          word_end;
      bit [11:0]   chip_new;
      bit [31:0]   code_word;
      bit          code_bit;
      bit          command_bit;
      bit          spread;
      int          cosine;
      int          sine;

      ch = channel[c];

      // Carrier
      phase_new        = ch.carrier_phase + ch.carrier_rate;
      ch.carrier_rate  = ch.carrier_rate + {{8{ch.carrier_accel[23]}}, ch.carrier_accel};
      ch.carrier_phase = phase_new;

      // Code and command bit count
      frac_sum    = {1'b0, ch.code_frac} + {1'b0, ch.code_rate};
      advance     = frac_sum[32];
      chip_new    = ch.code_chip;
      word_change = 1'b0;
      bit_end     = 1'b0;
      word_end    = 1'b0;
      if (advance) begin
        chip_new    = chip_after(ch.code_chip);
        word_change = (chip_new[11:5] != ch.code_chip[11:5]);
        if (ch.bit_chips == ch.bit_period) begin
          ch.bit_chips = '0;
          bit_end      = 1'b1;
        end else begin
          ch.bit_chips = ch.bit_chips + 10'd1;
        end
      end
      if (bit_end) begin
        word_end     = (ch.bit_index == 5'd31);
        ch.bit_index = ch.bit_index + 5'd1;
      end

      // Command word change
      if (word_end) begin
        if (!ch.next_command_valid &&
            ((command_buffer.busy && command_buffer.channel == c) || first_earliest(c) <= slot)) begin
          ambiguities++;
          ambiguity_note = $sformatf("channel %0d needs its next command word at slot %0d while it may be on its way",
                                     c, slot);
        end
        ch.command_valid      = ch.next_command_valid;
        ch.command_word       = ch.next_command_word;
        ch.next_command_valid = 1'b0;
      end
      command_bit = ch.command_valid ? ch.command_word[ch.bit_index] : 1'b0;

      // Code chip and word change
      code_word = word_change ? ch.following_word : ch.current_word;
      code_bit  = code_word[chip_new[4:0]];
      if (word_change) begin
        ch.current_word    = ch.following_word;
        ch.following_valid = 1'b0;
      end

      // Spreading and history. A cw pass stores the +1 chip, and the
      // sample with the other chip is kept for the bench.
      spread = code_bit ^ command_bit;
      if (advance) ch.history = {ch.history[1:0], ch.last_chip};
      ch.last_chip = spread & !cw;
      ch.code_chip = chip_new;
      ch.code_frac = frac_sum[31:0];

      // Shaping and rotation
      cosine = COS_TABLE[phase_new[31:24]];
      sine   = SIN_TABLE[phase_new[31:24]];
      for (int chip = 0; chip < 2; chip++) begin
        int shape;
        shape                 = RRC_TABLE[{ch.history, 1'(chip), frac_sum[31:29]}];
        with_chip[chip].valid = 1'b1;
        with_chip[chip].tag   = 4'(c);
        with_chip[chip].i     = saturate12((shape * cosine + 128) >>> 8);
        with_chip[chip].q     = saturate12((shape * sine + 128) >>> 8);
      end
      plain_chip = spread;
      out        = with_chip[ch.last_chip];

      channel[c] = ch;
      return out;
    endfunction

    function longint first_earliest(int c);
      foreach (commands[n]) if (commands[n].channel == c) return commands[n].earliest;
      return 64'sh7FFF_FFFF_FFFF_FFFF;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Branch set of the transmit model
  // --------------------------------------------------------------------------

  // The model keeps one branch for every place at which a ring write can
  // still take effect, and drops those that disagree with the pins.
  class prut_tx_predictor;

    prut_code_book code;
    prut_tx_model  branch [$];
    prut_tx_model  expanded [$];
    tx_reference_t references [$];
    stale_span_t   stale_spans [$];
    int            taken;
    int            spans_taken;
    int            generation;
    int            next_id;
    int            branch_limit;
    int            largest;
    longint        clear_edge;
    int            ambiguities;
    string         ambiguity_note;
    tx_sample_t    plain;
    bit            plain_inverted;
    bit            plain_chip;
    tx_sample_t    with_chip [2];

    function new(prut_code_book book);
      code         = book;
      branch_limit = 48;
      ambiguities  = 0;
      generation   = 0;
      next_id      = 0;
      largest      = 1;
      reset();
    endfunction

    // Writes and pushes made after the reset are kept
    function void reset(longint at_slot = -1);
      prut_tx_model fresh;
      fresh = new(code);
      if (branch.size() > 0) begin
        foreach (branch[0].pending[n]) begin
          if (branch[0].pending[n].earliest > at_slot) fresh.pending.push_back(branch[0].pending[n]);
        end
        foreach (branch[0].commands[n]) begin
          if (branch[0].commands[n].earliest > at_slot) fresh.commands.push_back(branch[0].commands[n]);
        end
        foreach (branch[0].control_changes[n]) begin
          if (branch[0].control_changes[n].earliest > at_slot) begin
            fresh.control_changes.push_back(branch[0].control_changes[n]);
          end
        end
      end
      // Every channel is stale from the reset on
      if (at_slot >= 0) begin
        foreach (fresh.stale_from[c]) fresh.stale_from[c] = at_slot;
        fresh.marked_edge = at_slot;
      end
      branch.delete();
      branch.push_back(fresh);
      taken       = 0;
      spans_taken = 0;
      clear_edge  = -1;
      generation++;
    endfunction

    // 'performed' is the edge W that performs the write, or -1 where the
    // bench does not know it
    function void write(bit control, int channel, int index, bit [31:0] data, longint earliest,
                        longint latest, longint performed);
      tx_write_t       w;
      control_change_t change;
      w.id        = next_id++;
      w.control   = control;
      w.channel   = 5'(channel);
      w.index     = 3'(index);
      w.data      = data;
      w.earliest  = earliest;
      w.latest    = latest;
      w.performed = performed;
      foreach (branch[b]) branch[b].pending.push_back(w);
      if (control) begin
        change.performed = performed;
        change.invert    = data[1];
        change.cw        = data[2];
        change.earliest  = earliest;
        foreach (branch[b]) branch[b].control_changes.push_back(change);
      end
    endfunction

    function void push_command(int channel, bit [31:0] word, longint earliest, longint latest);
      command_entry_t entry;
      entry.channel  = 5'(channel);
      entry.word     = word;
      entry.earliest = earliest;
      entry.latest   = latest;
      foreach (branch[b]) branch[b].commands.push_back(entry);
    endfunction

    // Words not yet fetched vanish when the ring domain resets
    function void clear_commands(longint at_edge);
      clear_edge = at_edge;
    endfunction

    function void expand(prut_tx_model model, longint slot);
      bit forced;
      int n;
      n = model.decision(slot, forced);
      while (n >= 0) begin
        if (!forced) begin
          prut_tx_model other;
          other = model.copy();
          other.pending[n].earliest = slot + 1;
          expand(other, slot);
        end
        model.apply(n, slot);
        n = model.decision(slot, forced);
      end
      expanded.push_back(model);
    endfunction

    function tx_sample_t step(longint slot, bit epoch_level, tx_sample_t observed, output bit match);
      tx_sample_t   result [$];
      prut_tx_model keep [$];
      tx_sample_t   expected;

      if (clear_edge >= 0 && slot >= clear_edge) begin
        foreach (branch[b]) begin
          for (int n = branch[b].commands.size() - 1; n >= 0; n--) begin
            if (branch[b].commands[n].earliest < clear_edge) branch[b].commands.delete(n);
          end
        end
        clear_edge = -1;
      end

      expanded.delete();
      foreach (branch[b]) expand(branch[b], slot);
      foreach (expanded[b]) result.push_back(expanded[b].step(slot, epoch_level));
      foreach (expanded[b]) if (result[b] == observed) keep.push_back(expanded[b]);

      match    = (keep.size() > 0);
      expected = match ? observed : result[0];
      if (!match) keep.push_back(expanded[0]);
      plain          = keep[0].plain;
      plain_inverted = keep[0].plain_inverted;
      plain_chip     = keep[0].plain_chip;
      with_chip      = keep[0].with_chip;

      branch.delete();
      foreach (keep[k]) begin
        bit duplicate = 0;
        foreach (branch[b]) if (!duplicate && branch[b].same(keep[k])) duplicate = 1;
        if (!duplicate) branch.push_back(keep[k]);
      end
      while (branch.size() > branch_limit) void'(branch.pop_back());
      if (branch.size() > largest) largest = branch.size();

      foreach (branch[b]) begin
        if (branch[b].ambiguities > 0) begin
          ambiguities   += branch[b].ambiguities;
          ambiguity_note = branch[b].ambiguity_note;
          branch[b].ambiguities = 0;
        end
      end

      while (branch[0].references.size() > taken) begin
        tx_reference_t r;
        r            = branch[0].references[taken];
        r.generation = generation;
        references.push_back(r);
        taken++;
      end
      while (branch[0].stale_spans.size() > spans_taken) begin
        stale_spans.push_back(branch[0].stale_spans[spans_taken]);
        spans_taken++;
      end
      return expected;
    endfunction

    function prut_tx_model main();
      return branch[0];
    endfunction

  endclass

  // ==========================================================================
  // Receive side
  // ==========================================================================

  typedef struct packed {
    bit [31:0] carrier_phase;
    bit [31:0] carrier_rate;
    bit [11:0] code_chip;
    bit [31:0] code_frac;
    bit [31:0] code_rate;
    bit [5:0][19:0] sums;
    bit        current_valid;
    bit        following_valid;
    bit [7:0]  number;
    bit        enable;
    bit        loop;
    bit [3:0]  dll_shift;
    bit [3:0]  pll_shift;
  } rx_channel_t;

  typedef struct packed {
    bit [4:0]       channel;
    bit [7:0]       number;
    bit [5:0][19:0] sums;
    bit [15:0]      phi;
    longint         round;
    longint         accept_ps;
  } rx_dump_t;

  typedef struct packed {
    bit             valid;
    bit [4:0]       channel;
    longint         round;
    bit [5:0][19:0] sums;
    bit [3:0]       dll_shift;
    bit [3:0]       pll_shift;
  } loop_entry_t;

  typedef struct packed {
    bit [4:0]  channel;
    longint    round;
    bit [31:0] code_step;
    bit [31:0] carrier_step;
  } loop_event_t;

  // Loop filter increments of one dump
  function automatic bit [31:0] code_increment(loop_entry_t entry);
    int     early;
    int     late;
    longint error;
    early = magnitude20(entry.sums[0]) + magnitude20(entry.sums[1]);
    late  = magnitude20(entry.sums[4]) + magnitude20(entry.sums[5]);
    error = longint'(early - late);
    error = error <<< entry.dll_shift;
    return error[31:0];
  endfunction

  function automatic bit [31:0] carrier_increment(loop_entry_t entry);
    bit [11:0] prompt_i;
    bit [11:0] prompt_q;
    longint    error;
    prompt_i = entry.sums[2][19:8];
    prompt_q = entry.sums[3][19:8];
    error    = longint'($signed(prompt_i)) * longint'($signed(prompt_q));
    error    = error <<< entry.pll_shift;
    return error[31:0];
  endfunction

  class prut_rx_model;

    prut_code_book code;
    rx_channel_t   channel [CHANNELS];
    bit            fetch_pending [CHANNELS];
    loop_entry_t   waiting [$];
    loop_entry_t   computing;
    loop_entry_t   ready;
    rx_dump_t      dumps [$];
    loop_event_t   loop_events [$];
    bit            running;
    bit            held;
    bit [7:0]      held_i;
    bit [7:0]      held_q;
    longint        held_ps;
    bit            have_accepted;
    longint        last_accept_edge;
    int            overruns;
    int            loop_drops;
    longint        rounds;
    longint        accepted;
    longint        integrated [CHANNELS];
    longint        last_activity [CHANNELS];
    longint        unsure_from [CHANNELS];
    longint        unsure_until [CHANNELS];
    int            ambiguities;
    string         ambiguity_note;

    function new(prut_code_book book);
      code = book;
      reset();
    endfunction

    function void reset();
      foreach (channel[c]) begin
        channel[c]       = '0;
        integrated[c]    = 0;
        last_activity[c] = -1000;
        unsure_from[c]   = 0;
        unsure_until[c]  = -1;
      end
      foreach (fetch_pending[c]) fetch_pending[c] = 1'b0;
      waiting.delete();
      dumps.delete();
      loop_events.delete();
      computing        = '0;
      ready            = '0;
      running          = 1'b0;
      held             = 1'b0;
      held_i           = '0;
      held_q           = '0;
      held_ps          = 0;
      have_accepted    = 1'b0;
      last_accept_edge = 0;
      overruns         = 0;
      loop_drops       = 0;
      rounds           = 0;
      accepted         = 0;
      ambiguities      = 0;
      ambiguity_note   = "";
    endfunction

    function prut_rx_model copy();
      prut_rx_model other;
      other                  = new(code);
      other.channel          = channel;
      other.fetch_pending    = fetch_pending;
      other.waiting          = waiting;
      other.computing        = computing;
      other.ready            = ready;
      other.dumps            = dumps;
      other.loop_events      = loop_events;
      other.running          = running;
      other.held             = held;
      other.held_i           = held_i;
      other.held_q           = held_q;
      other.held_ps          = held_ps;
      other.have_accepted    = have_accepted;
      other.last_accept_edge = last_accept_edge;
      other.overruns         = overruns;
      other.loop_drops       = loop_drops;
      other.rounds           = rounds;
      other.accepted         = accepted;
      other.integrated       = integrated;
      other.last_activity    = last_activity;
      other.unsure_from      = unsure_from;
      other.unsure_until     = unsure_until;
      other.ambiguities      = ambiguities;
      other.ambiguity_note   = ambiguity_note;
      return other;
    endfunction

    function void drop_update();
      if (loop_drops < 255) loop_drops++;
    endfunction

    // ------------------------------------------------------------------------
    // Ring writes, taken between two rounds
    // ------------------------------------------------------------------------

    // 'first_round' is the earliest round in which the write may have been
    // performed. A write that changes the channel must not land on a round
    // in which the channel integrated or took a loop update since then,
    // because the model could not tell which came first. A write to a
    // stopped side turns the ring once on its own, so its place is known.
    function void write(int c, int index, bit [31:0] data, longint first_round, bit same_value);
      rx_channel_t ch;
      bit          cancels;
      cancels = (index != RX_CARRIER_PHASE);
      if (running) begin
        if (!same_value && last_activity[c] >= first_round) begin
          ambiguities++;
          ambiguity_note = $sformatf("rx write to channel %0d register %0d lands near its activity in round %0d",
                                     c, index, last_activity[c]);
        end
        foreach (loop_events[n]) begin
          if (loop_events[n].channel == c && loop_events[n].round >= first_round) begin
            ambiguities++;
            ambiguity_note = $sformatf("rx write to channel %0d lands near its loop update in round %0d",
                                       c, loop_events[n].round);
          end
        end
        if (cancels) check_cancel_place(c, first_round);
      end

      // Rotation: the update computed in the last round is added as its
      // channel passes, and the ring write wins over it
      if (!running) begin
        ready     = computing;
        computing = '0;
        if (waiting.size() > 0) begin
          ambiguities++;
          ambiguity_note = $sformatf("rx write rotation for channel %0d with a loop dump still queued", c);
        end
        for (int other = 0; other < c; other++) begin
          inject(other);
          head_work(other);
        end
        if (cancels && ready.valid && ready.channel == c) begin
          ready.valid = 1'b0;
          drop_update();
        end
        inject(c);
      end

      ch = channel[c];
      case (index)
        RX_CHANNEL_CTRL: begin
          ch.enable    = data[0];
          ch.loop      = data[1];
          ch.dll_shift = data[11:8];
          ch.pll_shift = data[15:12];
        end
        RX_CARRIER_PHASE: ch.carrier_phase = data;
        RX_CARRIER_RATE:  ch.carrier_rate  = data;
        RX_CODE_PHASE: begin
          ch.code_chip       = data[11:0];
          ch.code_frac       = '0;
          ch.sums            = '0;
          ch.current_valid   = 1'b0;
          ch.following_valid = 1'b0;
          fetch_pending[c]   = 1'b0;
        end
        RX_CODE_RATE: ch.code_rate = data;
        default: ;
      endcase
      channel[c] = ch;

      // The code words arrive in the two visits after the write. Performed
      // as early as 'first_round', the write would have them from the round
      // after it, so a sample that the channel skips until then is undecided.
      if (index == RX_CODE_PHASE || index == RX_CHANNEL_CTRL) begin
        unsure_from[c]  = first_round + 1;
        unsure_until[c] = rounds;
      end

      // The write's own visit issues the first fetch
      if (!running) begin
        head_work(c);
        for (int other = c + 1; other < CHANNELS; other++) begin
          inject(other);
          head_work(other);
        end
      end else begin
        issue(c);
      end

      // A write to the rates, code phase or control cancels earlier updates.
      // In its round the filter has already taken the oldest dump in the take
      // slot, so cancelling that dump from a later slot leaves the take spent.
      if (cancels) begin
        for (int n = waiting.size() - 1; n >= 0; n--) begin
          if (!waiting[n].valid || waiting[n].channel != c) continue;
          drop_update();
          if (running && n == 0 && c > LOOP_TAKE_SLOT) begin
            waiting[0].valid = 1'b0;
          end else begin
            waiting.delete(n);
          end
        end
        if (computing.valid && computing.channel == c) begin
          computing.valid = 1'b0;
          drop_update();
        end
      end
    endfunction

    // A cancelling write whose round is not known must come after the dump
    // and on one side of its take, because the next take moves by a round
    // between the two sides. The take slot itself is not ordered against
    // the injection stage of channel 5.
    function void check_cancel_place(int c, longint first_round);
      bit undecided;
      undecided = 1'b0;
      foreach (waiting[n]) begin
        if (!waiting[n].valid || waiting[n].channel != c) continue;
        if (waiting[n].round >= first_round) undecided = 1'b1;
        if (n == 0 && c > LOOP_TAKE_SLOT && first_round < rounds) undecided = 1'b1;
        if (n == 0 && c == LOOP_TAKE_SLOT) undecided = 1'b1;
      end
      if (computing.valid && computing.channel == c) begin
        if (computing.round >= first_round || first_round < rounds - 1) undecided = 1'b1;
        if (first_round == rounds - 1 && c <= LOOP_TAKE_SLOT) undecided = 1'b1;
      end
      if (undecided) begin
        ambiguities++;
        ambiguity_note = $sformatf("rx write to channel %0d may land before or after the filter takes its dump", c);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------------

    // A sample at rx edge 'at_edge'; returns 1 when it is accepted
    function bit sample(longint at_edge, bit [7:0] i, bit [7:0] q, longint time_ps);
      if (!running) return 0;
      if (have_accepted && at_edge - last_accept_edge < 16) begin
        if (overruns < 255) overruns++;
        return 0;
      end
      have_accepted    = 1'b1;
      last_accept_edge = at_edge;
      held             = 1'b1;
      held_i           = i;
      held_q           = q;
      held_ps          = time_ps;
      accepted++;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // One round of 16 slots
    // ------------------------------------------------------------------------

    function void round();
      ready     = computing;
      computing = '0;
      if (waiting.size() > 0) computing = waiting.pop_front();

      for (int c = 0; c < CHANNELS; c++) begin
        inject(c);
        take_in(c);
        if (held && channel[c].enable && channel[c].current_valid && channel[c].following_valid) begin
          process(c);
        end else if (held && channel[c].enable && rounds >= unsure_from[c] && rounds <= unsure_until[c]) begin
          ambiguities++;
          ambiguity_note = $sformatf("rx channel %0d may have its code words for the sample of round %0d", c,
                                     rounds);
        end
        issue(c);
      end
      held = 1'b0;
      rounds++;
    endfunction

    // Loop update at the injection stage
    function void inject(int c);
      loop_event_t event_record;
      if (!ready.valid || ready.channel != c) return;
      event_record.channel      = 5'(c);
      event_record.round        = rounds;
      event_record.code_step    = code_increment(ready);
      event_record.carrier_step = carrier_increment(ready);
      channel[c].code_rate    = channel[c].code_rate + event_record.code_step;
      channel[c].carrier_rate = channel[c].carrier_rate + event_record.carrier_step;
      loop_events.push_back(event_record);
      ready.valid      = 1'b0;
      last_activity[c] = rounds;
    endfunction

    // Code words. The current word holds the late chip, and the word after
    // it arrives in the same visit in which the late chip enters a new word,
    // so a running channel keeps both words. After a clear, the two words
    // arrive in the next two visits.
    function void take_in(int c);
      if (fetch_pending[c]) begin
        if (!channel[c].current_valid) channel[c].current_valid = 1'b1;
        else channel[c].following_valid = 1'b1;
        fetch_pending[c] = 1'b0;
      end
    endfunction

    function void issue(int c);
      if (channel[c].enable && !(channel[c].current_valid && channel[c].following_valid)) fetch_pending[c] = 1'b1;
    endfunction

    function void head_work(int c);
      take_in(c);
      issue(c);
    endfunction

    function void process(int c);
      rx_channel_t    ch;
      bit [31:0]      phase_new;
      bit [32:0]      frac_sum;
      bit             advance;
      bit [11:0]      chip_new;
      bit [11:0]      early;
      bit [11:0]      late;
      int             cosine;
      int             sine;
      int             sample_i;
      int             sample_q;
      int             wiped_i;
      int             wiped_q;
      int             sign [3];
      int             term [6];
      bit             dump;

      ch        = channel[c];
      phase_new = ch.carrier_phase + ch.carrier_rate;
      frac_sum  = {1'b0, ch.code_frac} + {1'b0, ch.code_rate};
      advance   = frac_sum[32];
      chip_new  = advance ? chip_after(ch.code_chip) : ch.code_chip;

      // Wipe-off
      cosine   = COS_TABLE[phase_new[31:24]];
      sine     = SIN_TABLE[phase_new[31:24]];
      sample_i = int'($signed(held_i));
      sample_q = int'($signed(held_q));
      wiped_i  = (sample_i * cosine + sample_q * sine + 2048) >>> 12;
      wiped_q  = (sample_q * cosine - sample_i * sine + 2048) >>> 12;

      // Early, prompt and late replicas
      early   = frac_sum[31] ? chip_after(chip_new) : chip_new;
      late    = frac_sum[31] ? chip_new : chip_before(chip_new);
      if (!code.chip_loaded(c, early) || !code.chip_loaded(c, late)) begin
        ambiguities++;
        ambiguity_note = $sformatf("rx channel %0d uses chips near %0d, which were never loaded", c, chip_new);
      end
      sign[0] = code.chip(c, early)    ? -1 : 1;
      sign[1] = code.chip(c, chip_new) ? -1 : 1;
      sign[2] = code.chip(c, late)     ? -1 : 1;
      for (int r = 0; r < 3; r++) begin
        term[2 * r]     = sign[r] * wiped_i;
        term[2 * r + 1] = sign[r] * wiped_q;
      end

      dump = advance && (chip_new == 0 || chip_new == 1023 || chip_new == 2046 || chip_new == 3069);
      if (dump) begin
        rx_dump_t    record;
        loop_entry_t entry;
        record.channel   = 5'(c);
        record.number  = ch.number;
        record.sums      = ch.sums;
        record.phi       = {chip_new, frac_sum[31:28]};
        record.round     = rounds;
        record.accept_ps = held_ps;
        dumps.push_back(record);
        ch.number = ch.number + 8'd1;
        for (int w = 0; w < 6; w++) ch.sums[w] = term[w][19:0];

        if (ch.loop) begin
          entry.valid     = 1'b1;
          entry.channel   = 5'(c);
          entry.round     = rounds;
          entry.sums      = record.sums;
          entry.dll_shift = ch.dll_shift;
          entry.pll_shift = ch.pll_shift;
          for (int n = waiting.size() - 1; n >= 0; n--) begin
            if (waiting[n].valid && waiting[n].channel == c) begin
              waiting.delete(n);
              drop_update();
            end
          end
          waiting.push_back(entry);
        end
      end else begin
        for (int w = 0; w < 6; w++) ch.sums[w] = ch.sums[w] + term[w][19:0];
      end

      ch.carrier_phase = phase_new;
      ch.code_chip     = chip_new;
      ch.code_frac     = frac_sum[31:0];
      channel[c]       = ch;
      integrated[c]++;
      last_activity[c] = rounds;
    endfunction

    // ------------------------------------------------------------------------
    // Ring-domain views
    // ------------------------------------------------------------------------

    function bit [15:0] dump_bank();
      bit [15:0] bank = '0;
      foreach (dumps[n]) bank[dumps[n].channel] = dumps[n].number[0];
      return bank;
    endfunction

    function bit [15:0] enables();
      bit [15:0] value = '0;
      foreach (channel[c]) value[c] = channel[c].enable;
      return value;
    endfunction

  endclass

  // ==========================================================================
  // Range
  // ==========================================================================

  // R = CHANNELS * dF - c - 5 (Phi_rx - Phi_tx), where dF = F_arr - F_ref
  // counts the frames from the reference's epoch frame to the frame count
  // that the receive side took with the dump's sample. The 24-bit difference
  // is signed, because a sample taken in the frame before the epoch frame
  // can be dumped with that epoch's reference, which gives dF = -1.
  function automatic bit [31:0] range_value(bit [15:0] phi_rx, bit [15:0] phi_tx, longint frames,
                                            int channel = 0);
    bit [23:0] difference;
    difference = frames[23:0];
    return 32'(CHANNELS * longint'(signed'(difference))) - 32'(channel) -
           32'(PHASE_CYCLES * (int'(phi_rx) - int'(phi_tx)));
  endfunction

  // Whether R fits a frame count difference in frames_low to frames_high
  function automatic bit range_fits(bit [31:0] range, bit [15:0] phi_rx, bit [15:0] phi_tx,
                                    longint frames_low, longint frames_high, int channel = 0);
    for (longint f = frames_low; f <= frames_high; f++) begin
      if (range == range_value(phi_rx, phi_tx, f, channel)) return 1;
    end
    return 0;
  endfunction

endpackage
