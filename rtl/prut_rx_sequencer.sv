// ----------------------------------------------------------------------------
// prut_rx_sequencer.sv
// Receive slot counter, run state and sample acceptance
// ----------------------------------------------------------------------------

module prut_rx_sequencer
  import prut_pkg::*;
  import prut_rx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 side_enable,
  input  logic                 rotation_request,
  input  logic [7:0]           rx_in_i,
  input  logic [7:0]           rx_in_q,
  input  logic                 rx_in_valid,
  input  logic [23:0]          frame_gray,
  output logic                 advance,
  output logic                 advance_next,
  output logic [SLOT_BITS-1:0] slot,
  output logic [SLOT_BITS-1:0] slot_next,
  output logic                 running,
  output logic                 sample_valid,
  output logic [7:0]           sample_i,
  output logic [7:0]           sample_q,
  output logic [23:0]          sample_frame,
  output logic [23:0]          last_sample_frame,
  output logic [7:0]           overruns
);

  localparam logic [SLOT_BITS-1:0] SLOT_LAST = SLOT_BITS'(SLOTS - 1);
  localparam logic [3:0]           GAP_SLOTS = 4'd15;

  logic                 input_valid_q;
  logic [7:0]           input_i_q;
  logic [7:0]           input_q_q;
  logic                 active_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic [3:0]           gap_q;
  logic                 pending_valid_q;
  logic [7:0]           pending_i_q;
  logic [7:0]           pending_q_q;
  logic [23:0]          pending_frame_q;
  logic                 held_valid_q;
  logic [7:0]           held_i_q;
  logic [7:0]           held_q_q;
  logic [23:0]          held_frame_q;
  logic [23:0]          last_frame_q;
  logic [23:0]          frame_sync;
  logic [23:0]          frame_binary;
  logic [7:0]           overruns_q;
  logic                 active_next;
  logic                 round_start;
  logic                 accept;
  logic                 overrun;

  // --------------------------------------------------------------- Samples ---
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      input_i_q     <= '0;
      input_q_q     <= '0;
    end else begin
      input_valid_q <= rx_in_valid;
      input_i_q     <= rx_in_i;
      input_q_q     <= rx_in_q;
    end
  end

  // ------------------------------------------------------------- Run state ---
  // The side runs while it is enabled. Once the enable falls, the ring turns
  // until a round with no sample held or waiting has passed, which drains
  // the slot pipeline, and stops with channel 0 at the head. A channel write
  // to the stopped side turns it for one round.
  always_comb begin
    if (!active_q) begin
      active_next = side_enable | rotation_request;
    end else if (slot_q == SLOT_LAST) begin
      active_next = side_enable | held_valid_q | pending_valid_q | rotation_request;
    end else begin
      active_next = 1'b1;
    end
  end

  assign slot_next   = active_q ? slot_q + 1'b1 : '0;
  assign round_start = active_next & (slot_next == '0);
  assign running     = side_enable & active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      slot_q   <= '0;
    end else begin
      active_q <= active_next;
      slot_q   <= slot_next;
    end
  end

  // The ring holds in the idle slots above the last channel
  if (CHANNELS < SLOTS) begin : g_idle_slots
    assign advance      = active_q & (slot_q < SLOT_BITS'(CHANNELS));
    assign advance_next = active_next & (slot_next < SLOT_BITS'(CHANNELS));
  end else begin : g_no_idle_slots
    assign advance      = active_q;
    assign advance_next = active_next;
  end

  // ------------------------------------------------------------ Acceptance ---
  // gap_q counts down the cycles that must still pass after an accepted
  // sample, so 0 means that at least 16 have passed.
  assign accept  = input_valid_q & running & (gap_q == '0);
  assign overrun = input_valid_q & running & (gap_q != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_q <= '0;
    end else if (accept) begin
      gap_q <= GAP_SLOTS;
    end else if (gap_q != '0) begin
      gap_q <= gap_q - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overruns_q <= '0;
    end else if (overrun & (overruns_q != 8'hFF)) begin
      overruns_q <= overruns_q + 1'b1;
    end
  end

  // ----------------------------------------------------------- Frame count ---
  // The transmit frame count is taken with each accepted sample, so its lag
  // behind the sample's arrival is the synchronizer's alone and the wait for
  // the round does not enter the range.
  prut_sync2 #(
    .WIDTH (24)
  ) u_frame_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_gray),
    .q     (frame_sync)
  );

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      frame_binary[i] = ^(frame_sync >> i);
    end
  end

  // ------------------------------------------------------- Held sample ---
  // An accepted sample waits for the next round and is held through it.
  // Accepted samples are at least a round apart, so at most one waits. The
  // frame count of the last round's sample is kept for the channels that
  // dump it after the next round has begun.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      pending_i_q     <= '0;
      pending_q_q     <= '0;
      pending_frame_q <= '0;
      held_valid_q    <= 1'b0;
      held_i_q        <= '0;
      held_q_q        <= '0;
      held_frame_q    <= '0;
      last_frame_q    <= '0;
    end else if (round_start) begin
      pending_valid_q <= 1'b0;
      held_valid_q    <= accept | pending_valid_q;
      held_i_q        <= accept ? input_i_q : pending_i_q;
      held_q_q        <= accept ? input_q_q : pending_q_q;
      held_frame_q    <= accept ? frame_binary : pending_frame_q;
      last_frame_q    <= held_frame_q;
    end else if (accept) begin
      pending_valid_q <= 1'b1;
      pending_i_q     <= input_i_q;
      pending_q_q     <= input_q_q;
      pending_frame_q <= frame_binary;
    end
  end

  // --------------------------------------------------------------- Outputs ---
  assign slot              = slot_q;
  assign sample_valid      = held_valid_q;
  assign sample_i          = held_i_q;
  assign sample_q          = held_q_q;
  assign sample_frame      = held_frame_q;
  assign last_sample_frame = last_frame_q;
  assign overruns          = overruns_q;

endmodule
