// ---------------------------------------------------------------------------
// adb_sram_bank.sv  One distribution bank with pin registers
// ---------------------------------------------------------------------------

module adb_sram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Port 0, host read and write
  input  logic        host_enable,
  input  logic        host_write,
  input  logic [8:0]  host_address,
  input  logic [31:0] host_data,
  output logic [31:0] host_read_data,

  // Port 1, pixel fetch
  input  logic        fetch_enable,
  input  logic [8:0]  fetch_address,
  output logic [31:0] fetch_data
);

  // ---------------------------------------------------------------------------
  // Port 0 registers
  // ---------------------------------------------------------------------------

  // Controls take the synchronized reset synchronously, and address and data
  // have no reset. A reset then never alters a cycle already under way.
  logic        host_active;
  logic        host_write_n;
  logic        host_capture;
  logic [8:0]  host_address_q;
  logic [31:0] host_data_q;
  logic        host_clk;
  logic        host_chip_select_n;
  logic [31:0] host_dout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_active  <= 1'b0;
      host_write_n <= 1'b1;
      host_capture <= 1'b0;
    end else begin
      host_active  <= host_enable;
      host_write_n <= !(host_enable && host_write);
      host_capture <= !host_chip_select_n && host_write_n;
    end
  end

  always_ff @(posedge clk) begin
    if (host_enable) begin
      host_address_q <= host_address;
      host_data_q    <= host_data;
    end
  end

  // Port 0 runs only for the cycle in which the macro must sample.
  adb_clock_gate u_cg_port0 (
    .clk         (clk),
    .enable      (host_active),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  assign host_chip_select_n = !host_active || test_mode;

  // ---------------------------------------------------------------------------
  // Port 1 registers
  // ---------------------------------------------------------------------------

  logic        fetch_active;
  logic        fetch_capture;
  logic [8:0]  fetch_address_q;
  logic        fetch_chip_select_n;
  logic [31:0] fetch_dout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active  <= 1'b0;
      fetch_capture <= 1'b0;
    end else begin
      fetch_active  <= fetch_enable;
      fetch_capture <= !fetch_chip_select_n;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_enable) begin
      fetch_address_q <= fetch_address;
    end
  end

  assign fetch_chip_select_n = !fetch_active || test_mode;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (host_clk),
    .csb0   (host_chip_select_n),
    .web0   (host_write_n),
    .wmask0 (4'b1111),
    .addr0  (host_address_q),
    .din0   (host_data_q),
    .dout0  (host_dout),
    .clk1   (clk),
    .csb1   (fetch_chip_select_n),
    .addr1  (fetch_address_q),
    .dout1  (fetch_dout)
  );

  // ---------------------------------------------------------------------------
  // Read data capture
  // ---------------------------------------------------------------------------

  // Read data is valid after the falling edge and is captured at the next
  // rising edge. These flops must be placed at the data pins.
  always_ff @(posedge clk) begin
    if (host_capture) begin
      host_read_data <= host_dout;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_capture) begin
      fetch_data <= fetch_dout;
    end
  end

endmodule
