// ----------------------------------------------------------------------------
// sky130_fd_sc_hd__conb_1.sv
// Tie cell model for the two-state simulator
// ----------------------------------------------------------------------------

// The kit's model drives its outputs from pullup and pulldown primitives,
// which the two-state simulator reads as 0 on both, so the revision cells
// would read 0x00. This model drives the constants outright.
module sky130_fd_sc_hd__conb_1 (
  output wire HI,
  output wire LO
);

  assign HI = 1'b1;
  assign LO = 1'b0;

endmodule
