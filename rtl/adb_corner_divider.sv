// ---------------------------------------------------------------------------
// adb_corner_divider.sv  Exact homography at tile corners, row by row
// ---------------------------------------------------------------------------

module adb_corner_divider (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_start,
  input  logic [287:0] active_h,
  input  logic [3:0]   setup_band,
  output logic         corner_write,
  output logic [2:0]   corner_slot,
  output logic [15:0]  corner_x,
  output logic [15:0]  corner_y,
  output logic [3:0]   rows_done
);

  // Over the frame |N| and D stay below 2^42, so 44 bits hold them.
  // K = N + 128 D takes 52 bits, and the remainder stays below D.
  localparam int NUMERATOR_W = 44;
  localparam int SHIFTED_W   = 52;
  localparam int REMAINDER_W = 44;
  localparam int LAST_COLUMN = 18;
  localparam int LAST_ROW    = 9;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ROW,
    SETUP,
    CHECK,
    STEP,
    WRITE
  } state_t;

  // ---------------------------------------------------------------------------
  // Coefficients
  // ---------------------------------------------------------------------------

  // index 0 is Nx, 1 is Ny, 2 is D
  logic [2:0][NUMERATOR_W-1:0] base;
  logic [2:0][NUMERATOR_W-1:0] column_step;
  logic [2:0][NUMERATOR_W-1:0] row_step;

  always_comb begin
    for (int term = 0; term < 3; term++) begin
      base[term]        = NUMERATOR_W'(signed'(active_h[96*term + 64 +: 32]));
      column_step[term] = NUMERATOR_W'(signed'({active_h[96*term +: 32], 6'd0}));
      row_step[term]    = NUMERATOR_W'(signed'({active_h[96*term + 32 +: 32], 6'd0}));
    end
  end

  // ---------------------------------------------------------------------------
  // Numerators
  // ---------------------------------------------------------------------------

  state_t                      state;
  logic [3:0]                  row;
  logic [4:0]                  column;
  logic [3:0]                  bit_count;
  logic                        row_end;
  logic [2:0][NUMERATOR_W-1:0] row_numerator;
  logic [2:0][NUMERATOR_W-1:0] corner_numerator;
  logic [2:0][NUMERATOR_W-1:0] next_numerator;

  // the corner to the right, or the first corner of the next row
  always_comb begin
    row_end = (column == 5'(LAST_COLUMN));
    for (int term = 0; term < 3; term++) begin
      next_numerator[term] = row_end ? row_numerator[term] + row_step[term]
                                     : corner_numerator[term] + column_step[term];
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      row_numerator    <= base;
      corner_numerator <= base;
    end else if (state == WRITE) begin
      corner_numerator <= next_numerator;
      if (row_end) begin
        row_numerator <= next_numerator;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Division
  // ---------------------------------------------------------------------------

  // X = floor(256 Nx / D) + 32768 = floor(256 K / D) with K = Nx + 128 D.
  // K < 0 clamps low, K >> 8 >= D clamps high, and otherwise sixteen
  // restoring steps on K >> 8 and the bits K[7:0], 0000_0000 give X.
  // Y follows X through the same datapath.
  logic                   second;
  logic [NUMERATOR_W-1:0] numerator;
  logic [SHIFTED_W-1:0]   shifted;
  logic [NUMERATOR_W-1:0] divisor;
  logic                   divisor_nonpositive;
  logic [REMAINDER_W-1:0] remainder;
  logic [7:0]             dividend_low;
  logic [15:0]            quotient;
  logic                   below;
  logic                   above;
  logic [REMAINDER_W-1:0] minuend;
  logic [REMAINDER_W:0]   trial;
  logic [15:0]            result;
  logic [15:0]            result_x;

  // D stays in place until the corner is written
  always_comb begin
    divisor             = corner_numerator[2];
    divisor_nonpositive = divisor[NUMERATOR_W-1] | (divisor == '0);
    numerator           = second ? corner_numerator[1] : corner_numerator[0];
    shifted             = SHIFTED_W'(signed'(numerator)) + SHIFTED_W'(signed'({divisor, 7'd0}));

    if (state == CHECK) begin
      minuend = remainder;
    end else begin
      minuend = {remainder[REMAINDER_W-2:0], dividend_low[7]};
    end
    trial = {1'b0, minuend} - {1'b0, divisor};
  end

  always_ff @(posedge clk) begin
    case (state)
      SETUP: begin
        remainder    <= shifted[SHIFTED_W-1:8];
        dividend_low <= shifted[7:0];
        below        <= shifted[SHIFTED_W-1];
        if (second) begin
          result_x <= result;
        end
      end
      CHECK: begin
        above <= ~trial[REMAINDER_W];
      end
      STEP: begin
        remainder    <= trial[REMAINDER_W] ? minuend : trial[REMAINDER_W-1:0];
        quotient     <= {quotient[14:0], ~trial[REMAINDER_W]};
        dividend_low <= {dividend_low[6:0], 1'b0};
      end
      default: begin
      end
    endcase
  end

  // clamping and the D <= 0 case
  always_comb begin
    if (divisor_nonpositive || below) begin
      result = 16'h8000;
    end else if (above) begin
      result = 16'h7FFF;
    end else begin
      result = {~quotient[15], quotient[14:0]};
    end
  end

  assign corner_x = result_x;
  assign corner_y = result;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Row r goes into the slot of band r-2, which the tile setup has left.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      second      <= 1'b0;
      row         <= '0;
      column      <= '0;
      bit_count   <= '0;
      corner_slot <= 3'b001;
    end else if (frame_start) begin
      state       <= WAIT_ROW;
      second      <= 1'b0;
      row         <= '0;
      column      <= '0;
      bit_count   <= '0;
      corner_slot <= 3'b001;
    end else begin
      case (state)
        WAIT_ROW: begin
          if ({1'b0, row} <= {1'b0, setup_band} + 5'd2) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= CHECK;
        end
        CHECK: begin
          state     <= STEP;
          bit_count <= '0;
        end
        STEP: begin
          bit_count <= bit_count + 1'b1;
          if (bit_count == 4'd15) begin
            second <= ~second;
            state  <= second ? WRITE : SETUP;
          end
        end
        WRITE: begin
          if (row_end) begin
            column      <= '0;
            row         <= row + 1'b1;
            corner_slot <= {corner_slot[1:0], corner_slot[2]};
            state       <= (row == 4'(LAST_ROW)) ? IDLE : WAIT_ROW;
          end else begin
            column <= column + 1'b1;
            state  <= SETUP;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign corner_write = (state == WRITE);
  assign rows_done    = row;

endmodule
