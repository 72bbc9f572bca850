// ---------------------------------------------------------------------------
// sky130_sram_2kbyte_1rw1r_32x512_8.sv  Simulation model of the 512x32 SRAM macro
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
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

  localparam real READ_DELAY = 3.0;
  localparam real HOLD_DELAY = 1.0;

  reg [31:0] memory [0:511];

  // =========================================================================
  // Port 0, read and write
  // =========================================================================

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  realtime   port0_edge;

  initial port0_edge = -1.0;

  always @(posedge clk0) begin
    csb0_reg   = csb0;
    web0_reg   = web0;
    wmask0_reg = wmask0;
    addr0_reg  = addr0;
    din0_reg   = din0;
    port0_edge = $realtime;
    dout0 <= #(HOLD_DELAY) 32'bx;
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int n = 0; n < 4; n++)
        if (wmask0_reg[n])
          memory[addr0_reg][8 * n +: 8] = din0_reg[8 * n +: 8];
    end
    if (!csb0_reg && web0_reg)
      dout0 <= #(READ_DELAY) memory[addr0_reg];
  end

  // =========================================================================
  // Port 1, read only
  // =========================================================================

  reg        csb1_reg;
  reg [8:0]  addr1_reg;
  realtime   port1_edge;
  reg        collision;

  initial begin
    port1_edge = -1.0;
    collision  = 1'b0;
  end

  always @(posedge clk1) begin
    csb1_reg   = csb1;
    addr1_reg  = addr1;
    port1_edge = $realtime;
    collision  = 1'b0;
    dout1 <= #(HOLD_DELAY) 32'bx;
  end

  // =========================================================================
  // Write against read on one word
  // =========================================================================

  // Both ports register at the same core clock edge, but port 0 runs on a
  // gated copy of the clock that may arrive a delta later. The check is
  // made at the falling edge of clk1, once both edges of the cycle are in.
  always @(negedge clk1) begin
    if (!csb1_reg && port0_edge == port1_edge && !csb0_reg && !web0_reg
        && addr0_reg == addr1_reg) begin
      collision = 1'b1;
      $error("%m: port 0 write and port 1 read of word %0d in one cycle", addr1_reg);
    end
    if (!csb1_reg)
      dout1 <= #(READ_DELAY) (collision ? 32'bx : memory[addr1_reg]);
  end

endmodule
