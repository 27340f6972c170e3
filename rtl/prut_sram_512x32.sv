// ----------------------------------------------------------------------------
// prut_sram_512x32.sv
// 512-word 1RW+1R SRAM wrapper with registered read data
// ----------------------------------------------------------------------------

module prut_sram_512x32 #(
  parameter bit GATE_READ0 = 1'b0,
  parameter bit GATE_READ1 = 1'b0
) (
  input  logic        test_mode,
  input  logic        rst0_n,
  input  logic        rst1_n,
  input  logic        clk0,
  input  logic        en0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        clk1,
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        read0_pending_q;
  logic        read1_pending_q;
  logic [31:0] rdata0_q;
  logic [31:0] rdata1_q;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (!en0),
    .web0   (!we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (macro_dout0),
    .clk1   (clk1),
    .csb1   (!en1),
    .addr1  (addr1),
    .dout1  (macro_dout1)
  );

  // The macro drives read data after the falling edge, so it is taken at the
  // rising edge that follows the request.

  // A port whose reads are rare takes its read data through a clock gate
  // in place of the hold multiplexer.

  // The read flags are reset with their port's domain, so that a gated port
  // never latches an unknown enable.

  // Port 0 read data
  always_ff @(posedge clk0 or negedge rst0_n) begin
    if (!rst0_n) begin
      read0_pending_q <= 1'b0;
    end else begin
      read0_pending_q <= en0 & !we0;
    end
  end

  if (GATE_READ0) begin : gen_read0_gated
    logic read0_clk;

    prut_bank_gate u_read0_gate (
      .clk         (clk0),
      .enable      (read0_pending_q),
      .test_enable (test_mode),
      .gclk        (read0_clk)
    );

    always_ff @(posedge read0_clk) begin
      rdata0_q <= macro_dout0;
    end
  end else begin : gen_read0_held
    always_ff @(posedge clk0) begin
      if (read0_pending_q) begin
        rdata0_q <= macro_dout0;
      end
    end
  end

  assign rdata0 = rdata0_q;

  // Port 1 read data
  always_ff @(posedge clk1 or negedge rst1_n) begin
    if (!rst1_n) begin
      read1_pending_q <= 1'b0;
    end else begin
      read1_pending_q <= en1;
    end
  end

  if (GATE_READ1) begin : gen_read1_gated
    logic read1_clk;

    prut_bank_gate u_read1_gate (
      .clk         (clk1),
      .enable      (read1_pending_q),
      .test_enable (test_mode),
      .gclk        (read1_clk)
    );

    always_ff @(posedge read1_clk) begin
      rdata1_q <= macro_dout1;
    end
  end else begin : gen_read1_held
    always_ff @(posedge clk1) begin
      if (read1_pending_q) begin
        rdata1_q <= macro_dout1;
      end
    end
  end

  assign rdata1 = rdata1_q;

endmodule
