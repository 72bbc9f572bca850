// ---------------------------------------------------------------------------
// adb_tile_setup.sv  Tile start positions and steps for each line
// ---------------------------------------------------------------------------

module adb_tile_setup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             frame_start,
  input  logic [3:0]       rows_done,
  input  logic [2:0][15:0] head_x,
  input  logic [2:0][15:0] head_y,
  input  logic             tile_taken,
  output logic [3:0]       setup_band,
  output logic [2:0]       slot_rotate,
  output logic             tile_valid,
  output logic [27:0]      tile_x_even,
  output logic [27:0]      tile_x_odd,
  output logic [23:0]      tile_x_step,
  output logic [27:0]      tile_y_even,
  output logic [27:0]      tile_y_odd,
  output logic [23:0]      tile_y_step
);

  localparam int LAST_COLUMN = 18;
  localparam int LAST_LINE   = 575;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ROWS,
    READ,
    SPAN,
    SCALE,
    EDGE,
    SLOPE,
    WRITE
  } state_t;

  state_t     state;
  logic [9:0] line;
  logic [4:0] column;
  logic [2:0] top_slot;
  logic [2:0] bottom_slot;
  logic       line_end;

  always_comb begin
    bottom_slot = {top_slot[1:0], top_slot[2]};
    setup_band  = line[9:6];
    line_end    = (column == 5'(LAST_COLUMN));
    slot_rotate = (state == READ) ? (top_slot | bottom_slot) : 3'b000;
  end

  // ---------------------------------------------------------------------------
  // Column edges
  // ---------------------------------------------------------------------------

  // The edge of corner column c on line b of the band is
  // E = (64 - b) top + b bottom = 64 top + b (bottom - top),
  // a position with 14 fractional bits. Neighbouring edges bound a tile.
  logic signed [15:0] top_x;
  logic signed [15:0] top_y;
  logic signed [15:0] bottom_x;
  logic signed [15:0] bottom_y;
  logic signed [16:0] span_x;
  logic signed [16:0] span_y;
  logic signed [22:0] scaled_x;
  logic signed [22:0] scaled_y;
  logic signed [22:0] edge_x;
  logic signed [22:0] edge_y;
  logic signed [22:0] previous_x;
  logic signed [22:0] previous_y;
  logic signed [23:0] slope_x;
  logic signed [23:0] slope_y;
  logic signed [6:0]  line_offset;
  logic [15:0]        top_head_x;
  logic [15:0]        top_head_y;
  logic [15:0]        bottom_head_x;
  logic [15:0]        bottom_head_y;

  assign line_offset = signed'({1'b0, line[5:0]});

  // row slots of the band
  always_comb begin
    top_head_x    = '0;
    top_head_y    = '0;
    bottom_head_x = '0;
    bottom_head_y = '0;
    for (int slot = 0; slot < 3; slot++) begin
      if (top_slot[slot]) begin
        top_head_x = head_x[slot];
        top_head_y = head_y[slot];
      end
      if (bottom_slot[slot]) begin
        bottom_head_x = head_x[slot];
        bottom_head_y = head_y[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      READ: begin
        top_x    <= signed'(top_head_x);
        top_y    <= signed'(top_head_y);
        bottom_x <= signed'(bottom_head_x);
        bottom_y <= signed'(bottom_head_y);
      end
      SPAN: begin
        span_x <= 17'(bottom_x) - 17'(top_x);
        span_y <= 17'(bottom_y) - 17'(top_y);
      end
      SCALE: begin
        scaled_x <= line_offset * span_x;
        scaled_y <= line_offset * span_y;
      end
      EDGE: begin
        edge_x <= 23'(signed'({top_x, 6'd0})) + scaled_x;
        edge_y <= 23'(signed'({top_y, 6'd0})) + scaled_y;
      end
      SLOPE: begin
        slope_x <= 24'(edge_x) - 24'(previous_x);
        slope_y <= 24'(edge_y) - 24'(previous_y);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if ((state == SLOPE && column == '0) || (state == WRITE && !tile_valid)) begin
      previous_x <= edge_x;
      previous_y <= edge_y;
    end
  end

  // ---------------------------------------------------------------------------
  // Tile register
  // ---------------------------------------------------------------------------

  // A tile starts at 64 E(c) for its even pixel and 64 E(c) + S for its odd
  // pixel, with S = E(c+1) - E(c), and a pair steps by 2 S.
  logic tile_clk;
  logic tile_load;

  assign tile_load = (state == WRITE) & ~tile_valid;

  adb_clock_gate u_cg_tile (
    .clk         (clk),
    .enable      (tile_load),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_x_even <= {previous_x[21:0], 6'd0};
    tile_x_odd  <= {previous_x[21:0], 6'd0} + 28'(slope_x);
    tile_x_step <= {slope_x[22:0], 1'b0};
    tile_y_even <= {previous_y[21:0], 6'd0};
    tile_y_odd  <= {previous_y[21:0], 6'd0} + 28'(slope_y);
    tile_y_step <= {slope_y[22:0], 1'b0};
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic column_done;

  assign column_done = (state == SLOPE && column == '0) || tile_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      line       <= '0;
      column     <= '0;
      top_slot   <= 3'b001;
      tile_valid <= 1'b0;
    end else if (frame_start) begin
      state      <= WAIT_ROWS;
      line       <= '0;
      column     <= '0;
      top_slot   <= 3'b001;
      tile_valid <= 1'b0;
    end else begin
      case (state)
        WAIT_ROWS: begin
          if (rows_done >= setup_band + 4'd2) begin
            state <= READ;
          end
        end
        READ: begin
          state <= SPAN;
        end
        SPAN: begin
          state <= SCALE;
        end
        SCALE: begin
          state <= EDGE;
        end
        EDGE: begin
          state <= SLOPE;
        end
        SLOPE: begin
          if (column != '0) begin
            state <= WRITE;
          end
        end
        default: begin
        end
      endcase

      if (column_done) begin
        if (line_end) begin
          column <= '0;
          line   <= line + 1'b1;
          if (line[5:0] == 6'd63) begin
            top_slot <= bottom_slot;
          end
        end else begin
          column <= column + 1'b1;
        end
        state <= (line_end && line == 10'(LAST_LINE)) ? IDLE : WAIT_ROWS;
      end

      if (tile_load) begin
        tile_valid <= 1'b1;
      end else if (tile_taken) begin
        tile_valid <= 1'b0;
      end
    end
  end

endmodule
