// ----------------------------------------------------------------------------
// prut_ring.sv
// Register ring stations of the ring domain
// ----------------------------------------------------------------------------

module prut_ring
  import prut_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Ring input
  input  logic                  ring_in_valid,
  input  logic                  ring_in_write,
  input  logic [15:0]           ring_in_addr,
  input  logic [31:0]           ring_in_data,
  input  logic                  ring_in_done,
  input  logic                  ring_in_error,

  // Ring output
  output logic                  ring_out_valid,
  output logic                  ring_out_write,
  output logic [15:0]           ring_out_addr,
  output logic [31:0]           ring_out_data,
  output logic                  ring_out_done,
  output logic                  ring_out_error,

  // In-reset flags of the other domains
  input  logic                  tx_in_reset,
  input  logic                  rx_in_reset,

  // Posted writes
  output logic                  tx_req_toggle,
  output logic [15:0]           tx_req_addr,
  output logic [31:0]           tx_req_data,
  input  logic                  tx_ack_toggle,
  output logic                  rx_req_toggle,
  output logic [15:0]           rx_req_addr,
  output logic [31:0]           rx_req_data,
  input  logic                  rx_ack_toggle,

  // Status snapshots; bits that carry no field are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  tx_snap_toggle,
  input  logic [32:0]           tx_snap_data,
  output logic                  tx_snap_ack,
  input  logic                  rx_snap_toggle,
  input  logic [32:0]           rx_snap_data,
  output logic                  rx_snap_ack,
  /* verilator lint_on UNUSEDSIGNAL */

  // Command memory port 0 and pointers
  output logic                  cmd_en0,
  output logic                  cmd_we0,
  output logic [8:0]            cmd_addr0,
  output logic [31:0]           cmd_wdata0,
  output logic [CHANNELS*6-1:0] cmd_wr_ptr_gray,
  input  logic [CHANNELS*6-1:0] cmd_rd_ptr_gray,

  // Dump and range-log memory port 1
  output logic                  dump_en1,
  output logic [7:0]            dump_addr1,
  input  logic [31:0]           dump_rdata1,
  output logic                  rlog_en1,
  output logic [7:0]            rlog_addr1,
  input  logic [31:0]           rlog_rdata1,

  // Receive status; bank bits above CHANNELS are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           dump_bank,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]            rlog_count_gray
);

  // --------------------------------------------------------------------------
  // Flit stages
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [15:0] addr;
    logic [31:0] data;
    logic        done;
    logic        error;
  } flit_t;

  localparam int LAST_STAGE = RING_LATENCY - 1;

  // Stage 0 samples the pins, stages 1 to 5 follow, and the exit register
  // drives the east pins, so a flit sampled at edge k leaves at edge k + 6.
  logic        entry_live_q;
  logic        entry_valid_q;
  logic        entry_write_q;
  logic        entry_done_q;
  logic        entry_error_q;
  logic [15:0] entry_addr_q;
  logic [31:0] entry_data_q;
  flit_t       flit_entry;
  flit_t       flit_q [1:LAST_STAGE];
  flit_t       flit_exit_q;
  flit_t       flit_served;
  logic        memory_read_q [1:2];

  // --------------------------------------------------------------------------
  // Domain state
  // --------------------------------------------------------------------------

  localparam int TX_SHADOW_WIDTH = CHANNELS + 10;
  localparam int RX_SHADOW_WIDTH = CHANNELS + 17;

  logic                       tx_in_reset_sync;
  logic                       rx_in_reset_sync;
  logic                       tx_busy;
  logic                       rx_busy;
  logic                       tx_lost;
  logic                       rx_lost;
  logic                       tx_accepted;
  logic                       rx_accepted;
  logic                       push_accepted;
  logic [5:0]                 push_waiting;
  logic [TX_SHADOW_WIDTH-1:0] tx_shadow;
  logic [RX_SHADOW_WIDTH-1:0] rx_shadow;
  logic [CHANNELS-1:0]        dump_bank_sync;
  logic [CHANNELS-1:0]        tx_enable_posted;
  logic [CHANNELS-1:0]        rx_enable_posted;
  logic [CHANNELS-1:0]        tx_posted;
  logic [CHANNELS-1:0]        rx_posted;
  logic [7:0]                 rlog_gray_sync;
  logic [7:0]                 rlog_gray_q;
  logic [7:0]                 rlog_count;

  // --------------------------------------------------------------------------
  // Entry stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_live_q  <= 1'b0;
      entry_valid_q <= 1'b0;
      entry_write_q <= 1'b0;
      entry_done_q  <= 1'b0;
      entry_error_q <= 1'b0;
    end else begin
      entry_live_q  <= 1'b1;
      entry_valid_q <= ring_in_valid;
      entry_write_q <= ring_in_write;
      entry_done_q  <= ring_in_done;
      entry_error_q <= ring_in_error;
    end
  end

  // Address and data have no reset, because they drive the command memory's
  // write port, whose inputs must change only at clock edges. The flit reads
  // them as 0 until the first edge after a reset, so a flit sampled in reset
  // leaves as 0.
  always_ff @(posedge clk) begin
    entry_addr_q <= ring_in_addr;
    entry_data_q <= ring_in_data;
  end

  assign flit_entry = '{valid: entry_valid_q,
                        write: entry_write_q,
                        addr:  entry_live_q ? entry_addr_q : 16'h0000,
                        data:  entry_live_q ? entry_data_q : 32'h0000_0000,
                        done:  entry_done_q,
                        error: entry_error_q};

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic [15:0] addr;
  logic [31:0] data;
  logic        served;
  logic        read;
  logic        write;
  logic        local_space;
  logic        tx_control;
  logic        rx_control;
  logic        tx_channel_space;
  logic        rx_channel_space;
  logic        command_space;
  logic        code_space;
  logic        dump_space;
  logic        rlog_space;
  logic        channel_ok;
  logic        command_ok;
  logic        code_ok;
  logic        phase_too_large;
  logic [2:0]  index;
  logic [15:0] enabled_any;
  logic        code_channel_enabled;

  assign addr   = flit_entry.addr;
  assign data   = flit_entry.data;
  assign served = flit_entry.valid & !flit_entry.done & (addr[15:14] == 2'b00);
  assign read   = served & !flit_entry.write;
  assign write  = served & flit_entry.write;
  assign index  = addr[2:0];

  // Windows
  assign local_space      = addr[13:3] == 11'h000;
  assign tx_control       = addr[13:0] == 14'h0100;
  assign rx_control       = addr[13:0] == 14'h0180;
  assign tx_channel_space = addr[13:8] == 6'h02;
  assign rx_channel_space = addr[13:8] == 6'h03;
  assign command_space    = addr[13:8] == 6'h04;
  assign code_space       = addr[13:12] == 2'b01;
  assign dump_space       = addr[13:8] == 6'h20;
  assign rlog_space       = addr[13:8] == 6'h21;

  // Channel range
  assign channel_ok = addr[7:3] < 5'(CHANNELS);
  assign command_ok = addr[7:0] < 8'(CHANNELS);
  assign code_ok    = addr[11:7] < 5'(CHANNELS);

  // A code phase of 4092 or more is refused as a whole 32-bit value
  assign phase_too_large = data >= 32'(CODE_CHIPS);

  // Code loads need the channel disabled on both sides, counting enables
  // that the ring has posted and the snapshots may not show yet
  assign enabled_any          = 16'(tx_shadow[CHANNELS-1:0] | rx_shadow[CHANNELS-1:0] | tx_posted | rx_posted);
  assign code_channel_enabled = enabled_any[addr[10:7]];

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  logic tx_request;
  logic rx_request;
  logic push_request;
  logic status_write;
  logic write_ok;
  logic read_ok;
  logic register_read;
  logic memory_read;

  assign tx_request = write & (tx_control
                             | (tx_channel_space & channel_ok & (index <= 3'd5)
                                & !((index == 3'd4) & phase_too_large)));

  assign rx_request = write & (rx_control
                             | (rx_channel_space & channel_ok & (index <= 3'd4)
                                & !((index == 3'd3) & phase_too_large))
                             | (code_space & code_ok & !code_channel_enabled));

  assign push_request = write & command_space & command_ok;
  assign status_write = write & local_space & (index == 3'd1);

  assign write_ok      = status_write | tx_accepted | rx_accepted | push_accepted;

  // Channel enables that a write sets
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      tx_enable_posted[c] = tx_accepted & tx_channel_space & (index == 3'd0) & data[0] & (addr[7:3] == 5'(c));
      rx_enable_posted[c] = rx_accepted & rx_channel_space & (index == 3'd0) & data[0] & (addr[7:3] == 5'(c));
    end
  end
  assign register_read = read & ((local_space & (index <= 3'd5)) | (command_space & command_ok));
  assign memory_read   = read & (dump_space | rlog_space);
  assign read_ok       = register_read | memory_read;

  // --------------------------------------------------------------------------
  // Ring-domain registers
  // --------------------------------------------------------------------------

  logic [31:0] register_value;
  logic [7:0]  status;
  logic [7:0]  revision;

  prut_revision u_revision (
    .revision (revision)
  );

  assign status = {rx_busy, tx_busy, rx_shadow[RX_SHADOW_WIDTH-1], tx_shadow[TX_SHADOW_WIDTH-1],
                   rx_in_reset_sync, tx_in_reset_sync, rx_lost, tx_lost};

  always_comb begin
    case (index)
      3'd0:    register_value = {16'h5052, 8'(CHANNELS), revision};
      3'd1:    register_value = {24'h000000, status};
      3'd2:    register_value = {7'h00, tx_shadow[TX_SHADOW_WIDTH-2:CHANNELS], 16'(tx_shadow[CHANNELS-1:0])};
      3'd3:    register_value = {rx_shadow[RX_SHADOW_WIDTH-2:CHANNELS], 16'(rx_shadow[CHANNELS-1:0])};
      3'd4:    register_value = 32'(dump_bank_sync);
      default: register_value = {24'h000000, rlog_count};
    endcase
    if (command_space) begin
      register_value = {26'h0000000, push_waiting};
    end
  end

  // --------------------------------------------------------------------------
  // Served flit
  // --------------------------------------------------------------------------

  always_comb begin
    flit_served = flit_entry;
    if (served) begin
      flit_served.done  = 1'b1;
      flit_served.error = !(read_ok | write_ok);
    end
    if (register_read) begin
      flit_served.data = register_value;
    end
  end

  // --------------------------------------------------------------------------
  // Stages 1 to 5 and exit
  // --------------------------------------------------------------------------

  // Memory words requested from stage 0 are registered by the wrappers at
  // edge k + 2 and enter the flit at stage 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= LAST_STAGE; s++) begin
        flit_q[s] <= '0;
      end
      memory_read_q[1] <= 1'b0;
      memory_read_q[2] <= 1'b0;
      flit_exit_q      <= '0;
    end else begin
      flit_q[1] <= flit_served;
      flit_q[2] <= flit_q[1];
      flit_q[3] <= flit_q[2];
      if (memory_read_q[2]) begin
        flit_q[3].data <= flit_q[2].addr[8] ? rlog_rdata1 : dump_rdata1;
      end
      for (int s = 4; s <= LAST_STAGE; s++) begin
        flit_q[s] <= flit_q[s-1];
      end
      memory_read_q[1] <= memory_read;
      memory_read_q[2] <= memory_read_q[1];
      flit_exit_q      <= flit_q[LAST_STAGE];
    end
  end

  assign ring_out_valid = flit_exit_q.valid;
  assign ring_out_write = flit_exit_q.write;
  assign ring_out_addr  = flit_exit_q.addr;
  assign ring_out_data  = flit_exit_q.data;
  assign ring_out_done  = flit_exit_q.done;
  assign ring_out_error = flit_exit_q.error;

  // --------------------------------------------------------------------------
  // Dump and range-log read stations
  // --------------------------------------------------------------------------

  assign dump_en1   = memory_read & dump_space;
  assign dump_addr1 = entry_addr_q[7:0];
  assign rlog_en1   = memory_read & rlog_space;
  assign rlog_addr1 = entry_addr_q[7:0];

  // --------------------------------------------------------------------------
  // Posted-write senders
  // --------------------------------------------------------------------------

  // Only the address bits that an accepted write can have set are held
  prut_ring_sender #(
    .ADDR_BITS (16'h037F)
  ) u_tx_sender (
    .clk                (clk),
    .rst_n              (rst_n),
    .dest_in_reset      (tx_in_reset),
    .dest_in_reset_sync (tx_in_reset_sync),
    .request            (tx_request),
    .addr               (addr),
    .data               (data),
    .accepted           (tx_accepted),
    .busy               (tx_busy),
    .lost_clear         (status_write & data[0]),
    .lost               (tx_lost),
    .req_toggle         (tx_req_toggle),
    .req_addr           (tx_req_addr),
    .req_data           (tx_req_data),
    .ack_toggle         (tx_ack_toggle)
  );

  prut_ring_sender #(
    .ADDR_BITS (16'h17FF)
  ) u_rx_sender (
    .clk                (clk),
    .rst_n              (rst_n),
    .dest_in_reset      (rx_in_reset),
    .dest_in_reset_sync (rx_in_reset_sync),
    .request            (rx_request),
    .addr               (addr),
    .data               (data),
    .accepted           (rx_accepted),
    .busy               (rx_busy),
    .lost_clear         (status_write & data[1]),
    .lost               (rx_lost),
    .req_toggle         (rx_req_toggle),
    .req_addr           (rx_req_addr),
    .req_data           (rx_req_data),
    .ack_toggle         (rx_ack_toggle)
  );

  // --------------------------------------------------------------------------
  // Command push
  // --------------------------------------------------------------------------

  prut_ring_command u_command (
    .clk             (clk),
    .rst_n           (rst_n),
    .tx_in_reset     (tx_in_reset_sync),
    .request         (push_request),
    .channel         (entry_addr_q[3:0]),
    .data            (entry_data_q),
    .accepted        (push_accepted),
    .waiting         (push_waiting),
    .cmd_en0         (cmd_en0),
    .cmd_we0         (cmd_we0),
    .cmd_addr0       (cmd_addr0),
    .cmd_wdata0      (cmd_wdata0),
    .cmd_wr_ptr_gray (cmd_wr_ptr_gray),
    .cmd_rd_ptr_gray (cmd_rd_ptr_gray)
  );

  // --------------------------------------------------------------------------
  // Snapshots
  // --------------------------------------------------------------------------

  // tx: running, reference valid, misaligned epochs, channel enables
  prut_ring_snapshot #(
    .WIDTH (TX_SHADOW_WIDTH)
  ) u_tx_snapshot (
    .clk             (clk),
    .rst_n           (rst_n),
    .source_in_reset (tx_in_reset_sync),
    .snap_toggle     (tx_snap_toggle),
    .snap_data       ({tx_snap_data[32], tx_snap_data[24:16], tx_snap_data[CHANNELS-1:0]}),
    .snap_ack        (tx_snap_ack),
    .shadow          (tx_shadow),
    .enable_posted   (tx_enable_posted),
    .write_busy      (tx_busy),
    .posted          (tx_posted)
  );

  // rx: running, loop drops, overruns, channel enables
  prut_ring_snapshot #(
    .WIDTH (RX_SHADOW_WIDTH)
  ) u_rx_snapshot (
    .clk             (clk),
    .rst_n           (rst_n),
    .source_in_reset (rx_in_reset_sync),
    .snap_toggle     (rx_snap_toggle),
    .snap_data       ({rx_snap_data[32:16], rx_snap_data[CHANNELS-1:0]}),
    .snap_ack        (rx_snap_ack),
    .shadow          (rx_shadow),
    .enable_posted   (rx_enable_posted),
    .write_busy      (rx_busy),
    .posted          (rx_posted)
  );

  // --------------------------------------------------------------------------
  // Dump bank and range-log count
  // --------------------------------------------------------------------------

  prut_sync2 #(
    .WIDTH (CHANNELS)
  ) u_dump_bank_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dump_bank[CHANNELS-1:0]),
    .q     (dump_bank_sync)
  );

  // An rx reset clears every bit of the count at once. The count passes one
  // stage more than the rx in-reset flag and reads 0 while the flag is set,
  // so a word sampled during the reset is never returned.
  prut_sync2 #(
    .WIDTH (8)
  ) u_rlog_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rlog_count_gray),
    .q     (rlog_gray_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rlog_gray_q <= '0;
    end else begin
      rlog_gray_q <= rlog_gray_sync;
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rlog_count[b] = !rx_in_reset_sync & (^(rlog_gray_q >> b));
    end
  end

endmodule
