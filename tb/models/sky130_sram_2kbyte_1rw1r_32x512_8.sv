// ----------------------------------------------------------------------------
// sky130_sram_2kbyte_1rw1r_32x512_8.sv
// Behavioural model of the 512-word 1RW+1R SRAM macro
// ----------------------------------------------------------------------------

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  localparam int WORDS = 512;

  logic [31:0] mem [WORDS];

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [8:0]  addr1_q;

  // An access is taken to hold its port from its rising edge to the next one.
  // A gated clock gives no next rising edge, so the end is then estimated as
  // twice the high phase.
  logic        write_open;
  logic        write_end_known;
  realtime     write_start;
  realtime     write_end;
  logic [8:0]  write_addr;
  logic        read_open;
  logic        read_end_known;
  realtime     read_start;
  realtime     read_end;
  logic [8:0]  read_addr;

  initial begin
    write_open = 1'b0;
    read_open  = 1'b0;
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

      // Silicon returns undefined data to a read that meets a write in flight
      write_open <= (csb0 === 1'b0) && (web0 === 1'b0);
      if ((csb0 === 1'b0) && (web0 === 1'b0)) begin
        assert (!(read_open && (!read_end_known || $realtime < read_end) && read_addr == addr0))
          else $error("%m: port 0 write of address %0d meets a port 1 read", addr0);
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

      read_open <= (csb1 === 1'b0);
      if (csb1 === 1'b0) begin
        assert (!(write_open && (!write_end_known || $realtime < write_end) && write_addr == addr1))
          else $error("%m: port 1 read of address %0d meets a port 0 write", addr1);
        read_end_known <= 1'b0;
        read_start     <= $realtime;
        read_addr      <= addr1;
      end
    end else if (clk1 === 1'b0) begin
      // Read
      if (!csb1_q) begin
        dout1 <= mem[addr1_q];
      end

      if (read_open && !read_end_known) begin
        read_end_known <= 1'b1;
        read_end       <= 2.0 * $realtime - read_start;
      end
    end
  end

endmodule
