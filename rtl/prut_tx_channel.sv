// ----------------------------------------------------------------------------
// prut_tx_channel.sv
// Transmit channel ring and slot update
// ----------------------------------------------------------------------------

module prut_tx_channel
  import prut_pkg::*;
  import prut_tx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 running,
  input  logic                 cw,
  input  logic [HEAD_BITS-1:0] head,
  input  logic [FIELDS-1:0]    inject,
  input  logic [31:0]          write_data,
  input  logic                 code_take,
  input  logic [31:0]          code_word,
  input  logic                 command_take,
  input  logic [31:0]          command_word,
  output logic [15:0]          tail_code_phase,
  output logic                 tail_code_current_valid,
  output logic                 tail_code_next_valid,
  output logic                 tail_command_next_valid,
  output logic [7:0]           lookup_phase,
  output logic [6:0]           lookup_index,
  output logic                 slot_valid,
  output logic [HEAD_BITS-1:0] slot_channel,
  output logic [CHANNELS-1:0]  enables
);

  // The ring advances on every edge of the gated clock. Channel c is at the
  // head (T0) in its slot, and its updated state enters the tail, which is
  // the T1 register of the slot pipeline. The entry then moves one position
  // per stage, so later stages read the fields they need from the ring
  // instead of keeping copies.

  localparam int TAIL   = CHANNELS - 1;
  localparam int LOOKUP = CHANNELS - 4;

  channel_state_t [CHANNELS-1:0] ring_q;
  channel_state_t [CHANNELS-1:0] ring_next;
  logic [CHANNELS-2:0]           last_chip_q;
  logic                          cw_frame_q;
  logic                          spread_chip;
  logic [CHANNELS-1:0]           enable_q;
  logic                          slot_valid_q;
  logic [HEAD_BITS-1:0]          slot_channel_q;
  channel_state_t                written;
  channel_state_t                taken;
  channel_state_t                updated;
  logic                          head_enable;
  logic                          valid;
  logic                          frac_carry;
  logic [31:0]                   frac_sum;
  logic                          chip_advance;
  logic                          at_code_end;
  logic                          word_cross;
  logic                          word_present;
  logic                          new_word;
  logic                          bit_end;
  logic                          word_end;
  logic                          code_bit;
  logic                          command_bit;

  // ---------------------------------------------------------- Ring writes ---
  always_comb begin
    written = ring_q[0];
    if (inject[FIELD_CONTROL]) begin
      written.bit_period = write_data[25:16];
    end
    if (inject[FIELD_CARRIER_PHASE]) begin
      written.carrier_phase = write_data;
    end
    if (inject[FIELD_CARRIER_RATE]) begin
      written.carrier_rate = write_data;
    end
    if (inject[FIELD_CARRIER_ACCEL]) begin
      written.carrier_accel = write_data[23:0];
    end
    if (inject[FIELD_CODE_PHASE]) begin
      written.code_chip          = write_data[11:0];
      written.code_frac          = '0;
      written.bit_chips          = '0;
      written.bit_index          = '0;
      written.history            = '0;
      written.code_current_valid = 1'b0;
      written.code_next_valid    = 1'b0;
    end
    if (inject[FIELD_CODE_RATE]) begin
      written.code_rate = write_data;
    end
  end

  // -------------------------------------------------------- Fetched words ---
  // A code word fetched before a code phase write belongs to the old phase,
  // so the write discards it.
  always_comb begin
    taken = written;
    if (code_take & !inject[FIELD_CODE_PHASE]) begin
      if (!written.code_current_valid) begin
        taken.code_current       = code_word;
        taken.code_current_valid = 1'b1;
      end else begin
        taken.code_next       = code_word;
        taken.code_next_valid = 1'b1;
      end
    end
    if (command_take) begin
      taken.command_next       = command_word;
      taken.command_next_valid = 1'b1;
    end
  end

  // ---------------------------------------------------------- Slot update ---
  assign {frac_carry, frac_sum} = {1'b0, taken.code_frac} + {1'b0, taken.code_rate};

  // A slot waits only for the word that holds its updated chip, which is the
  // next word when the chip advance enters it. The missing word is fetched
  // from the tail in the same visit.
  assign at_code_end  = (taken.code_chip == FINAL_CHIP);
  assign word_cross   = frac_carry & ((&taken.code_chip[4:0]) | at_code_end);
  assign word_present = word_cross ? taken.code_next_valid : taken.code_current_valid;

  assign head_enable  = inject[FIELD_CONTROL] ? write_data[0] : enable_q[head];
  assign valid        = running & head_enable & word_present;
  assign chip_advance = valid & frac_carry;
  assign new_word     = valid & word_cross;
  assign bit_end      = chip_advance & (taken.bit_chips == taken.bit_period);
  assign word_end     = bit_end & (&taken.bit_index);

  always_comb begin
    updated = taken;

    // Carrier and code NCOs
    if (valid) begin
      updated.carrier_phase = taken.carrier_phase + taken.carrier_rate;
      updated.carrier_rate  = taken.carrier_rate + {{8{taken.carrier_accel[23]}}, taken.carrier_accel};
      updated.code_frac     = frac_sum;
    end

    // Chip and command bit count
    if (chip_advance) begin
      updated.code_chip = at_code_end ? '0 : taken.code_chip + 1'b1;
      updated.bit_chips = bit_end ? '0 : taken.bit_chips + 1'b1;
      updated.history   = {taken.history[1:0], last_chip_q[0]};
    end
    if (bit_end) begin
      updated.bit_index = taken.bit_index + 1'b1;
    end

    // Word changes
    if (new_word) begin
      updated.code_current    = taken.code_next;
      updated.code_next_valid = 1'b0;
    end
    if (word_end) begin
      updated.command_current       = taken.command_next;
      updated.command_current_valid = taken.command_next_valid;
      updated.command_next_valid    = 1'b0;
    end
  end

  // ----------------------------------------------------------------- Ring ---
  always_comb begin
    for (int i = 0; i < CHANNELS - 1; i++) begin
      ring_next[i] = ring_q[i + 1];
    end
    ring_next[TAIL] = updated;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_q         <= '0;
      slot_valid_q   <= 1'b0;
      slot_channel_q <= '0;
    end else begin
      ring_q         <= ring_next;
      slot_valid_q   <= valid;
      slot_channel_q <= head;
    end
  end

  // -------------------------------------------------------- T2: spreading ---
  // The spread chip of a slot enters a last_chip ring that starts at ring
  // position CHANNELS-2, in every slot, and a code phase write does not
  // clear it. Outside a continuous-wave pass an invalid slot either
  // recomputes the stored chip or follows a code phase write, and the first
  // valid slot after such a write cannot advance a chip (code_frac starts at
  // 0), so it overwrites last_chip before a history shift reads it.
  assign code_bit    = ring_q[TAIL].code_current[ring_q[TAIL].code_chip[4:0]];
  assign command_bit = ring_q[TAIL].command_current_valid &
                       ring_q[TAIL].command_current[ring_q[TAIL].bit_index];

  // ------------------------------------------------------ Continuous wave ---
  // The setting of a ring pass is taken on the edge that moves channel 0
  // into T1, one edge before channel 0's chip is stored. Channel
  // CHANNELS-1's chip of the pass is stored on the edge that takes the next
  // pass's setting, so it still sees the old one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_frame_q <= 1'b0;
    end else if (head == '0) begin
      cw_frame_q <= cw;
    end
  end

  // Every slot of a continuous-wave pass stores the +1 chip, valid or not
  assign spread_chip = (code_bit ^ command_bit) & !cw_frame_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_chip_q <= '0;
    end else begin
      last_chip_q <= {spread_chip, last_chip_q[CHANNELS-2:1]};
    end
  end

  // -------------------------------------------------------------- Lookups ---
  // The table lookups that load T5 read ring position CHANNELS-4, where the
  // slot's entry is in that cycle.
  assign lookup_phase = ring_q[LOOKUP].carrier_phase[31:24];
  assign lookup_index = {ring_q[LOOKUP].history, last_chip_q[LOOKUP], ring_q[LOOKUP].code_frac[31:29]};

  // ------------------------------------------------------ Channel enables ---
  // Kept beside the ring so that the status snapshot can read them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else if (inject[FIELD_CONTROL]) begin
      enable_q[head] <= write_data[0];
    end
  end

  assign tail_code_phase         = {ring_q[TAIL].code_chip, ring_q[TAIL].code_frac[31:28]};
  assign tail_code_current_valid = ring_q[TAIL].code_current_valid;
  assign tail_code_next_valid    = ring_q[TAIL].code_next_valid;
  assign tail_command_next_valid = ring_q[TAIL].command_next_valid;
  assign slot_valid              = slot_valid_q;
  assign slot_channel            = slot_channel_q;
  assign enables                 = enable_q;

endmodule
