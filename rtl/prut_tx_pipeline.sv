// ----------------------------------------------------------------------------
// prut_tx_pipeline.sv
// Transmit slot pipeline from table lookup to the pins
// ----------------------------------------------------------------------------

module prut_tx_pipeline
  import prut_pkg::*;
  import prut_tx_pkg::*;
  import prut_tables_pkg::*;
(
  input  logic                 clk,
  input  logic                 gated_clk,
  input  logic                 rst_n,
  input  logic                 slot_valid,
  input  logic [HEAD_BITS-1:0] slot_channel,
  input  logic                 invert,
  input  logic [7:0]           lookup_phase,
  input  logic [6:0]           lookup_index,
  output logic [11:0]          tx_out_i,
  output logic [11:0]          tx_out_q,
  output logic [3:0]           tx_out_tag,
  output logic                 tx_out_valid
);

  // Stages T2 to T8 run on the gated clock with the channel ring, which
  // carries the slot's own fields up to T4. The output register (T9) runs on
  // the ungated clock. T8 holds zeros for every invalid slot, so the pins
  // show zeros while the gate is closed. The spectral inversion setting is
  // taken when channel 0 enters T8 and negates the quadrature output of the
  // whole frame in T9.

  logic [7:2]                valid_q;
  logic [7:2][HEAD_BITS-1:0] channel_q;
  logic signed [10:0]        pulse_q;
  logic signed [10:0]        cosine_q;
  logic signed [10:0]        sine_q;
  logic signed [12:0]        in_phase;
  logic signed [12:0]        quadrature;
  logic [11:0]               sample_in_phase_q;
  logic [11:0]               sample_quadrature_q;
  logic [3:0]                sample_tag_q;
  logic                      sample_valid_q;
  logic                      sample_invert_q;
  logic [11:0]               out_in_phase_q;
  logic [11:0]               out_quadrature_q;
  logic [3:0]                out_tag_q;
  logic                      out_valid_q;
  logic [11:0]               in_phase_limited;
  logic [11:0]               quadrature_limited;
  logic [11:0]               quadrature_out;

  // ----------------------------------------------------------- Slot flags ---
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= '0;
      channel_q <= '0;
    end else begin
      valid_q   <= {valid_q[6:2], slot_valid};
      channel_q <= {channel_q[6:2], slot_channel};
    end
  end

  // ---------------------------------------------------------- T5: lookups ---
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_q  <= '0;
      cosine_q <= '0;
      sine_q   <= '0;
    end else begin
      pulse_q  <= RRC_TABLE[lookup_index];
      cosine_q <= COS_TABLE[lookup_phase];
      sine_q   <= SIN_TABLE[lookup_phase];
    end
  end

  // ----------------------------------------- T6 to T7: rotation, rounding ---
  prut_tx_multiplier u_multiplier_in_phase (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .a      (pulse_q),
    .b      (cosine_q),
    .scaled (in_phase)
  );

  prut_tx_multiplier u_multiplier_quadrature (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .a      (pulse_q),
    .b      (sine_q),
    .scaled (quadrature)
  );

  // ------------------------------------------------------- T8: saturation ---
  always_comb begin
    in_phase_limited = in_phase[11:0];
    if (in_phase > 13'sd2047) begin
      in_phase_limited = 12'sd2047;
    end else if (in_phase < -13'sd2047) begin
      in_phase_limited = -12'sd2047;
    end
  end

  always_comb begin
    quadrature_limited = quadrature[11:0];
    if (quadrature > 13'sd2047) begin
      quadrature_limited = 12'sd2047;
    end else if (quadrature < -13'sd2047) begin
      quadrature_limited = -12'sd2047;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_in_phase_q   <= '0;
      sample_quadrature_q <= '0;
      sample_tag_q        <= '0;
      sample_valid_q      <= 1'b0;
    end else begin
      sample_in_phase_q   <= valid_q[7] ? in_phase_limited : '0;
      sample_quadrature_q <= valid_q[7] ? quadrature_limited : '0;
      sample_tag_q        <= valid_q[7] ? 4'(channel_q[7]) : '0;
      sample_valid_q      <= valid_q[7];
    end
  end

  // ---------------------------------------------------- Frame inversion ---
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_invert_q <= 1'b0;
    end else if (channel_q[7] == '0) begin
      sample_invert_q <= invert;
    end
  end

  // The sample is within -2047 to 2047, so its negation cannot overflow
  assign quadrature_out = sample_invert_q ? -sample_quadrature_q : sample_quadrature_q;

  // -------------------------------------------------- T9: output register ---
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_in_phase_q   <= '0;
      out_quadrature_q <= '0;
      out_tag_q        <= '0;
      out_valid_q      <= 1'b0;
    end else begin
      out_in_phase_q   <= sample_in_phase_q;
      out_quadrature_q <= quadrature_out;
      out_tag_q        <= sample_tag_q;
      out_valid_q      <= sample_valid_q;
    end
  end

  assign tx_out_i     = out_in_phase_q;
  assign tx_out_q     = out_quadrature_q;
  assign tx_out_tag   = out_tag_q;
  assign tx_out_valid = out_valid_q;

endmodule
