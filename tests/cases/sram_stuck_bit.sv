// ---------------------------------------------------------------------------
// sram_stuck_bit.sv  SRAM model with read bit 13 stuck low
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  localparam logic [31:0] STUCK_LOW = 32'h0000_2000;

  reg [31:0] memory [0:511];
  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [8:0]  addr1_reg;

  always @(posedge clk0) begin
    csb0_reg   = csb0;
    web0_reg   = web0;
    wmask0_reg = wmask0;
    addr0_reg  = addr0;
    din0_reg   = din0;
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg)
      for (int n = 0; n < 4; n++)
        if (wmask0_reg[n])
          memory[addr0_reg][8 * n +: 8] = din0_reg[8 * n +: 8];
    if (!csb0_reg && web0_reg)
      dout0 <= #3 memory[addr0_reg];
  end

  always @(posedge clk1) begin
    csb1_reg  = csb1;
    addr1_reg = addr1;
  end

  always @(negedge clk1)
    if (!csb1_reg)
      dout1 <= #3 memory[addr1_reg] & ~STUCK_LOW;

endmodule
