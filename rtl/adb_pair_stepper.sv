// ---------------------------------------------------------------------------
// adb_pair_stepper.sv  Source positions of each pixel pair
// ---------------------------------------------------------------------------

module adb_pair_stepper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        advance,

  input  logic        tile_valid,
  input  logic [27:0] tile_x_even,
  input  logic [27:0] tile_x_odd,
  input  logic [23:0] tile_x_step,
  input  logic [27:0] tile_y_even,
  input  logic [27:0] tile_y_odd,
  input  logic [23:0] tile_y_step,
  output logic        tile_taken,

  output logic        pair_valid,
  output logic [13:0] pair_x_even,
  output logic [13:0] pair_y_even,
  output logic [13:0] pair_x_odd,
  output logic [13:0] pair_y_odd,
  output logic [10:0] pair_u,
  output logic [9:0]  pair_v,
  output logic [2:0]  pair_flags
);

  localparam int LAST_PAIR   = 31;
  localparam int LAST_COLUMN = 17;
  localparam int LAST_LINE   = 575;

  logic        stepper_clk;
  logic        step;
  logic        tile_end;
  logic [4:0]  tile_pair;
  logic [4:0]  column;
  logic [9:0]  line;
  logic [27:0] x_even;
  logic [27:0] x_odd;
  logic [27:0] y_even;
  logic [27:0] y_odd;
  logic [23:0] x_step;
  logic [23:0] y_step;

  // A pair leaves when the arbiter takes the request stage's pair, and the
  // next tile loads in the same cycle, so tiles and lines follow without a gap.
  // The stall only reaches the clock-gate enable: with a pair held, every
  // clock of the gated registers is a step.
  always_comb begin
    step       = pair_valid & advance;
    tile_end   = (tile_pair == 5'(LAST_PAIR));
    tile_taken = tile_valid & (~pair_valid | (step & tile_end));
  end

  adb_clock_gate u_cg_stepper (
    .clk         (clk),
    .enable      (step | (~pair_valid & tile_valid) | frame_start),
    .test_enable (scan_en),
    .gated_clk   (stepper_clk)
  );

  // ---------------------------------------------------------------------------
  // Pair counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge stepper_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      tile_pair  <= '0;
      column     <= '0;
      line       <= '0;
    end else if (frame_start) begin
      pair_valid <= 1'b0;
      tile_pair  <= '0;
      column     <= '0;
      line       <= '0;
    end else if (pair_valid) begin
      tile_pair <= tile_pair + 1'b1;
      if (tile_end) begin
        pair_valid <= tile_valid;
        if (column == 5'(LAST_COLUMN)) begin
          column <= '0;
          line   <= line + 1'b1;
        end else begin
          column <= column + 1'b1;
        end
      end
    end else begin
      pair_valid <= tile_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Positions
  // ---------------------------------------------------------------------------

  logic load;

  assign load = tile_valid & (~pair_valid | tile_end);

  always_ff @(posedge stepper_clk) begin
    if (load) begin
      x_even <= tile_x_even;
      x_odd  <= tile_x_odd;
      y_even <= tile_y_even;
      y_odd  <= tile_y_odd;
      x_step <= tile_x_step;
      y_step <= tile_y_step;
    end else begin
      x_even <= x_even + 28'(signed'(x_step));
      x_odd  <= x_odd + 28'(signed'(x_step));
      y_even <= y_even + 28'(signed'(y_step));
      y_odd  <= y_odd + 28'(signed'(y_step));
    end
  end

  // sample position with 6 fractional bits: x = P >> 20, fraction (P >> 14) & 63
  always_comb begin
    pair_x_even   = x_even[27:14];
    pair_x_odd    = x_odd[27:14];
    pair_y_even   = y_even[27:14];
    pair_y_odd    = y_odd[27:14];
    pair_u        = {column, tile_pair, 1'b0};
    pair_v        = line;
    pair_flags[0] = (line == '0) & (column == '0) & (tile_pair == '0);
    pair_flags[1] = (column == 5'(LAST_COLUMN)) & tile_end;
    pair_flags[2] = (column == 5'(LAST_COLUMN)) & tile_end & (line == 10'(LAST_LINE));
  end

endmodule
