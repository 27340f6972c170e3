// ----------------------------------------------------------------------------
// prut_bank_gate.sv
// Register-bank clock gate on the inverted clock
// ----------------------------------------------------------------------------

// The gate works on the inverted clock, so the bank clock rests high while
// the enable is low. The layout puts the gate on the third inverter of the
// ungated trunk in place of the input inverter, and the output inverter
// becomes the bank's tap, so a bank path has the stages and the polarity of
// a path behind the datapath gate. The enable is latched at the falling
// edge of clk and the bank loads at the next rising edge.
module prut_bank_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic clk_n;
  logic gclk_n;

  sky130_fd_sc_hd__clkinv_1 u_bank_input (
    .A (clk),
    .Y (clk_n)
  );

  sky130_fd_sc_hd__sdlclkp_4 u_bank_cell (
    .CLK  (clk_n),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk_n)
  );

  sky130_fd_sc_hd__clkinv_4 u_bank_output (
    .A (gclk_n),
    .Y (gclk)
  );

endmodule
