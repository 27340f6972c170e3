// ----------------------------------------------------------------------------
// prut_rcg_tb_pkg.sv
// Flit type, register map and formatting for prut_rcg_tb
// ----------------------------------------------------------------------------

package prut_rcg_tb_pkg;

  import prut_pkg::*;

  typedef struct packed {
    bit        valid;
    bit        write;
    bit        done;
    bit        error;
    bit [15:0] addr;
    bit [31:0] data;
  } flit_t;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [15:0] ID_ADDR         = 16'h0000;
  localparam bit [15:0] STATUS_ADDR     = 16'h0001;
  localparam bit [15:0] TX_STATUS_ADDR  = 16'h0002;
  localparam bit [15:0] RX_STATUS_ADDR  = 16'h0003;
  localparam bit [15:0] DUMP_BANK_ADDR  = 16'h0004;
  localparam bit [15:0] RLOG_COUNT_ADDR = 16'h0005;
  localparam bit [15:0] TX_CONTROL_ADDR = 16'h0100;
  localparam bit [15:0] RX_CONTROL_ADDR = 16'h0180;
  localparam bit [15:0] TX_CHANNEL_BASE = 16'h0200;
  localparam bit [15:0] RX_CHANNEL_BASE = 16'h0300;
  localparam bit [15:0] COMMAND_BASE    = 16'h0400;
  localparam bit [15:0] CODE_BASE       = 16'h1000;
  localparam bit [15:0] DUMP_BASE       = 16'h2000;
  localparam bit [15:0] RLOG_BASE       = 16'h2100;
  localparam bit [15:0] WINDOW_END      = 16'h4000;

  localparam bit [7:0]  ID_REVISION = 8'h30;
  localparam bit [31:0] ID_VALUE    = {16'h5052, 8'(CHANNELS), ID_REVISION};

  // STATUS bits
  localparam int TX_WRITE_LOST = 0;
  localparam int RX_WRITE_LOST = 1;
  localparam int TX_IN_RESET   = 2;
  localparam int RX_IN_RESET   = 3;
  localparam int TX_RUNNING    = 4;
  localparam int RX_RUNNING    = 5;
  localparam int TX_BUSY       = 6;
  localparam int RX_BUSY       = 7;

  // Outcome of an access by address alone
  localparam int ACCESS_PASS      = 0;   // not served
  localparam int ACCESS_UNDECODED = 1;
  localparam int ACCESS_WRONG_WAY = 2;
  localparam int ACCESS_DECODED   = 3;

  function automatic int access_kind(bit write, bit [15:0] addr);
    int offset;
    int channel;
    if (addr >= WINDOW_END) return ACCESS_PASS;
    if (addr <= RLOG_COUNT_ADDR) begin
      if (addr == STATUS_ADDR) return ACCESS_DECODED;
      return write ? ACCESS_WRONG_WAY : ACCESS_DECODED;
    end
    if (addr == TX_CONTROL_ADDR || addr == RX_CONTROL_ADDR) return write ? ACCESS_DECODED : ACCESS_WRONG_WAY;
    if (addr >= TX_CHANNEL_BASE && addr < RX_CHANNEL_BASE) begin
      offset  = addr - TX_CHANNEL_BASE;
      channel = offset / 8;
      if (channel >= CHANNELS || offset % 8 > 5) return ACCESS_UNDECODED;
      return write ? ACCESS_DECODED : ACCESS_WRONG_WAY;
    end
    if (addr >= RX_CHANNEL_BASE && addr < COMMAND_BASE) begin
      offset  = addr - RX_CHANNEL_BASE;
      channel = offset / 8;
      if (channel >= CHANNELS || offset % 8 > 4) return ACCESS_UNDECODED;
      return write ? ACCESS_DECODED : ACCESS_WRONG_WAY;
    end
    if (addr >= COMMAND_BASE && addr < COMMAND_BASE + CHANNELS) return ACCESS_DECODED;
    if (addr >= CODE_BASE && addr < CODE_BASE + 128 * CHANNELS) return write ? ACCESS_DECODED : ACCESS_WRONG_WAY;
    if (addr >= DUMP_BASE && addr < RLOG_BASE + 256) return write ? ACCESS_WRONG_WAY : ACCESS_DECODED;
    return ACCESS_UNDECODED;
  endfunction

  // ==========================================================================
  // Reset release checks
  // ==========================================================================

  // Counted by the register checkers that an RTL build binds into the
  // design. A build without them leaves release_checkers at 0.
  int release_checkers = 0;
  int release_checks   = 0;
  int release_failures = 0;
  int release_waiting  = 0;

  // ==========================================================================
  // Design probes
  // ==========================================================================

  // Counted by the probes that an RTL build binds into the design. A build
  // without them leaves every count at 0.
  int code_port_probes = 0;
  int turn_probes      = 0;
  int slot_probes      = 0;
  int spread_probes    = 0;

  // Miss lines that a probe writes, counted by the bench
  string probe_misses [$];
  event  probe_missed;

  // Port 0 of the code macros
  typedef struct {
    int       memory;
    realtime  presented;
    bit       write;
    bit [8:0] address;
  } code_request_t;

  bit            code_port_watch_on  = 1'b0;
  int            code_port_edges     = 0;
  bit            code_request_log_on = 1'b0;
  code_request_t code_requests [$];
  event          code_copy_request;
  int            code_copies         = 0;
  logic [31:0]   code_copy [4][512];

  // Pulses of the transmit datapath clock
  bit      turn_watch_on = 1'b0;
  realtime turn_pulse_times [$];

  // Slots of one receive channel that hold a sample
  bit      slot_watch_on      = 1'b0;
  int      slot_watch_channel = 0;
  int      slots_valid        = 0;
  realtime slot_losses [$];
  event    slot_lost;

  // Range-log Gray count held and cleared in two steps around an rx reset
  bit [7:0] spread_word     = '0;
  bit [7:0] spread_first    = '0;
  event     spread_request;
  int       spreads_applied = 0;

  // ==========================================================================
  // Formatting
  // ==========================================================================

  // Five significant digits, fixed point
  function automatic string significant5(real value);
    real magnitude;
    magnitude = (value < 0.0) ? -value : value;
    if (magnitude >= 10000.0) return $sformatf("%.0f", value);
    if (magnitude >= 1000.0)  return $sformatf("%.1f", value);
    if (magnitude >= 100.0)   return $sformatf("%.2f", value);
    if (magnitude >= 10.0)    return $sformatf("%.3f", value);
    return $sformatf("%.4f", value);
  endfunction

endpackage
