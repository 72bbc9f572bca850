// ---------------------------------------------------------------------------
// adb_glare_box.sv  Attenuation of one glare box for a pair
// ---------------------------------------------------------------------------

module adb_glare_box (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [10:0] pixel_u,
  input  logic [9:0]  pixel_v,
  input  logic [31:0] box_x,
  input  logic [31:0] box_y,
  input  logic [31:0] box_shape,
  output logic [8:0]  atten_even,
  output logic [8:0]  atten_odd
);

  logic [10:0] first_column;
  logic [10:0] last_column;
  logic [9:0]  first_line;
  logic [9:0]  last_line;
  logic [7:0]  margin;
  logic [7:0]  slope;
  logic [7:0]  floor_level;
  logic        box_enable;

  assign first_column = box_x[10:0];
  assign last_column  = box_x[26:16];
  assign first_line   = box_y[9:0];
  assign last_line    = box_y[25:16];
  assign margin       = box_shape[7:0];
  assign slope        = box_shape[15:8];
  assign floor_level  = box_shape[23:16];
  assign box_enable   = box_shape[31];

  // ---------------------------------------------------------------------------
  // Distances to the dilated edges
  // ---------------------------------------------------------------------------

  // Loaded together with the arbiter's held pair, so the stage is behind the
  // stall and the rest of the box runs freely from the grant.
  logic               edge_clk;
  logic signed [12:0] column_u;
  logic signed [12:0] line_v;
  logic signed [12:0] before_even;
  logic signed [12:0] after_even;
  logic signed [12:0] before_odd;
  logic signed [12:0] after_odd;
  logic signed [12:0] above;
  logic signed [12:0] below;

  adb_clock_gate u_cg_box (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_comb begin
    column_u = signed'({2'b00, pixel_u});
    line_v   = signed'({3'b000, pixel_v});
  end

  always_ff @(posedge edge_clk) begin
    before_even <= signed'({2'b00, first_column}) - signed'({5'd0, margin}) - column_u;
    after_even  <= column_u - signed'({2'b00, last_column}) - signed'({5'd0, margin});
    before_odd  <= signed'({2'b00, first_column}) - signed'({5'd0, margin}) - column_u - 13'sd1;
    after_odd   <= column_u - signed'({2'b00, last_column}) - signed'({5'd0, margin}) + 13'sd1;
    above       <= signed'({3'b000, first_line}) - signed'({5'd0, margin}) - line_v;
    below       <= line_v - signed'({3'b000, last_line}) - signed'({5'd0, margin});
  end

  // ---------------------------------------------------------------------------
  // Chebyshev distance
  // ---------------------------------------------------------------------------

  // max(near_side, far_side, 0), limited to 1023
  function automatic logic [9:0] outside_distance(input logic signed [12:0] near_side,
                                                  input logic signed [12:0] far_side);
    logic signed [12:0] larger;
    larger = (near_side > far_side) ? near_side : far_side;
    if (larger[12]) begin
      return 10'd0;
    end else if (larger > 13'sd1023) begin
      return 10'd1023;
    end else begin
      return larger[9:0];
    end
  endfunction

  logic [9:0] column_even;
  logic [9:0] column_odd;
  logic [9:0] line_distance;
  logic [9:0] distance_even;
  logic [9:0] distance_odd;

  always_ff @(posedge clk) begin
    column_even   <= outside_distance(before_even, after_even);
    column_odd    <= outside_distance(before_odd, after_odd);
    line_distance <= outside_distance(above, below);
  end

  always_ff @(posedge clk) begin
    distance_even <= (column_even > line_distance) ? column_even : line_distance;
    distance_odd  <= (column_odd > line_distance) ? column_odd : line_distance;
  end

  // ---------------------------------------------------------------------------
  // Soft edge
  // ---------------------------------------------------------------------------

  // Only rise / 4 is used, so the two bits below it are not registered.
  logic [17:0] rise_full_even;
  logic [17:0] rise_full_odd;
  logic [15:0] rise_even;
  logic [15:0] rise_odd;

  always_comb begin
    rise_full_even = slope * distance_even;
    rise_full_odd  = slope * distance_odd;
  end

  always_ff @(posedge clk) begin
    rise_even <= rise_full_even[17:2];
    rise_odd  <= rise_full_odd[17:2];
  end

  // min(256, floor + rise / 4), or 256 for a disabled box; quarter_rise is
  // rise / 4
  function automatic logic [8:0] attenuation(input logic [15:0] quarter_rise,
                                             input logic [7:0]  level_floor,
                                             input logic        enable);
    logic [8:0] level;
    level = {1'b0, level_floor} + {1'b0, quarter_rise[7:0]};
    if (!enable || quarter_rise[15:8] != '0 || level[8]) begin
      return 9'd256;
    end else begin
      return level;
    end
  endfunction

  always_ff @(posedge clk) begin
    atten_even <= attenuation(rise_even, floor_level, box_enable);
    atten_odd  <= attenuation(rise_odd, floor_level, box_enable);
  end

endmodule
