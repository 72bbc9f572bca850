// ---------------------------------------------------------------------------
// adb_bilinear_lane.sv  Bilinear interpolation of one footprint
// ---------------------------------------------------------------------------

module adb_bilinear_lane (
  input  logic            clk,
  input  logic [3:0][7:0] sample,
  input  logic [11:0]     fraction,
  output logic [19:0]     value
);

  // ---------------------------------------------------------------------------
  // Horizontal
  // ---------------------------------------------------------------------------

  logic signed [6:0]  fraction_x;
  logic signed [8:0]  upper_span;
  logic signed [8:0]  lower_span;
  logic signed [15:0] upper_sum;
  logic signed [15:0] lower_sum;
  logic [13:0]        upper_value;
  logic [13:0]        lower_value;
  logic [5:0]         fraction_y_hold;

  always_comb begin
    fraction_x = signed'({1'b0, fraction[5:0]});
    upper_span = signed'({1'b0, sample[1]}) - signed'({1'b0, sample[0]});
    lower_span = signed'({1'b0, sample[3]}) - signed'({1'b0, sample[2]});
    upper_sum  = signed'({2'b00, sample[0], 6'd0}) + fraction_x * upper_span;
    lower_sum  = signed'({2'b00, sample[2], 6'd0}) + fraction_x * lower_span;
  end

  always_ff @(posedge clk) begin
    upper_value     <= upper_sum[13:0];
    lower_value     <= lower_sum[13:0];
    fraction_y_hold <= fraction[11:6];
  end

  // ---------------------------------------------------------------------------
  // Vertical
  // ---------------------------------------------------------------------------

  logic signed [6:0]  fraction_y;
  logic signed [14:0] vertical_span;
  logic signed [21:0] vertical_sum;

  always_comb begin
    fraction_y    = signed'({1'b0, fraction_y_hold});
    vertical_span = signed'({1'b0, lower_value}) - signed'({1'b0, upper_value});
    vertical_sum  = signed'({2'b00, upper_value, 6'd0}) + fraction_y * vertical_span;
  end

  always_ff @(posedge clk) begin
    value <= vertical_sum[19:0];
  end

endmodule
