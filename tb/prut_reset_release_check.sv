// ----------------------------------------------------------------------------
// prut_reset_release_check.sv
// Reset values held across a reset pin release
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module prut_reset_release_check
  import prut_rcg_tb_pkg::*;
#(
  parameter string            REGISTER    = "",
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input logic             clk,
  input logic             pin_rst_n,
  input logic [WIDTH-1:0] value
);

  // Both synchronizers keep their second stage at its reset value through
  // the first edge, so the registers must hold for two edges
  localparam int      EDGES     = 2;
  localparam realtime SETTLE_NS = 0.001;

  string own_path;
  string unit_path;

  // Instance path of the unit that holds the register. No variable is
  // declared in this block, because a named scope would lengthen %m.
  initial begin
    own_path  = $sformatf("%m");
    unit_path = own_path;
    for (int n = own_path.len() - 1; n > 0; n--) begin
      if (own_path[n] == ".") begin
        unit_path = own_path.substr(0, n - 1);
        break;
      end
    end
    release_checkers++;
  end

  // A pin that falls again before the first edge cancels the check
  always @(posedge pin_rst_n) begin
    release_waiting++;
    for (int edge_index = 1; edge_index <= EDGES; edge_index++) begin
      @(posedge clk or negedge pin_rst_n);
      if (edge_index == 1) release_waiting--;
      if (pin_rst_n !== 1'b1) break;
      #(SETTLE_NS);
      if (pin_rst_n !== 1'b1) break;
      release_checks++;
      if (value !== RESET_VALUE) begin
        release_failures++;
        $display("MISS %0.3f ns: reset release: %s.%s is %h after clock edge %0d of the release, not its reset value %h",
                 $realtime, unit_path, REGISTER, value, edge_index, RESET_VALUE);
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

// Reset synchronizers, on the domain clock behind the clock controller
bind prut_reset_sync prut_reset_release_check #(
  .REGISTER    ("count_q"),
  .WIDTH       (COUNT_WIDTH),
  .RESET_VALUE ('0)
) u_count_release_check (
  .clk       (clk),
  .pin_rst_n (pin_rst_n),
  .value     (count_q)
);

bind prut_reset_sync prut_reset_release_check #(
  .REGISTER    ("release_q"),
  .RESET_VALUE (1'b0)
) u_release_release_check (
  .clk       (clk),
  .pin_rst_n (pin_rst_n),
  .value     (release_q)
);

bind prut_reset_sync prut_reset_release_check #(
  .REGISTER    ("in_reset_q"),
  .RESET_VALUE (1'b1)
) u_in_reset_release_check (
  .clk       (clk),
  .pin_rst_n (pin_rst_n),
  .value     (in_reset_q)
);

// Clock controllers, on the ungated functional clock
bind prut_occ prut_reset_release_check #(
  .REGISTER    ("occ_count_q"),
  .WIDTH       (2),
  .RESET_VALUE (2'd0)
) u_count_release_check (
  .clk       (func_clk),
  .pin_rst_n (func_rst_n),
  .value     (occ_count_q)
);

bind prut_occ prut_reset_release_check #(
  .REGISTER    ("occ_enable_q"),
  .RESET_VALUE (1'b0)
) u_enable_release_check (
  .clk       (func_clk),
  .pin_rst_n (func_rst_n),
  .value     (occ_enable_q)
);

bind prut_occ prut_reset_release_check #(
  .REGISTER    ("occ_trigger_last_q"),
  .RESET_VALUE (1'b1)
) u_trigger_release_check (
  .clk       (func_clk),
  .pin_rst_n (func_rst_n),
  .value     (occ_trigger_last_q)
);
