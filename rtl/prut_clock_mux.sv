// ----------------------------------------------------------------------------
// prut_clock_mux.sv
// Two-input clock multiplexer
// ----------------------------------------------------------------------------

module prut_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  // The cell is not glitch-free. The select may change only while both
  // clocks are low. The 8x cell is used because its rising output at ss is
  // about 0.07 ns earlier than that of mux2_4, even on a light load.
  sky130_fd_sc_hd__mux2_8 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk)
  );

endmodule
