// ---------------------------------------------------------------------------
// adb_coord_gen.sv  Coordinate generator from corners to pixel pairs
// ---------------------------------------------------------------------------

module adb_coord_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [287:0] active_h,
  input  logic         advance,
  output logic         pair_valid,
  output logic [13:0]  pair_x_even,
  output logic [13:0]  pair_y_even,
  output logic [13:0]  pair_x_odd,
  output logic [13:0]  pair_y_odd,
  output logic [10:0]  pair_u,
  output logic [9:0]   pair_v,
  output logic [2:0]   pair_flags
);

  // ---------------------------------------------------------------------------
  // Corner evaluation
  // ---------------------------------------------------------------------------

  logic        corner_write;
  logic [2:0]  corner_slot;
  logic [15:0] corner_x;
  logic [15:0] corner_y;
  logic [3:0]  rows_done;
  logic [3:0]  setup_band;

  adb_corner_divider u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .frame_start  (frame_start),
    .active_h     (active_h),
    .setup_band   (setup_band),
    .corner_write (corner_write),
    .corner_slot  (corner_slot),
    .corner_x     (corner_x),
    .corner_y     (corner_y),
    .rows_done    (rows_done)
  );

  // ---------------------------------------------------------------------------
  // Corner rows
  // ---------------------------------------------------------------------------

  // Three slots hold the top and bottom rows of the band and the row being
  // evaluated for the band after it.
  logic [2:0]       slot_rotate;
  logic [2:0]       slot_fill;
  logic [2:0][15:0] head_x;
  logic [2:0][15:0] head_y;

  assign slot_fill = corner_slot & {3{corner_write}};

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    adb_corner_row u_row_x (
      .clk        (clk),
      .scan_en    (scan_en),
      .shift      (slot_fill[slot] | slot_rotate[slot]),
      .fill       (slot_fill[slot]),
      .fill_value (corner_x),
      .head       (head_x[slot])
    );

    adb_corner_row u_row_y (
      .clk        (clk),
      .scan_en    (scan_en),
      .shift      (slot_fill[slot] | slot_rotate[slot]),
      .fill       (slot_fill[slot]),
      .fill_value (corner_y),
      .head       (head_y[slot])
    );
  end

  // ---------------------------------------------------------------------------
  // Tile setup and pair stepping
  // ---------------------------------------------------------------------------

  logic        tile_valid;
  logic        tile_taken;
  logic [27:0] tile_x_even;
  logic [27:0] tile_x_odd;
  logic [23:0] tile_x_step;
  logic [27:0] tile_y_even;
  logic [27:0] tile_y_odd;
  logic [23:0] tile_y_step;

  adb_tile_setup u_tile_setup (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .rows_done   (rows_done),
    .head_x      (head_x),
    .head_y      (head_y),
    .tile_taken  (tile_taken),
    .setup_band  (setup_band),
    .slot_rotate (slot_rotate),
    .tile_valid  (tile_valid),
    .tile_x_even (tile_x_even),
    .tile_x_odd  (tile_x_odd),
    .tile_x_step (tile_x_step),
    .tile_y_even (tile_y_even),
    .tile_y_odd  (tile_y_odd),
    .tile_y_step (tile_y_step)
  );

  adb_pair_stepper u_stepper (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .advance     (advance),
    .tile_valid  (tile_valid),
    .tile_x_even (tile_x_even),
    .tile_x_odd  (tile_x_odd),
    .tile_x_step (tile_x_step),
    .tile_y_even (tile_y_even),
    .tile_y_odd  (tile_y_odd),
    .tile_y_step (tile_y_step),
    .tile_taken  (tile_taken),
    .pair_valid  (pair_valid),
    .pair_x_even (pair_x_even),
    .pair_y_even (pair_y_even),
    .pair_x_odd  (pair_x_odd),
    .pair_y_odd  (pair_y_odd),
    .pair_u      (pair_u),
    .pair_v      (pair_v),
    .pair_flags  (pair_flags)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((slot_fill & slot_rotate) == 3'b000)
        else $error("corner row filled and read in the same cycle");
    end
  end

endmodule
