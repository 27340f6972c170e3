// ----------------------------------------------------------------------------
// prut_bank_gate.sv
// Latch-based clock gate of one register bank
// ----------------------------------------------------------------------------

// The same cell as the datapath gate, kept apart under its own name so that
// the clock tree script can hang each bank gate from the ungated trunk.
module prut_bank_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_4 u_bank_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
