// ---------------------------------------------------------------------------
// sram_collision_tb.sv  SRAM model run that must flag a collision
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module sram_collision_tb;

  logic        clk;
  logic        port0_enable;
  logic        port0_clk;
  logic        csb0;
  logic        web0;
  logic [3:0]  wmask0;
  logic [8:0]  addr0;
  logic [31:0] din0;
  logic [31:0] dout0;
  logic        csb1;
  logic [8:0]  addr1;
  logic [31:0] dout1;
  int          errors;

  sky130_fd_sc_hd__sdlclkp_2 u_cg (
    .GCLK (port0_clk),
    .SCE  (1'b0),
    .GATE (port0_enable),
    .CLK  (clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (port0_clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  initial begin
    clk = 1'b0;
    forever #6.25 clk = ~clk;
  end

  // Inputs change at the falling edge, clear of the sampling edge in
  // every simulator
  task automatic access(input bit write, input int write_word, input bit read,
                        input int read_word, input logic [31:0] data);
    @(negedge clk);
    port0_enable = write;
    csb0         = !write;
    web0         = !write;
    wmask0       = 4'hF;
    addr0        = 9'(write_word);
    din0         = data;
    csb1         = !read;
    addr1        = 9'(read_word);
    @(posedge clk);
  endtask

  // Read data must be valid from 3 ns after the falling edge to the next
  // rising edge
  task automatic expect_read(input logic [31:0] expected);
    #9.75;
    if (dout1 !== expected) begin
      $display("ERROR port 1 read %h, expected %h", dout1, expected);
      errors++;
    end
  endtask

  initial begin
    errors       = 0;
    port0_enable = 1'b0;
    csb0         = 1'b1;
    web0         = 1'b1;
    wmask0       = '0;
    addr0        = '0;
    din0         = '0;
    csb1         = 1'b1;
    addr1        = '0;
    repeat (2) @(posedge clk);

    // Clean accesses on two words, then read both back
    access(1, 5, 0, 0, 32'h11223344);
    access(1, 6, 1, 5, 32'h55667788);
    expect_read(32'h11223344);
    access(0, 0, 1, 6, '0);
    expect_read(32'h55667788);

    // Write and read of one word in one cycle
    access(1, 7, 1, 7, 32'hA5A5A5A5);
    access(0, 0, 0, 0, '0);
    repeat (2) @(posedge clk);
    if (errors == 0)
      $display("clean accesses passed, collision issued");
    $finish;
  end

endmodule
