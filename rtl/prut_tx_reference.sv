// ----------------------------------------------------------------------------
// prut_tx_reference.sv
// Epoch reference latch and stale marks for the range
// ----------------------------------------------------------------------------

module prut_tx_reference
  import prut_pkg::*;
  import prut_tx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    running,
  input  logic                    epoch_accept,
  input  logic                    epoch_frame,
  input  logic [23:0]             frame_next,
  input  logic [HEAD_BITS-1:0]    head,
  input  logic                    code_phase_write,
  input  logic                    slot_valid,
  input  logic [HEAD_BITS-1:0]    slot_channel,
  input  logic [15:0]             tail_phase,
  output logic                    ref_toggle,
  output logic [23:0]             ref_frame,
  output logic [CHANNELS*16-1:0]  ref_phase,
  output logic [CHANNELS-1:0]     ref_channel_ok,
  output logic                    ref_valid,
  output logic [CHANNELS-1:0]     stale
);

  // Each channel's code phase is taken from the tail (T1) during the epoch
  // frame. The toggle flips one cycle after the last phase is written, and at
  // least a frame passes before the next epoch frame rewrites the data, far
  // longer than the receive side takes to sample them. The frame count and
  // each channel's phase load through clock gates of their own, because
  // capture writes one channel a cycle.

  logic                          capture_q;
  logic                          send_q;
  logic                          toggle_q;
  logic                          valid_q;
  logic                          slot_running_q;
  logic [23:0]                   frame_q;
  logic [CHANNELS-1:0]           clean_q;
  logic [CHANNELS-1:0]           stale_q;
  logic [CHANNELS-1:0]           channel_ok_q;
  logic [CHANNELS-1:0][15:0]     phases;
  logic [CHANNELS-1:0]           captured;
  logic [CHANNELS-1:0]           moved;
  logic                          frame_clk;
  logic [CHANNELS-1:0]           phase_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      send_q    <= 1'b0;
      toggle_q  <= 1'b0;
      valid_q   <= 1'b0;
    end else begin
      capture_q <= epoch_frame;
      send_q    <= capture_q & !epoch_frame;
      if (send_q) begin
        toggle_q <= !toggle_q;
        valid_q  <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------ Frame count ---
  prut_bank_gate u_frame_gate (
    .clk         (clk),
    .enable      (epoch_accept),
    .test_enable (test_mode),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= '0;
    end else begin
      frame_q <= frame_next;
    end
  end

  // ----------------------------------------------------------------- Phases ---
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    logic [15:0] phase_q;

    assign captured[c] = capture_q & (slot_channel == HEAD_BITS'(c));

    prut_bank_gate u_phase_gate (
      .clk         (clk),
      .enable      (captured[c]),
      .test_enable (test_mode),
      .gclk        (phase_clk[c])
    );

    always_ff @(posedge phase_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        phase_q <= '0;
      end else begin
        phase_q <= tail_phase;
      end
    end

    assign phases[c] = phase_q;
  end

  // ------------------------------------------------------------ Stale marks ---
  // A channel leaves the line of its reference when its code phase is
  // written, when its slot in a running frame is invalid (channel disabled
  // or code word missing), and in every cycle in which the side does not run
  // (drain frame, stopped, waiting for an epoch). The slot and the capture
  // are seen at T1, so slot_running_q is running delayed to T1. A capture
  // wins over a move in its own cycle, because the captured phase already
  // holds that slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_running_q <= 1'b0;
    end else begin
      slot_running_q <= running;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_mark
    assign moved[c] = !slot_running_q |
                      ((slot_channel == HEAD_BITS'(c)) & !slot_valid) |
                      (code_phase_write & (head == HEAD_BITS'(c)));
  end

  // A mark stays set until a reference captured after it is sent. The
  // receive side takes the reference two stages after the mark has fallen,
  // so it never pairs the old reference with a cleared mark.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean_q      <= '0;
      stale_q      <= '1;
      channel_ok_q <= '0;
    end else begin
      clean_q <= captured | (clean_q & ~moved);
      stale_q <= moved | (stale_q & ~({CHANNELS{send_q}} & clean_q));
      if (send_q) begin
        channel_ok_q <= clean_q & ~moved;
      end
    end
  end

  assign ref_toggle     = toggle_q;
  assign ref_frame      = frame_q;
  assign ref_phase      = phases;
  assign ref_channel_ok = channel_ok_q;
  assign ref_valid      = valid_q;
  assign stale          = stale_q;

endmodule
