// ----------------------------------------------------------------------------
// prut_rcg_probes.sv
// Internal probes of the bench's code, turn and slot cases
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// Code macro port 0
// ----------------------------------------------------------------------------

module prut_code_port_probe
  import prut_rcg_tb_pkg::*;
(
  input logic        clk0,
  input logic        csb0,
  input logic        web0,
  input logic [3:0]  wmask0,
  input logic [8:0]  addr0,
  input logic [31:0] din0
);

  int      memory;
  string   own_path;
  realtime edge_time;
  realtime fall_time;
  realtime printed_time;

  // The command memory uses the same wrapper, so only the instances named
  // u_code_ramN take part. No variable is declared in this block, because a
  // named scope would lengthen %m.
  initial begin
    own_path     = $sformatf("%m");
    memory       = -1;
    edge_time    = -1.0;
    fall_time    = -1.0;
    printed_time = -1.0e9;
    for (int n = 0; n + 10 < own_path.len(); n++) begin
      if (own_path.substr(n, n + 9) == "u_code_ram") memory = int'(own_path[n + 10]) - int'("0");
    end
    if (memory >= 0) code_port_probes++;
  end

  // Clock edges
  always @(posedge clk0) begin
    edge_time = $realtime;
    if (memory >= 0 && code_port_watch_on) code_port_edges++;
  end

  always @(negedge clk0) fall_time = $realtime;

  // Inputs may change only in the time step of a rising edge. A change seen
  // with the clock high before its rise is recorded is in that time step
  // too, whichever process the simulator runs first. One line is printed
  // for each macro and reset.
  always @(csb0, web0, wmask0, addr0, din0) begin
    if (memory >= 0 && code_port_watch_on && $realtime != edge_time &&
        !(clk0 === 1'b1 && fall_time > edge_time)) begin
      if ($realtime > printed_time + 100.0) begin
        printed_time = $realtime;
        probe_misses.push_back($sformatf(
          "code macro %0d: a port 0 input changed at %0.3f ns, between clock edges (last edge %0.3f ns); an rx reset may only drop the load in flight (spec 3.2)",
          memory, $realtime, edge_time));
        -> probe_missed;
      end
    end
  end

  // Requests, each logged at the falling edge before the rising edge that
  // takes it
  always @(negedge clk0) begin
    if (memory >= 0 && code_request_log_on && csb0 === 1'b0) begin
      code_requests.push_back('{memory: memory, presented: $realtime, write: (web0 === 1'b0), address: addr0});
    end
  end

  // Copy of the memory words
  always @(code_copy_request) begin
    if (memory >= 0) begin
      for (int a = 0; a < 512; a++) code_copy[memory][a] = u_macro.mem[a];
      code_copies++;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Transmit datapath clock
// ----------------------------------------------------------------------------

module prut_turn_probe
  import prut_rcg_tb_pkg::*;
(
  input logic gated_clk
);

  initial turn_probes++;

  always @(posedge gated_clk) begin
    if (turn_watch_on) turn_pulse_times.push_back($realtime);
  end

endmodule

// ----------------------------------------------------------------------------
// Receive slots
// ----------------------------------------------------------------------------

module prut_slot_probe
  import prut_rcg_tb_pkg::*;
(
  input logic clk,
  input logic advance,
  input logic sample_valid,
  input int   slot,
  input logic slot_valid
);

  initial slot_probes++;

  // Once the watched channel has had a valid slot, every later slot that
  // holds a sample must be valid too
  always @(negedge clk) begin
    if (slot_watch_on && advance === 1'b1 && sample_valid === 1'b1 && slot == slot_watch_channel) begin
      if (slot_valid === 1'b1) begin
        slots_valid++;
      end else if (slots_valid > 0) begin
        slot_losses.push_back($realtime);
        -> slot_lost;
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Spread of the rx reset tree
// ----------------------------------------------------------------------------

module prut_spread_probe
  import prut_rcg_tb_pkg::*;
(
  input logic [7:0] rlog_count_gray
);

  initial spread_probes++;

  // The bench asserts the reset 0.5 ns after its request. The bits of
  // spread_first clear 1 ns later, the rest 1 ns after them.
  always @(spread_request) begin
    if (rlog_count_gray !== spread_word) begin
      probe_misses.push_back($sformatf("bench: the range-log Gray count is %b, not the %b that RLOG_COUNT gave",
                                       rlog_count_gray, spread_word));
      -> probe_missed;
    end
    force prut_rcg.rlog_count_gray = spread_word;
    #(1.5);
    force prut_rcg.rlog_count_gray = spread_word & ~spread_first;
    #(1.0);
    force prut_rcg.rlog_count_gray = 8'h00;
    #(0.5);
    release prut_rcg.rlog_count_gray;
    spreads_applied++;
  end

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

bind prut_sram_512x32 prut_code_port_probe u_code_port_probe (
  .clk0   (u_macro.clk0),
  .csb0   (u_macro.csb0),
  .web0   (u_macro.web0),
  .wmask0 (u_macro.wmask0),
  .addr0  (u_macro.addr0),
  .din0   (u_macro.din0)
);

bind prut_tx prut_turn_probe u_turn_probe (
  .gated_clk (gated_clk)
);

bind prut_rx prut_slot_probe u_slot_probe (
  .clk          (clk),
  .advance      (advance),
  .sample_valid (sample_valid),
  .slot         (int'(slot)),
  .slot_valid   (u_ring.slot_valid)
);

bind prut_rcg prut_spread_probe u_spread_probe (
  .rlog_count_gray (rlog_count_gray)
);
