// ---------------------------------------------------------------------------
// adb_corner_row.sv  One row of corner values as a shift ring
// ---------------------------------------------------------------------------

module adb_corner_row (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        shift,
  input  logic        fill,
  input  logic [15:0] fill_value,
  output logic [15:0] head
);

  localparam int CORNERS = 19;

  logic                     row_clk;
  logic [CORNERS-1:0][15:0] entry;

  adb_clock_gate u_cg_row (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // A fill shifts a new corner in at the tail. Otherwise the head moves to
  // the tail, so 19 shifts bring the row back in order.
  always_ff @(posedge row_clk) begin
    entry <= {fill ? fill_value : entry[0], entry[CORNERS-1:1]};
  end

  assign head = entry[0];

endmodule
