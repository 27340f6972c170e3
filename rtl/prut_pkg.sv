// ----------------------------------------------------------------------------
// prut_pkg.sv
// Block parameters shared by every unit
// ----------------------------------------------------------------------------

package prut_pkg;

  // Size
  localparam int CHANNELS     = 16;
  localparam int SCAN_CHAINS  = 40;

  // Code and command
  localparam int CODE_CHIPS   = 4092;
  localparam int CODE_WORDS   = 128;
  localparam int COMMAND_WORDS = 32;

  // Ring
  localparam int RING_LATENCY = 6;

  // Internal reset stretch, at least 400 ns in every domain
  localparam int TX_RESET_STRETCH   = 33;
  localparam int RX_RESET_STRETCH   = 31;
  localparam int RING_RESET_STRETCH = 8;

endpackage
