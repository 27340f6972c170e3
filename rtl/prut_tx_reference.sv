// ----------------------------------------------------------------------------
// prut_tx_reference.sv
// Epoch reference latch for the range
// ----------------------------------------------------------------------------

module prut_tx_reference
  import prut_pkg::*;
  import prut_tx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    epoch_accept,
  input  logic                    epoch_frame,
  input  logic [23:0]             frame_next,
  input  logic [HEAD_BITS-1:0]    slot_channel,
  input  logic [15:0]             tail_phase,
  output logic                    ref_toggle,
  output logic [23:0]             ref_frame,
  output logic [CHANNELS*16-1:0]  ref_phase,
  output logic                    ref_valid
);

  // Each channel's code phase is taken from the tail (T1) during the epoch
  // frame. The toggle flips one cycle after the last phase is written, and at
  // least a frame passes before the next epoch frame rewrites the data, far
  // longer than the receive side takes to sample them.

  logic                          capture_q;
  logic                          send_q;
  logic                          toggle_q;
  logic                          valid_q;
  logic [23:0]                   frame_q;
  logic [CHANNELS-1:0][15:0]     phase_q;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= '0;
    end else if (epoch_accept) begin
      frame_q <= frame_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else if (capture_q) begin
      phase_q[slot_channel] <= tail_phase;
    end
  end

  assign ref_toggle = toggle_q;
  assign ref_frame  = frame_q;
  assign ref_phase  = phase_q;
  assign ref_valid  = valid_q;

endmodule
