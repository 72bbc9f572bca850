// ---------------------------------------------------------------------------
// sky130_fd_sc_hd__sdlclkp_2.sv  Behavioural clock gate cell with scan enable
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module sky130_fd_sc_hd__sdlclkp_2 (
  output wire GCLK,
  input  wire SCE,
  input  wire GATE,
  input  wire CLK
`ifdef USE_POWER_PINS
  ,
  input  wire VPWR,
  input  wire VGND,
  input  wire VPB,
  input  wire VNB
`endif
);

  reg enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
