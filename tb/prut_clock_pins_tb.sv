// ----------------------------------------------------------------------------
// prut_clock_pins_tb.sv
// Tester protocol at the pins of the clock multiplexers
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module prut_clock_pins_tb;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  localparam realtime TX_PERIOD   = 12.218;
  localparam realtime RX_PERIOD   = 13.020;
  localparam realtime RING_PERIOD = 50.0;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime WATCHDOG    = 5000.0;

  // --------------------------------------------------------------------------
  // Pin to unit delays
  // --------------------------------------------------------------------------

  // Rise and fall arrivals at ss on the routed layout, each pin driven by
  // sky130_fd_sc_hd__buf_4 as in the constraints, read with report_arrival at
  // the cell pin named on the right by flow/clock_pin_delays.tcl, which writes
  // them as plusargs (+tx_clk_rise_ns=...). The clock controller takes scan_en
  // and test_mode on one port each, so it gets the figure of the pin that the
  // rules protect. A missing figure fails the bench.
  realtime tx_clk_rise;          // u_tx_occ.u_pulse_gate.u_cell/CLK
  realtime tx_clk_fall;
  realtime tx_scan_clk_rise;     // u_tx_occ.u_clock_mux.u_cell/A1
  realtime tx_scan_clk_fall;
  realtime tx_scan_en_rise;      // u_tx_occ.u_clock_mux.u_cell/S
  realtime tx_scan_en_fall;
  realtime tx_test_mode_rise;    // u_tx_occ.u_occ_test_sync stage 1 D
  realtime tx_test_mode_fall;

  realtime rx_clk_rise;          // u_rx_occ.u_pulse_gate.u_cell/CLK
  realtime rx_clk_fall;
  realtime rx_scan_clk_rise;     // u_rx_occ.u_clock_mux.u_cell/A1
  realtime rx_scan_clk_fall;
  realtime rx_scan_en_rise;      // u_rx_occ.u_clock_mux.u_cell/S
  realtime rx_scan_en_fall;
  realtime rx_test_mode_rise;    // u_rx_occ.u_occ_test_sync stage 1 D
  realtime rx_test_mode_fall;

  realtime ring_clk_rise;        // u_ring_clk_mux.u_cell/A0
  realtime ring_clk_fall;
  realtime ring_scan_clk_rise;   // u_ring_clk_mux.u_cell/A1
  realtime ring_scan_clk_fall;
  realtime ring_test_mode_rise;  // u_ring_clk_mux.u_cell/S
  realtime ring_test_mode_fall;

  int missing_delays = 0;

  task automatic read_delay(input string name, output realtime value);
    if (!$value$plusargs({name, "_ns=%f"}, value)) begin
      $display("BENCH FAIL: no plusarg +%s_ns", name);
      missing_delays++;
    end
  endtask

  // Read at time 0, before any pin moves
  initial begin
    read_delay("tx_clk_rise",         tx_clk_rise);
    read_delay("tx_clk_fall",         tx_clk_fall);
    read_delay("tx_scan_clk_rise",    tx_scan_clk_rise);
    read_delay("tx_scan_clk_fall",    tx_scan_clk_fall);
    read_delay("tx_scan_en_rise",     tx_scan_en_rise);
    read_delay("tx_scan_en_fall",     tx_scan_en_fall);
    read_delay("tx_test_mode_rise",   tx_test_mode_rise);
    read_delay("tx_test_mode_fall",   tx_test_mode_fall);
    read_delay("rx_clk_rise",         rx_clk_rise);
    read_delay("rx_clk_fall",         rx_clk_fall);
    read_delay("rx_scan_clk_rise",    rx_scan_clk_rise);
    read_delay("rx_scan_clk_fall",    rx_scan_clk_fall);
    read_delay("rx_scan_en_rise",     rx_scan_en_rise);
    read_delay("rx_scan_en_fall",     rx_scan_en_fall);
    read_delay("rx_test_mode_rise",   rx_test_mode_rise);
    read_delay("rx_test_mode_fall",   rx_test_mode_fall);
    read_delay("ring_clk_rise",       ring_clk_rise);
    read_delay("ring_clk_fall",       ring_clk_fall);
    read_delay("ring_scan_clk_rise",  ring_scan_clk_rise);
    read_delay("ring_scan_clk_fall",  ring_scan_clk_fall);
    read_delay("ring_test_mode_rise", ring_test_mode_rise);
    read_delay("ring_test_mode_fall", ring_test_mode_fall);
    if (missing_delays != 0) begin
      $fatal(1, "%0d pin delays missing", missing_delays);
    end
  end

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  logic tx_clk    = 1'b0;
  logic rx_clk    = 1'b0;
  logic ring_clk  = 1'b0;
  logic scan_clk  = 1'b0;
  logic scan_en   = 1'b0;
  logic test_mode = 1'b0;
  logic tx_rst_n  = 1'b0;
  logic rx_rst_n  = 1'b0;

  always #(TX_PERIOD / 2.0) tx_clk = !tx_clk;
  always #(RX_PERIOD / 2.0) rx_clk = !rx_clk;
  always #(RING_PERIOD / 2.0) ring_clk = !ring_clk;

  // --------------------------------------------------------------------------
  // Unit inputs
  // --------------------------------------------------------------------------

  logic tx_occ_func_clk    = 1'b0;
  logic tx_occ_scan_clk    = 1'b0;
  logic tx_occ_scan_en     = 1'b0;
  logic tx_occ_test_mode   = 1'b0;
  logic rx_occ_func_clk    = 1'b0;
  logic rx_occ_scan_clk    = 1'b0;
  logic rx_occ_scan_en     = 1'b0;
  logic rx_occ_test_mode   = 1'b0;
  logic ring_mux_clk0      = 1'b0;
  logic ring_mux_clk1      = 1'b0;
  logic ring_mux_select    = 1'b0;

  // Transport delays, so that no edge is swallowed
  always @(tx_clk)    tx_occ_func_clk  <= #(tx_clk    ? tx_clk_rise         : tx_clk_fall)         tx_clk;
  always @(scan_clk)  tx_occ_scan_clk  <= #(scan_clk  ? tx_scan_clk_rise    : tx_scan_clk_fall)    scan_clk;
  always @(scan_en)   tx_occ_scan_en   <= #(scan_en   ? tx_scan_en_rise     : tx_scan_en_fall)     scan_en;
  always @(test_mode) tx_occ_test_mode <= #(test_mode ? tx_test_mode_rise   : tx_test_mode_fall)   test_mode;

  always @(rx_clk)    rx_occ_func_clk  <= #(rx_clk    ? rx_clk_rise         : rx_clk_fall)         rx_clk;
  always @(scan_clk)  rx_occ_scan_clk  <= #(scan_clk  ? rx_scan_clk_rise    : rx_scan_clk_fall)    scan_clk;
  always @(scan_en)   rx_occ_scan_en   <= #(scan_en   ? rx_scan_en_rise     : rx_scan_en_fall)     scan_en;
  always @(test_mode) rx_occ_test_mode <= #(test_mode ? rx_test_mode_rise   : rx_test_mode_fall)   test_mode;

  always @(ring_clk)  ring_mux_clk0    <= #(ring_clk  ? ring_clk_rise       : ring_clk_fall)       ring_clk;
  always @(scan_clk)  ring_mux_clk1    <= #(scan_clk  ? ring_scan_clk_rise  : ring_scan_clk_fall)  scan_clk;
  always @(test_mode) ring_mux_select  <= #(test_mode ? ring_test_mode_rise : ring_test_mode_fall) test_mode;

  // --------------------------------------------------------------------------
  // Clock section, wired as in prut_rcg
  // --------------------------------------------------------------------------

  logic tx_domain_clk;
  logic rx_domain_clk;
  logic ring_domain_clk;

  prut_occ u_tx_occ (
    .func_clk   (tx_occ_func_clk),
    .func_rst_n (tx_rst_n),
    .scan_clk   (tx_occ_scan_clk),
    .test_mode  (tx_occ_test_mode),
    .scan_en    (tx_occ_scan_en),
    .clk        (tx_domain_clk)
  );

  prut_occ u_rx_occ (
    .func_clk   (rx_occ_func_clk),
    .func_rst_n (rx_rst_n),
    .scan_clk   (rx_occ_scan_clk),
    .test_mode  (rx_occ_test_mode),
    .scan_en    (rx_occ_scan_en),
    .clk        (rx_domain_clk)
  );

  prut_clock_mux u_ring_clk_mux (
    .clk0   (ring_mux_clk0),
    .clk1   (ring_mux_clk1),
    .select (ring_mux_select),
    .clk    (ring_domain_clk)
  );

  // --------------------------------------------------------------------------
  // Phase monitors (0 tx, 1 rx, 2 ring)
  // --------------------------------------------------------------------------

  logic [2:0] domain_clk;
  logic [2:0] scan_selected;
  logic       monitor_on = 1'b0;

  assign domain_clk    = {ring_domain_clk, rx_domain_clk, tx_domain_clk};
  assign scan_selected = {ring_mux_select, rx_occ_scan_en, tx_occ_scan_en};

  // Shortest phase in ps, by source (0 functional, 1 scan_clk). The pin
  // paths pass rise and fall with different delays, so a phase at the
  // multiplexer input is shorter than at the pin by their difference.
  function automatic longint phase_limit(int unit, int source);
    realtime period;
    realtime skew;
    if (source == 1) begin
      period = SCAN_PERIOD;
      skew   = (unit == 0) ? tx_scan_clk_rise - tx_scan_clk_fall
             : (unit == 1) ? rx_scan_clk_rise - rx_scan_clk_fall
             :               ring_scan_clk_rise - ring_scan_clk_fall;
    end else begin
      period = (unit == 0) ? TX_PERIOD : (unit == 1) ? RX_PERIOD : RING_PERIOD;
      skew   = (unit == 0) ? tx_clk_rise - tx_clk_fall
             : (unit == 1) ? rx_clk_rise - rx_clk_fall
             :               ring_clk_rise - ring_clk_fall;
    end
    return longint'((period / 2.0 - ((skew < 0) ? -skew : skew)) * 1000.0);
  endfunction

  for (genvar unit = 0; unit < 3; unit++) begin : g_monitor
    localparam string NAME        = (unit == 0) ? "tx" : (unit == 1) ? "rx" : "ring";
    localparam string FUNC_SOURCE = (unit == 0) ? "tx_clk" : (unit == 1) ? "rx_clk" : "ring_clk";

    int unsigned rises  = 0;
    int          faults = 0;
    logic        seen_edge = 1'b0;
    realtime     last_edge;
    longint      shortest_high [2] = '{0, 0};
    longint      shortest_low  [2] = '{0, 0};
    int unsigned phases        [2] = '{0, 0};

    always @(domain_clk[unit]) begin
      longint width;
      longint limit;
      int     source;
      string  source_name;

      if (monitor_on) begin
        if ($isunknown(domain_clk[unit])) begin
          $display("ERROR %s: clock output unknown at %0.3f ns", NAME, $realtime);
          faults++;
          seen_edge = 1'b0;
        end else begin
          if (domain_clk[unit]) begin
            rises++;
          end

          // Each phase is judged against the clock selected when it ends
          if (seen_edge) begin
            width       = longint'(($realtime - last_edge) * 1000.0);
            source      = scan_selected[unit] ? 1 : 0;
            source_name = scan_selected[unit] ? "scan_clk" : FUNC_SOURCE;
            limit       = phase_limit(unit, source);
            phases[source]++;

            if (domain_clk[unit]) begin
              if (shortest_low[source] == 0 || width < shortest_low[source]) begin
                shortest_low[source] = width;
              end
            end else begin
              if (shortest_high[source] == 0 || width < shortest_high[source]) begin
                shortest_high[source] = width;
              end
            end

            if (width < limit) begin
              $display("ERROR %s: %s phase of %0.3f ns ends at %0.3f ns, under %0.3f ns (half of %s)",
                       NAME, domain_clk[unit] ? "low" : "high", width / 1000.0, $realtime,
                       limit / 1000.0, source_name);
              faults++;
            end
          end

          seen_edge = 1'b1;
          last_edge = $realtime;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pulse counts
  // --------------------------------------------------------------------------

  int errors = 0;

  function automatic string unit_name(int unit);
    return (unit == 0) ? "tx" : (unit == 1) ? "rx" : "ring";
  endfunction

  function automatic int unsigned rise_count(int unit);
    return (unit == 0) ? g_monitor[0].rises : (unit == 1) ? g_monitor[1].rises : g_monitor[2].rises;
  endfunction

  task automatic snapshot(output int unsigned start [3]);
    for (int unit = 0; unit < 3; unit++) begin
      start[unit] = rise_count(unit);
    end
  endtask

  task automatic check_count(string step, int unit, int unsigned start [3], int unsigned expected);
    int unsigned count;
    count = rise_count(unit) - start[unit];
    $display("COUNT %4s %20s %3d pulses", unit_name(unit), step, count);
    if (count != expected) begin
      $display("ERROR %s: %s gave %0d pulses, not %0d, at %0.3f ns",
               unit_name(unit), step, count, expected, $realtime);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Tester steps
  // --------------------------------------------------------------------------

  string   test_case;
  realtime after_fall;
  realtime before_rise;
  realtime mode_before_rise;

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
  endtask

  // scan_en rises lead before the first rise of scan_clk and falls
  // after_fall after the last fall
  task automatic shift(string step, int count, realtime lead);
    int unsigned start [3];
    snapshot(start);
    scan_en = 1'b1;
    #(lead);
    for (int pulse = 0; pulse < count; pulse++) begin
      scan_pulse();
      if (pulse < count - 1) begin
        #(SCAN_PERIOD / 2.0);
      end
    end
    #(after_fall);
    scan_en = 1'b0;
    #(SCAN_PERIOD / 2.0);
    for (int unit = 0; unit < 3; unit++) begin
      check_count(step, unit, start, count);
    end
  endtask

  // Two pulses in each fast domain and the scan_clk pulse in the ring domain.
  // Triggers are 200 ns apart, more than the five cycles to the second pulse
  // and the eight cycles after it.
  task automatic capture(string step);
    int unsigned start [3];
    snapshot(start);
    scan_pulse();
    #(5 * SCAN_PERIOD - SCAN_PERIOD / 2.0);
    check_count(step, 0, start, 2);
    check_count(step, 1, start, 2);
    check_count(step, 2, start, 1);
  endtask

  task automatic functional(string step, realtime duration);
    int unsigned start [3];
    int unsigned least;
    snapshot(start);
    #(duration);
    for (int unit = 0; unit < 3; unit++) begin
      least = int'($floor(duration / ((unit == 0) ? TX_PERIOD : (unit == 1) ? RX_PERIOD : RING_PERIOD))) - 1;
      if (rise_count(unit) - start[unit] < least) begin
        $display("ERROR %s: %s gave %0d pulses, at least %0d expected",
                 unit_name(unit), step, rise_count(unit) - start[unit], least);
        errors++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Cases: keep holds every rule at its margins (+after_fall_ns, 2 ns,
  // +before_rise_ns, 12 ns, for scan_en and +mode_before_rise_ns, 5 ns, for
  // test_mode), break_rule1 raises test_mode in the middle of a ring_clk high
  // phase, and break_rule2 raises scan_en 1 ns before a rise of scan_clk.
  initial begin
    realtime lead;

    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "keep";
    end
    if (!$value$plusargs("after_fall_ns=%f", after_fall)) begin
      after_fall = 2.0;
    end
    if (!$value$plusargs("before_rise_ns=%f", before_rise)) begin
      before_rise = 12.0;
    end
    if (!$value$plusargs("mode_before_rise_ns=%f", mode_before_rise)) begin
      mode_before_rise = 5.0;
    end
    if (test_case != "keep" && test_case != "break_rule1" && test_case != "break_rule2") begin
      $display("BENCH FAIL");
      $fatal(1, "unknown case %s", test_case);
    end
    $display("CASE %s, margins %0.3f ns after a fall, %0.3f ns (scan_en) and %0.3f ns (test_mode) before a rise",
             test_case, after_fall, before_rise, mode_before_rise);

    // Reset and functional mode
    #(40.0);
    tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    #(60.0);
    monitor_on = 1'b1;
    functional("functional", 300.0);

    // Rule 1: test_mode with scan_en, ring_clk and scan_clk low
    if (test_case == "break_rule1") begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4.0);
    end else begin
      @(negedge ring_clk);
      #(after_fall);
    end
    test_mode = 1'b1;

    // Rule 2: scan_en once the pulse gates are closed. Rule 3: eight
    // functional cycles from the fall of scan_en to the trigger.
    #(150.0);
    shift("first shift", 8, before_rise);
    #(100.0);
    capture("capture 1");
    capture("capture 2");

    lead = (test_case == "break_rule2") ? 1.0 : before_rise;
    #(SCAN_PERIOD - lead);
    shift("second shift", 8, lead);

    // Rule 1: test_mode margin before a ring_clk rise
    #(60.0);
    @(negedge ring_clk);
    #(RING_PERIOD / 2.0 - mode_before_rise);
    test_mode = 1'b0;
    #(100.0);
    functional("functional again", 300.0);

    // Results
    $display("RESULT unit    source  phases  shortest high  shortest low   limit");
    for (int unit = 0; unit < 3; unit++) begin
      for (int source = 0; source < 2; source++) begin
        int unsigned count;
        longint      high;
        longint      low;
        longint      limit;
        string       name;

        case (unit)
          0: begin
            count = g_monitor[0].phases[source];
            high  = g_monitor[0].shortest_high[source];
            low   = g_monitor[0].shortest_low[source];
          end
          1: begin
            count = g_monitor[1].phases[source];
            high  = g_monitor[1].shortest_high[source];
            low   = g_monitor[1].shortest_low[source];
          end
          default: begin
            count = g_monitor[2].phases[source];
            high  = g_monitor[2].shortest_high[source];
            low   = g_monitor[2].shortest_low[source];
          end
        endcase
        limit = phase_limit(unit, source);
        name  = source ? "scan_clk" : (unit == 0) ? "tx_clk" : (unit == 1) ? "rx_clk" : "ring_clk";
        $display("RESULT %4s %9s %7d %11.3f ns %10.3f ns %6.3f ns",
                 unit_name(unit), name, count, high / 1000.0, low / 1000.0, limit / 1000.0);
        if (count < 4) begin
          $display("ERROR %s: too few %s phases measured", unit_name(unit), name);
          errors++;
        end
      end
    end

    errors = errors + g_monitor[0].faults + g_monitor[1].faults + g_monitor[2].faults;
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
