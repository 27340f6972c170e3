// ----------------------------------------------------------------------------
// prut_xcheck_tb.sv
// Unknown-value check of the outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module prut_xcheck_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam int      CHAINS      = 40;
  localparam realtime TX_PERIOD   = 12.218;
  localparam realtime RX_PERIOD   = 13.020;
  localparam realtime RING_PERIOD = 50.0;

  // The pins are low from time 0, and the asynchronous resets have acted
  // long before CHECK_FROM.
  localparam realtime CHECK_FROM   = 100.0;
  localparam realtime TX_RELEASE   = 1003.0;
  localparam realtime RX_RELEASE   = 1107.0;
  localparam realtime RING_RELEASE = 1211.0;
  localparam realtime RUN_END      = 30000.0;

  localparam int RING_LATENCY  = 6;
  localparam int RX_SAMPLE_GAP = 16;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic              tx_clk;
  logic              tx_rst_n;
  logic [11:0]       tx_out_i;
  logic [11:0]       tx_out_q;
  logic [3:0]        tx_out_tag;
  logic              tx_out_valid;
  logic              rx_clk;
  logic              rx_rst_n;
  logic [7:0]        rx_in_i;
  logic [7:0]        rx_in_q;
  logic              rx_in_valid;
  logic              ring_clk;
  logic              ring_rst_n;
  logic              ring_in_valid;
  logic              ring_in_write;
  logic              ring_in_done;
  logic              ring_in_error;
  logic [15:0]       ring_in_addr;
  logic [31:0]       ring_in_data;
  logic              ring_out_valid;
  logic              ring_out_write;
  logic              ring_out_done;
  logic              ring_out_error;
  logic [15:0]       ring_out_addr;
  logic [31:0]       ring_out_data;
  logic              epoch_in;
  logic              scan_clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  prut_rcg dut (
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .tx_out_i       (tx_out_i),
    .tx_out_q       (tx_out_q),
    .tx_out_tag     (tx_out_tag),
    .tx_out_valid   (tx_out_valid),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_in_i        (rx_in_i),
    .rx_in_q        (rx_in_q),
    .rx_in_valid    (rx_in_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_done   (ring_in_done),
    .ring_in_error  (ring_in_error),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_done  (ring_out_done),
    .ring_out_error (ring_out_error),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .epoch_in       (epoch_in),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  initial begin
    tx_clk = 1'b0;
    #1.0;
    forever #(TX_PERIOD / 2.0) tx_clk = !tx_clk;
  end

  initial begin
    rx_clk = 1'b0;
    #2.3;
    forever #(RX_PERIOD / 2.0) rx_clk = !rx_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #4.1;
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  // Test pins in functional mode, as the test controller holds them
  initial begin
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_clk  = 1'b0;
    scan_in   = '0;
  end

  initial begin
    tx_rst_n   = 1'b0;
    rx_rst_n   = 1'b0;
    ring_rst_n = 1'b0;
    fork
      #(TX_RELEASE)   tx_rst_n   = 1'b1;
      #(RX_RELEASE)   rx_rst_n   = 1'b1;
      #(RING_RELEASE) ring_rst_n = 1'b1;
    join
  end

  // ==========================================================================
  // Failures
  // ==========================================================================

  // The first failure of each output is printed when it occurs, and a line
  // for each output closes the run.
  logic    checking;
  int      failures;
  int      fault_count [string];
  realtime fault_first [string];
  realtime fault_last  [string];

  initial begin
    checking = 1'b0;
    failures = 0;
    #(CHECK_FROM);
    checking = 1'b1;
  end

  function automatic void fail(string signal, string text);
    failures++;
    if (!fault_count.exists(signal)) begin
      fault_count[signal] = 0;
      fault_first[signal] = $realtime;
      $display("XCHECK FAIL %0.3f ns: %s", $realtime, text);
    end
    fault_count[signal]++;
    fault_last[signal] = $realtime;
  endfunction

  function automatic void expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) fail(name, $sformatf("%s is unknown (%0h)", name, value));
  endfunction

  function automatic void expect_zero(string name, logic [63:0] value);
    if (value !== '0) fail(name, $sformatf("%s is %0h while its valid is 0", name, value));
  endfunction

  // ==========================================================================
  // Transmit
  // ==========================================================================

  // Outputs change after the rising edge, so every check is made at the
  // falling edge, where the inputs change as well.
  int tx_cycles;
  int epoch_edge;

  initial begin
    tx_cycles  = 0;
    epoch_edge = -1;
    epoch_in   = 1'b0;
  end

  always @(negedge tx_clk) begin
    if (checking) begin
      tx_cycles++;
      expect_known("tx_out_valid", tx_out_valid);
      expect_known("tx_out_tag", tx_out_tag);
      expect_known("scan_out", scan_out);
      if (scan_out !== '0) fail("scan_out", $sformatf("scan_out is %h with scan_en low", scan_out));
      if (tx_out_valid === 1'b0) begin
        expect_zero("tx_out_i", tx_out_i);
        expect_zero("tx_out_q", tx_out_q);
        expect_zero("tx_out_tag", tx_out_tag);
      end
    end
    epoch_in = (tx_cycles == epoch_edge);
  end

  // ==========================================================================
  // Receive
  // ==========================================================================

  int rx_cycles;

  initial begin
    rx_cycles   = 0;
    rx_in_valid = 1'b0;
    rx_in_i     = '0;
    rx_in_q     = '0;
  end

  always @(negedge rx_clk) begin
    if (checking) begin
      rx_cycles++;
      if (scan_out !== '0) fail("scan_out", $sformatf("scan_out is %h with scan_en low", scan_out));
    end
    rx_in_valid = (rx_cycles % RX_SAMPLE_GAP == 0) && rx_rst_n;
    rx_in_i     = rx_in_valid ? 8'(rx_cycles * 37) : '0;
    rx_in_q     = rx_in_valid ? 8'(rx_cycles * 11) : '0;
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        done;
    logic        error;
    logic [15:0] addr;
    logic [31:0] data;
  } flit_t;

  flit_t waiting  [$];
  flit_t in_ring  [$];
  int    sent_at  [$];
  int    ring_cycles;
  int    flits_sent;
  int    flits_back;

  initial begin
    ring_cycles   = 0;
    flits_sent    = 0;
    flits_back    = 0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_done  = 1'b0;
    ring_in_error = 1'b0;
    ring_in_addr  = '0;
    ring_in_data  = '0;
  end

  task automatic send(logic write, logic [15:0] addr, logic [31:0] data, logic done = 1'b0);
    waiting.push_back('{valid: 1'b1, write: write, done: done, error: 1'b0, addr: addr, data: data});
  endtask

  // A flit driven at a falling edge enters at the next rising edge and is on
  // the pins from the falling edge RING_LATENCY + 1 cycles after it was
  // driven, with its address and kind unchanged, and with done set if the
  // block serves its address.
  task automatic check_return();
    flit_t sent;
    int    cycles;
    if (in_ring.size() == 0) begin
      fail("flits", $sformatf("ring_out_valid rose with no flit in the ring (address %h)", ring_out_addr));
      return;
    end
    sent = in_ring.pop_front();
    flits_back++;
    cycles = ring_cycles - sent_at.pop_front() - 1;
    if (cycles != RING_LATENCY) begin
      fail("flits", $sformatf("flit to %h left after %0d cycles", sent.addr, cycles));
    end
    if (ring_out_addr !== sent.addr || ring_out_write !== sent.write) begin
      fail("flits", $sformatf("flit %s %h left as %s %h", sent.write ? "write" : "read", sent.addr,
                     ring_out_write ? "write" : "read", ring_out_addr));
    end
    if ((sent.addr < 16'h4000 || sent.done) && ring_out_done !== 1'b1) begin
      fail("flits", $sformatf("flit to %h left with done %b", sent.addr, ring_out_done));
    end
  endtask

  always @(negedge ring_clk) begin
    flit_t next;
    if (checking) begin
      ring_cycles++;
      expect_known("ring_out_valid", ring_out_valid);
      expect_known("ring_out_write", ring_out_write);
      expect_known("ring_out_done", ring_out_done);
      expect_known("ring_out_error", ring_out_error);
      if (scan_out !== '0) fail("scan_out", $sformatf("scan_out is %h with scan_en low", scan_out));
      if (ring_out_valid === 1'b0) begin
        expect_zero("ring_out_write", ring_out_write);
        expect_zero("ring_out_done", ring_out_done);
        expect_zero("ring_out_error", ring_out_error);
        expect_zero("ring_out_addr", ring_out_addr);
        expect_zero("ring_out_data", ring_out_data);
      end else if (ring_out_valid === 1'b1) begin
        check_return();
      end
    end

    // A flit is sent at most every fourth cycle, and idle cycles carry zeros
    next = '0;
    if (waiting.size() > 0 && ring_cycles % 4 == 0) begin
      next = waiting.pop_front();
      in_ring.push_back(next);
      sent_at.push_back(ring_cycles);
      flits_sent++;
    end
    ring_in_valid = next.valid;
    ring_in_write = next.write;
    ring_in_done  = next.done;
    ring_in_error = next.error;
    ring_in_addr  = next.addr;
    ring_in_data  = next.data;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    wait (ring_rst_n === 1'b1);
    #2000.0;

    // Reads of the ring registers, a pass-through and a flit already served
    send(1'b0, 16'h0000, '0);
    send(1'b0, 16'h0001, '0);
    send(1'b0, 16'h4000, '0);
    send(1'b0, 16'h0002, '0, 1'b1);

    // Both sides on, two channel registers, and an epoch
    send(1'b1, 16'h0100, 32'h1);
    send(1'b1, 16'h0180, 32'h1);
    #3000.0;
    send(1'b1, 16'h0200 + 8 * 3, 32'h0005_0000);
    send(1'b1, 16'h0300 + 8 * 5, 32'h0000_3300);
    epoch_edge = tx_cycles + 40;
    #3000.0;

    // Status and command reads while the sides run
    send(1'b0, 16'h0002, '0);
    send(1'b0, 16'h0003, '0);
    send(1'b0, 16'h0004, '0);
    send(1'b0, 16'h0005, '0);
    send(1'b0, 16'h0402, '0);
    send(1'b1, 16'h0001, 32'h3);
    #5000.0;

    // Both sides off, so that the transmit pipeline drains
    send(1'b1, 16'h0100, 32'h0);
    send(1'b1, 16'h0180, 32'h0);
    send(1'b0, 16'h0001, '0);
    #(RUN_END - $realtime);

    if (waiting.size() != 0 || in_ring.size() != 0 || flits_back != flits_sent) begin
      fail("flits", $sformatf("%0d flits sent, %0d came back", flits_sent, flits_back));
    end
    if (failures == 0) begin
      $display("XCHECK PASS %0d tx, %0d rx and %0d ring cycles checked, %0d flits",
               tx_cycles, rx_cycles, ring_cycles, flits_back);
      $display("BENCH PASS");
    end else begin
      foreach (fault_count[signal]) begin
        $display("XCHECK FAIL %s: %0d checks failed from %0.3f to %0.3f ns",
                 signal, fault_count[signal], fault_first[signal], fault_last[signal]);
      end
      $error("%0d unknown or nonzero outputs", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// ============================================================================
// Clock gate enables
// ============================================================================

// Every clock gate cell, in the RTL and in the netlists, must see a known
// enable at each rising edge of its clock once the resets have acted.
module prut_xcheck_gate (
  input logic CLK,
  input logic GATE
);

  always @(posedge CLK) begin
    if (prut_xcheck_tb.checking && $isunknown(GATE)) begin
      prut_xcheck_tb.fail($sformatf("%m"), $sformatf("clock gate enable of %m is unknown"));
    end
  end

endmodule

bind sky130_fd_sc_hd__sdlclkp_4 prut_xcheck_gate u_xcheck_gate (
  .CLK  (CLK),
  .GATE (GATE)
);
