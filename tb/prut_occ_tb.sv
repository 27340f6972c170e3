// ----------------------------------------------------------------------------
// prut_occ_tb.sv
// Pulse count and width test of both clock controllers
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module prut_occ_tb;

  // --------------------------------------------------------------------------
  // Clocks and limits
  // --------------------------------------------------------------------------

  localparam realtime TX_PERIOD   = 12.218;
  localparam realtime RX_PERIOD   = 13.020;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime TOLERANCE   = 0.002;
  localparam realtime WATCHDOG    = 20000.0;

  // Pulse classes, by the mode at both edges of a pulse
  localparam int FUNC    = 0;
  localparam int CAPTURE = 1;
  localparam int SHIFT   = 2;

  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic rst_n;
  logic monitor_on;
  logic expect_func;
  int   errors;

  // --------------------------------------------------------------------------
  // Controllers and monitors (0 transmit, 1 receive)
  // --------------------------------------------------------------------------

  for (genvar side = 0; side < 2; side++) begin : g_domain
    localparam realtime PERIOD = (side == 0) ? TX_PERIOD : RX_PERIOD;
    localparam realtime PHASE  = (side == 0) ? 1.777 : 3.333;
    localparam string   NAME   = (side == 0) ? "tx" : "rx";

    logic        func_clk;
    logic        occ_clk;
    int unsigned rises;
    realtime     last_rise;
    realtime     rise_interval;
    int          faults;
    logic        seen_edge;
    realtime     last_edge;
    logic        last_test_mode;
    logic        last_scan_en;
    realtime     min_high [3];
    realtime     min_low  [3];
    int unsigned pulses   [3];

    initial begin
      func_clk = 1'b0;
      #(PHASE);
      forever begin
        #(PERIOD / 2.0);
        func_clk = !func_clk;
      end
    end

    prut_occ u_occ (
      .func_clk   (func_clk),
      .func_rst_n (rst_n),
      .scan_clk   (scan_clk),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .clk        (occ_clk)
    );

    initial begin
      rises     = 0;
      last_rise = 0.0;
      faults    = 0;
      seen_edge = 1'b0;
      for (int c = 0; c < 3; c++) begin
        min_high[c] = WATCHDOG;
        min_low[c]  = WATCHDOG;
        pulses[c]   = 0;
      end
    end

    // Pulse widths
    always @(occ_clk) begin
      realtime width;
      realtime limit;
      int      class_index;

      if (monitor_on) begin
        if ($isunknown(occ_clk)) begin
          $display("ERROR %s: clock output unknown at %0.3f ns", NAME, $realtime);
          faults++;
        end else begin
          if (occ_clk) begin
            rises++;
            rise_interval = $realtime - last_rise;
            last_rise     = $realtime;
          end

          if (seen_edge) begin
            width = $realtime - last_edge;

            if (last_scan_en && scan_en) begin
              class_index = SHIFT;
              limit       = SCAN_PERIOD / 2.0 - TOLERANCE;
            end else if (!last_test_mode && !test_mode) begin
              class_index = FUNC;
              limit       = PERIOD / 2.0 - TOLERANCE;
            end else begin
              class_index = CAPTURE;
              limit       = PERIOD / 2.0 - TOLERANCE;
            end

            pulses[class_index]++;
            if (occ_clk) begin
              if (width < min_low[class_index]) begin
                min_low[class_index] = width;
              end
            end else begin
              if (width < min_high[class_index]) begin
                min_high[class_index] = width;
              end
            end

            if (width < limit) begin
              $display("ERROR %s: %s pulse of %0.3f ns ends at %0.3f ns, limit %0.3f ns",
                       NAME, occ_clk ? "low" : "high", width, $realtime, limit);
              faults++;
            end

            // A missing or extra pulse in functional mode shows as a wrong width
            if (expect_func && (width > PERIOD / 2.0 + TOLERANCE)) begin
              $display("ERROR %s: functional pulse of %0.3f ns ends at %0.3f ns",
                       NAME, width, $realtime);
              faults++;
            end
          end

          seen_edge      = 1'b1;
          last_edge      = $realtime;
          last_test_mode = test_mode;
          last_scan_en   = scan_en;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  function automatic int unsigned rise_count(int side);
    return (side == 0) ? g_domain[0].rises : g_domain[1].rises;
  endfunction

  function automatic realtime last_interval(int side);
    return (side == 0) ? g_domain[0].rise_interval : g_domain[1].rise_interval;
  endfunction

  function automatic string side_name(int side);
    return (side == 0) ? "tx" : "rx";
  endfunction

  function automatic realtime side_period(int side);
    return (side == 0) ? TX_PERIOD : RX_PERIOD;
  endfunction

  task automatic check_rises(string step, int unsigned start [2], int unsigned expected);
    for (int side = 0; side < 2; side++) begin
      if (rise_count(side) - start[side] != expected) begin
        $display("ERROR %s: %s gave %0d pulses, expected %0d at %0.3f ns",
                 side_name(side), step, rise_count(side) - start[side], expected, $realtime);
        errors++;
      end
    end
  endtask

  task automatic snapshot(output int unsigned start [2]);
    for (int side = 0; side < 2; side++) begin
      start[side] = rise_count(side);
    end
  endtask

  // No pulse may leave either controller while the gate is meant to be closed
  task automatic quiet(string step, realtime duration);
    int unsigned start [2];
    snapshot(start);
    #(duration);
    check_rises(step, start, 0);
  endtask

  // Every pulse in the window must be exactly half a functional period wide
  task automatic functional_window(string step, int cycles);
    int unsigned start [2];
    int unsigned low_bound;
    realtime     duration;

    duration = cycles * RX_PERIOD;
    snapshot(start);
    expect_func = 1'b1;
    #(duration);
    expect_func = 1'b0;
    for (int side = 0; side < 2; side++) begin
      low_bound = int'($floor(duration / side_period(side))) - 1;
      if (rise_count(side) - start[side] < low_bound) begin
        $display("ERROR %s: %s gave %0d pulses, expected at least %0d",
                 side_name(side), step, rise_count(side) - start[side], low_bound);
        errors++;
      end
    end
  endtask

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 2.0);
  endtask

  // scan_en moves only with scan_clk low and the pulse gates closed
  task automatic shift(string step, int count);
    int unsigned start [2];
    scan_en = 1'b1;
    #(SCAN_PERIOD / 2.0);
    snapshot(start);
    repeat (count) begin
      scan_pulse();
    end
    check_rises(step, start, count);
    scan_en = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int unsigned start [2];
    realtime     spacing;

    scan_clk    = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    rst_n       = 1'b0;
    monitor_on  = 1'b0;
    expect_func = 1'b0;
    errors      = 0;

    // Reset, then functional mode with a running scan_clk
    #(47.3);
    rst_n = 1'b1;
    #(100.0);
    monitor_on = 1'b1;
    fork
      functional_window("functional mode", 60);
      repeat (12) begin
        scan_pulse();
      end
    join

    // Functional to test mode, with scan_en low
    test_mode = 1'b1;
    #(150.0);
    quiet("test mode entry", 200.0);

    shift("first shift", 24);

    // The trigger comes at least eight functional cycles after scan_en falls
    quiet("shift exit", 120.0);

    // Capture triggers. The next trigger comes at least eight functional cycles
    // after the second pulse, which ends at most five cycles after the trigger.
    // The spacing steps by 7.3 ns to sweep the phase against both clocks.
    for (int trigger = 0; trigger < 10; trigger++) begin
      snapshot(start);
      scan_pulse();
      spacing = 140.0 + trigger * 7.3;
      #(spacing);
      check_rises($sformatf("capture trigger %0d", trigger), start, 2);

      // The two pulses must be adjacent functional cycles
      for (int side = 0; side < 2; side++) begin
        if (last_interval(side) > side_period(side) + TOLERANCE) begin
          $display("ERROR %s: capture trigger %0d pulses %0.3f ns apart",
                   side_name(side), trigger, last_interval(side));
          errors++;
        end
      end
    end
    quiet("capture exit", 100.0);

    shift("second shift", 16);
    quiet("second shift exit", 120.0);

    // Test to functional mode, with scan_en low
    test_mode = 1'b0;
    #(150.0);
    functional_window("functional mode after test", 60);

    // Results
    for (int side = 0; side < 2; side++) begin
      for (int c = 0; c < 3; c++) begin
        realtime high;
        realtime low;
        int unsigned count;
        string class_name;
        string column;

        class_name = (c == FUNC) ? "func" : (c == CAPTURE) ? "capture" : "shift";
        column     = (c == FUNC) ? "func   " : (c == CAPTURE) ? "capture" : "shift  ";
        if (side == 0) begin
          high  = g_domain[0].min_high[c];
          low   = g_domain[0].min_low[c];
          count = g_domain[0].pulses[c];
        end else begin
          high  = g_domain[1].min_high[c];
          low   = g_domain[1].min_low[c];
          count = g_domain[1].pulses[c];
        end
        $display("%s %s  edges %5d  shortest high %7.3f ns  shortest low %7.3f ns",
                 side_name(side), column, count, high, low);
        if (count < 4) begin
          $display("ERROR %s: too few %s pulses measured", side_name(side), class_name);
          errors++;
        end
      end
    end

    errors = errors + g_domain[0].faults + g_domain[1].faults;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("BENCH FAIL");
    $error("watchdog expired at %0.3f ns", $realtime);
    $finish;
  end

endmodule
