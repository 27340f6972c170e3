// ----------------------------------------------------------------------------
// prut_revision.sv
// Revision byte of ID from metal-programmable tie cells
// ----------------------------------------------------------------------------

// Each bit is the HI or LO output of its own tie cell, so that a revision
// change is one metal connection per bit. The cells are kept by synthesis
// and layout, and the ring reads their outputs as signals.
module prut_revision (
  output logic [7:0] revision
);

  // Revision 0x30
  sky130_fd_sc_hd__conb_1 u_bit0 (.HI(), .LO(revision[0]));
  sky130_fd_sc_hd__conb_1 u_bit1 (.HI(), .LO(revision[1]));
  sky130_fd_sc_hd__conb_1 u_bit2 (.HI(), .LO(revision[2]));
  sky130_fd_sc_hd__conb_1 u_bit3 (.HI(), .LO(revision[3]));
  sky130_fd_sc_hd__conb_1 u_bit4 (.HI(revision[4]), .LO());
  sky130_fd_sc_hd__conb_1 u_bit5 (.HI(revision[5]), .LO());
  sky130_fd_sc_hd__conb_1 u_bit6 (.HI(), .LO(revision[6]));
  sky130_fd_sc_hd__conb_1 u_bit7 (.HI(), .LO(revision[7]));

endmodule
