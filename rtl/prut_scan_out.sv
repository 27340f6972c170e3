// ----------------------------------------------------------------------------
// prut_scan_out.sv
// Scan output gating by scan enable
// ----------------------------------------------------------------------------

module prut_scan_out #(
  parameter int CHAINS = 32
) (
  input  logic              scan_en,
  output logic [CHAINS-1:0] scan_out
);

  // Input B is tied low here. Scan stitching reconnects it to the last
  // flip-flop of the chain, so the gate cells must stay as instantiated.
  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    sky130_fd_sc_hd__and2_1 u_gate (
      .A (scan_en),
      .B (1'b0),
      .X (scan_out[k])
    );
  end

endmodule
