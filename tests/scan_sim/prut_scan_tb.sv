// ----------------------------------------------------------------------------
// prut_scan_tb.sv
// Shift test of every scan chain of a stitched netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module prut_scan_tb;

  // ==========================================================================
  // Timing and sizes
  // ==========================================================================

  localparam int      CHAINS      = 40;
  localparam realtime TX_PERIOD   = 12.218;
  localparam realtime RX_PERIOD   = 13.020;
  localparam realtime RING_PERIOD = 50.0;
  localparam realtime SCAN_PERIOD = 40.0;

  // Each chain gets a flush, a walking one and zero, and its own sequence
  // that is longer than the longest chain by MARGIN bits. The storage holds
  // chains of up to CHAIN_LIMIT flops, the limit of the stitching.
  localparam int FLUSH_BITS   = 32;
  localparam int WALKING_BITS = 64;
  localparam int MARGIN       = 16;
  localparam int CHAIN_LIMIT  = 500;
  localparam int MAX_BITS     = FLUSH_BITS + WALKING_BITS + CHAIN_LIMIT + MARGIN;
  localparam int MAX_CYCLES   = CHAIN_LIMIT + MAX_BITS;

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
  // Functional clocks
  // ==========================================================================

  // They keep running in shift, as on the tester, and reach only the
  // pulse-gate registers of the clock controllers there.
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

  // ==========================================================================
  // Chain report and patterns
  // ==========================================================================

  int                    length   [CHAINS];
  int                    longest;
  int                    flops;
  int                    pattern_bits;
  int                    cycles;
  logic [MAX_BITS-1:0]   pattern  [CHAINS];
  logic [MAX_CYCLES-1:0] observed [CHAINS];
  int                    failures;

  // Pattern of one chain. The closing sequence (taps 16, 14, 13, 11) is
  // seeded by the chain number, so that two chains of equal length that
  // trade links fail as well.
  function automatic void fill_pattern(int chain);
    logic [15:0] lfsr;
    for (int i = 0; i < FLUSH_BITS; i++) begin
      pattern[chain][i] = 1'(i >> 1);
    end
    for (int i = 0; i < WALKING_BITS / 2; i++) begin
      pattern[chain][FLUSH_BITS + i]                    = (i == WALKING_BITS / 4);
      pattern[chain][FLUSH_BITS + WALKING_BITS / 2 + i] = (i != WALKING_BITS / 4);
    end
    lfsr = 16'hACE1 ^ 16'(chain * 16'h9E37);
    if (lfsr == '0) lfsr = 16'h0001;
    for (int i = FLUSH_BITS + WALKING_BITS; i < pattern_bits; i++) begin
      pattern[chain][i] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
  endfunction

  function automatic void read_lengths();
    string file;
    foreach (length[k]) length[k] = 0;
    if (!$value$plusargs("lengths=%s", file)) begin
      $display("SCAN FAIL no +lengths= file given");
      failures++;
      return;
    end
    $readmemh(file, length);
    longest = 0;
    flops   = 0;
    foreach (length[k]) begin
      if (length[k] <= 0) begin
        $display("SCAN FAIL chain %0d: not in the chain report", k);
        failures++;
      end else if (length[k] > CHAIN_LIMIT) begin
        $display("SCAN FAIL chain %0d: %0d flops, over the limit of %0d", k, length[k], CHAIN_LIMIT);
        failures++;
        length[k] = 0;
      end
      if (length[k] > longest) longest = length[k];
      flops += length[k];
    end
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int first_wrong;
  int compared;

  // Bits of a chain's output that differ from its pattern delayed by delay
  // cycles, over the window that the run observed
  function automatic int wrong_bits(int chain, int delay);
    int wrong = 0;
    first_wrong = -1;
    compared    = 0;
    for (int bit_index = 0; bit_index < pattern_bits && delay + bit_index < cycles; bit_index++) begin
      compared++;
      if (observed[chain][delay + bit_index] !== pattern[chain][bit_index]) begin
        if (first_wrong < 0) first_wrong = bit_index;
        wrong++;
      end
    end
    return wrong;
  endfunction

  // The delay at which the output matches, for the report of a failure. A
  // match must cover at least half the pattern, and 0 means none does.
  function automatic int matching_delay(int chain);
    for (int delay = 1; delay < cycles; delay++) begin
      if (wrong_bits(chain, delay) == 0 && 2 * compared >= pattern_bits) return delay;
    end
    return 0;
  endfunction

  function automatic void check_chain(int chain);
    int wrong;
    int first;
    int delay;
    int unknown = 0;
    if (length[chain] <= 0) return;
    wrong = wrong_bits(chain, length[chain]);
    first = first_wrong;
    if (wrong == 0 && compared == pattern_bits) return;
    failures++;
    for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
      if ($isunknown(observed[chain][length[chain] + bit_index])) unknown++;
    end
    $display("SCAN FAIL chain %0d (%0d flops): %0d of %0d bits wrong, %0d unknown, first at bit %0d (%b for %b)",
             chain, length[chain], wrong, compared, unknown, first,
             observed[chain][length[chain] + first], pattern[chain][first]);
    delay = matching_delay(chain);
    if (delay > 0) begin
      $display("SCAN FAIL chain %0d: the pattern comes out after %0d cycles, not %0d",
               chain, delay, length[chain]);
    end else begin
      $display("SCAN FAIL chain %0d: the pattern comes out after no number of cycles", chain);
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    failures = 0;

    // Inputs idle, resets asserted, functional mode
    tx_rst_n      = 1'b0;
    rx_rst_n      = 1'b0;
    ring_rst_n    = 1'b0;
    rx_in_i       = '0;
    rx_in_q       = '0;
    rx_in_valid   = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_done  = 1'b0;
    ring_in_error = 1'b0;
    ring_in_addr  = '0;
    ring_in_data  = '0;
    epoch_in      = 1'b0;
    scan_clk      = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    read_lengths();
    pattern_bits = FLUSH_BITS + WALKING_BITS + longest + MARGIN;
    cycles       = longest + pattern_bits;
    for (int k = 0; k < CHAINS; k++) fill_pattern(k);

    // Reset, release and the internal stretch
    #1000.0;
    tx_rst_n   = 1'b1;
    rx_rst_n   = 1'b1;
    ring_rst_n = 1'b1;
    #2000.0;
    if (scan_out !== '0) begin
      $display("SCAN FAIL scan_out is %h with scan_en low", scan_out);
      failures++;
    end

    // test_mode rises first, and scan_en once the pulse gates have closed on
    // the synchronized test_mode
    test_mode = 1'b1;
    #(10 * RX_PERIOD);
    scan_en = 1'b1;
    #(2 * SCAN_PERIOD);

    // Shift drives the memory ports with chain data, so the collision
    // assertions of the SRAM models are turned off for the rest of the run.
    $assertoff(0);

    // Bit c enters at rising edge c, and scan_out is read just ahead of each
    // rising edge, so a chain of L flops shows bit c before edge c + L.
    for (int c = 0; c < cycles; c++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = (c < pattern_bits) ? pattern[k][c] : 1'b0;
      end
      #(SCAN_PERIOD / 2.0);
      for (int k = 0; k < CHAINS; k++) observed[k][c] = scan_out[k];
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end

    foreach (length[k]) check_chain(k);

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d flops, longest %0d, %0d bits a chain in %0d cycles",
               CHAINS, flops, longest, pattern_bits, cycles);
      $display("BENCH PASS");
    end else begin
      $error("%0d scan failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
