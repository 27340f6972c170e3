// ----------------------------------------------------------------------------
// prut_tx_control.sv
// Transmit side state, epoch alignment and frame count
// ----------------------------------------------------------------------------

module prut_tx_control
  import prut_pkg::*;
  import prut_tx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 epoch_in,
  input  logic                 side_enable,
  input  logic                 rotation_request,
  output logic                 advance,
  output logic                 advance_next,
  output logic [HEAD_BITS-1:0] head,
  output logic [HEAD_BITS-1:0] head_next,
  output logic                 running,
  output logic                 epoch_accept,
  output logic                 epoch_frame,
  output logic [23:0]          frame_next,
  output logic [23:0]          frame_gray,
  output logic [7:0]           misaligned
);

  typedef enum logic [1:0] {
    STOPPED  = 2'd0,
    WAITING  = 2'd1,
    RUNNING  = 2'd2,
    DRAINING = 2'd3
  } side_state_t;

  localparam logic [HEAD_BITS-1:0] SLOT_LAST    = HEAD_BITS'(CHANNELS - 1);
  localparam logic [HEAD_BITS-1:0] SLOT_ALIGNED = HEAD_BITS'(CHANNELS - 2);
  localparam logic [2:0]           SPACING_MET  = 3'd7;

  side_state_t          state_q;
  side_state_t          state_next;
  logic                 epoch_q;
  logic                 epoch_last_q;
  logic                 first_q;
  logic                 later_q;
  logic                 start_wait_q;
  logic                 rotating_q;
  logic                 advance_q;
  logic [HEAD_BITS-1:0] head_q;
  logic [HEAD_BITS-1:0] slot_q;
  logic [23:0]          frame_q;
  logic [22:0]          frame_gray_q;
  logic [2:0]           spacing_q;
  logic                 epoch_frame_q;
  logic [7:0]           misaligned_q;
  logic                 epoch_rise;
  logic                 frame_end;
  logic                 aligned;
  logic                 waiting;
  logic                 accept_first;
  logic                 accept_later;
  logic                 realign;
  logic                 start_pending;
  logic                 ring_ready;
  logic                 start;
  logic                 accept;
  logic                 stopped;
  logic                 rotation_start;
  logic                 rotating_next;

  // ---------------------------------------------------------------- Epoch ---
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_q      <= 1'b0;
      epoch_last_q <= 1'b0;
    end else begin
      epoch_q      <= epoch_in;
      epoch_last_q <= epoch_q;
    end
  end

  assign epoch_rise = epoch_q & !epoch_last_q;
  assign frame_end  = (slot_q == SLOT_LAST);

  // The first epoch is taken whenever the side is enabled and not running,
  // also while a rotation or the drain frame turns the ring. A later epoch
  // is taken only two cycles before a frame boundary and at least 8 frames
  // after the last one taken.
  assign waiting      = side_enable & (state_q != RUNNING) & !start_pending;
  assign aligned      = (slot_q == SLOT_ALIGNED) & (spacing_q == SPACING_MET);
  assign accept_first = epoch_rise & waiting;
  assign accept_later = epoch_rise & (state_q == RUNNING) & aligned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      later_q <= 1'b0;
    end else begin
      first_q <= accept_first;
      later_q <= accept_later;
    end
  end

  assign realign = first_q | later_q;

  // ---------------------------------------------------------- Frame start ---
  // Frame 0 starts at the first boundary of the epoch's frame grid at which
  // the ring stands with channel 0 at its head. A rotation or a drain frame
  // reaches channel 0 only at the end of its turn. A pending start is kept
  // even if the enable falls meanwhile.
  assign start_pending = first_q | start_wait_q;
  assign ring_ready    = !advance_q | (head_q == SLOT_LAST);
  assign start         = start_pending & (realign | frame_end) & ring_ready;
  assign accept        = start | later_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_wait_q <= 1'b0;
    end else begin
      start_wait_q <= start_pending & !start;
    end
  end

  // ----------------------------------------------------------- Side state ---
  always_comb begin
    state_next = state_q;
    case (state_q)
      STOPPED: begin
        if (start) begin
          state_next = RUNNING;
        end else if (side_enable) begin
          state_next = WAITING;
        end
      end
      WAITING: begin
        if (start) begin
          state_next = RUNNING;
        end else if (!side_enable & !start_pending) begin
          state_next = STOPPED;
        end
      end
      RUNNING: begin
        if (frame_end & !side_enable) begin
          state_next = DRAINING;
        end
      end
      DRAINING: begin
        if (start) begin
          state_next = RUNNING;
        end else if (head_q == SLOT_LAST) begin
          state_next = STOPPED;
        end
      end
    endcase
  end

  // ------------------------------------------------------- Write rotation ---
  // A channel write to a stopped side turns the ring once, from channel 0
  // back to channel 0. It never starts while a frame start is pending, so a
  // write that comes then waits for its channel's slot.
  assign stopped        = (state_q == STOPPED) | (state_q == WAITING);
  assign rotation_start = rotation_request & stopped & !rotating_q & !accept_first & !start_pending;
  assign rotating_next  = rotation_start | (rotating_q & (head_q != SLOT_LAST));

  // ------------------------------------------------------------ Ring head ---
  assign advance_next = (state_next == RUNNING) | (state_next == DRAINING) | rotating_next;
  assign head_next    = !advance_q ? head_q : (head_q == SLOT_LAST) ? '0 : head_q + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q    <= STOPPED;
      rotating_q <= 1'b0;
      advance_q  <= 1'b0;
      head_q     <= '0;
    end else begin
      state_q    <= state_next;
      rotating_q <= rotating_next;
      advance_q  <= advance_next;
      head_q     <= head_next;
    end
  end

  // ------------------------------------------------- Slot and frame count ---
  // The slot counter runs from reset. A taken epoch realigns it so that a
  // frame starts two edges later, which may cut that frame short. The drain
  // frame ends on the ring head instead, because a first epoch can realign
  // the counter inside it.
  assign frame_next = frame_q + 24'(frame_end | realign);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q       <= '0;
      frame_q      <= '0;
      frame_gray_q <= '0;
    end else begin
      slot_q       <= (frame_end | realign) ? '0 : slot_q + 1'b1;
      frame_q      <= frame_next;
      frame_gray_q <= frame_next[22:0] ^ frame_next[23:1];
    end
  end

  // ---------------------------------------------------------- Epoch frame ---
  // Epoch spacing counts from the realignment, and the epoch frame is the
  // frame that starts at the taken boundary.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_q <= '0;
    end else if (realign) begin
      spacing_q <= '0;
    end else if (frame_end) begin
      spacing_q <= spacing_q + 3'(spacing_q != SPACING_MET);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_frame_q <= 1'b0;
    end else if (accept) begin
      epoch_frame_q <= 1'b1;
    end else if (frame_end) begin
      epoch_frame_q <= 1'b0;
    end
  end

  // ---------------------------------------------------- Misaligned epochs ---
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      misaligned_q <= '0;
    end else if (epoch_rise & (state_q == RUNNING) & !aligned & (misaligned_q != 8'hFF)) begin
      misaligned_q <= misaligned_q + 1'b1;
    end
  end

  assign advance      = advance_q;
  assign head         = head_q;
  assign running      = (state_q == RUNNING);
  assign epoch_accept = accept;
  assign epoch_frame  = epoch_frame_q;
  assign frame_gray   = {frame_q[23], frame_gray_q};
  assign misaligned   = misaligned_q;

endmodule
