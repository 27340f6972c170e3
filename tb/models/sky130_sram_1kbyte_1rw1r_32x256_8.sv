// ----------------------------------------------------------------------------
// sky130_sram_1kbyte_1rw1r_32x256_8.sv
// Behavioural model of the 256-word 1RW+1R SRAM macro
// ----------------------------------------------------------------------------

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  localparam int WORDS = 256;

  logic [31:0] mem [WORDS];

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [7:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [7:0]  addr1_q;

  // A write is taken to hold its port from its rising edge to the next one.
  // A gated clock gives no next rising edge, so the end is then estimated as
  // twice the high phase.
  logic        write_open;
  logic        write_end_known;
  realtime     write_start;
  realtime     write_end;
  logic [7:0]  write_addr;
  realtime     read_start;
  logic        read_met;

  initial begin
    write_open = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Port 0
  // --------------------------------------------------------------------------

  always @(posedge clk0 or negedge clk0) begin
    if (clk0 === 1'b1) begin
      // Input registers
      csb0_q   <= csb0;
      web0_q   <= web0;
      wmask0_q <= wmask0;
      addr0_q  <= addr0;
      din0_q   <= din0;
      dout0    <= 'x;

      write_open <= (csb0 === 1'b0) && (web0 === 1'b0);
      if ((csb0 === 1'b0) && (web0 === 1'b0)) begin
        write_end_known <= 1'b0;
        write_start     <= $realtime;
        write_addr      <= addr0;
      end
    end else if (clk0 === 1'b0) begin
      // Write with byte mask
      if (!csb0_q && !web0_q) begin
        for (int b = 0; b < 4; b++) begin
          if (wmask0_q[b]) begin
            mem[addr0_q][8*b +: 8] <= din0_q[8*b +: 8];
          end
        end
      end

      // Read
      if (!csb0_q && web0_q) begin
        dout0 <= mem[addr0_q];
      end

      if (write_open && !write_end_known) begin
        write_end_known <= 1'b1;
        write_end       <= 2.0 * $realtime - write_start;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port 1
  // --------------------------------------------------------------------------

  always @(posedge clk1 or negedge clk1) begin
    if (clk1 === 1'b1) begin
      // Input registers
      csb1_q  <= csb1;
      addr1_q <= addr1;
      dout1   <= 'x;

      if (csb1 === 1'b0) begin
        read_start <= $realtime;
        read_met   <= write_open && (!write_end_known || $realtime < write_end) && write_addr == addr1;
      end
    end else if (clk1 === 1'b0) begin
      // Read. Silicon returns undefined data to a read that meets a write of
      // its word, in flight or starting before the data is out, and the write
      // completes.
      if (!csb1_q) begin
        if (read_met || (write_open && write_start >= read_start && write_addr == addr1_q)) begin
          dout1 <= 'x;
        end else begin
          dout1 <= mem[addr1_q];
        end
      end
    end
  end

endmodule
