// ---------------------------------------------------------------------------
// adb_fetch_request.sv  Quad requests of both footprints by bank
// ---------------------------------------------------------------------------

module adb_fetch_request (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            advance,

  input  logic            pair_valid,
  input  logic [13:0]     pair_x_even,
  input  logic [13:0]     pair_y_even,
  input  logic [13:0]     pair_x_odd,
  input  logic [13:0]     pair_y_odd,
  input  logic [10:0]     pair_u,
  input  logic [9:0]      pair_v,
  input  logic [2:0]      pair_flags,

  output logic            request_valid,
  output logic [7:0]      request_even_read,
  output logic [7:0][8:0] request_even_word,
  output logic [7:0]      request_odd_read,
  output logic [7:0][8:0] request_odd_word,
  output logic [8:0]      request_even_select,
  output logic [8:0]      request_odd_select,
  output logic [11:0]     request_even_fraction,
  output logic [11:0]     request_odd_fraction,
  output logic [10:0]     request_u,
  output logic [9:0]      request_v,
  output logic [2:0]      request_flags
);

  // ---------------------------------------------------------------------------
  // Footprints
  // ---------------------------------------------------------------------------

  logic [1:0][13:0]     position_x;
  logic [1:0][13:0]     position_y;
  logic [1:0][7:0]      bank_read;
  logic [1:0][7:0][8:0] bank_word;
  logic [1:0][8:0]      sample_select;
  logic [1:0][11:0]     fraction;

  assign position_x = {pair_x_odd, pair_x_even};
  assign position_y = {pair_y_odd, pair_y_even};

  // Sample k of a footprint lies at (x + k[0], y + k[1]). A sample outside
  // the 128x128 grid reads no bank and is set to zero in the read return.
  for (genvar side = 0; side < 2; side++) begin : g_footprint
    logic [8:0]      left;
    logic [8:0]      right;
    logic [8:0]      upper;
    logic [8:0]      lower;
    logic [3:0]      in_grid;
    logic [3:0][8:0] sample_x;
    logic [3:0][8:0] sample_y;
    logic [3:0][2:0] sample_bank;
    logic [3:0][8:0] sample_word;

    always_comb begin
      left  = {position_x[side][13], position_x[side][13:6]};
      right = left + 9'd1;
      upper = {position_y[side][13], position_y[side][13:6]};
      lower = upper + 9'd1;

      sample_x = {right, left, right, left};
      sample_y = {lower, lower, upper, upper};

      for (int sample = 0; sample < 4; sample++) begin
        in_grid[sample]     = (sample_x[sample][8:7] == 2'b00) & (sample_y[sample][8:7] == 2'b00);
        sample_bank[sample] = {sample_y[sample][1], sample_x[sample][2:1]};
        sample_word[sample] = {sample_y[sample][6:2], sample_x[sample][6:3]};
      end

      // the quads of one footprint lie in different banks, so an OR merges them
      for (int bank = 0; bank < 8; bank++) begin
        bank_read[side][bank] = 1'b0;
        bank_word[side][bank] = '0;
        for (int sample = 0; sample < 4; sample++) begin
          if (in_grid[sample] && sample_bank[sample] == 3'(bank)) begin
            bank_read[side][bank] = 1'b1;
            bank_word[side][bank] = bank_word[side][bank] | sample_word[sample];
          end
        end
      end

      sample_select[side] = {in_grid, upper[1:0], left[2:0]};
      fraction[side]      = {position_y[side][5:0], position_x[side][5:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  logic request_clk;

  adb_clock_gate u_cg_request (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= pair_valid;
    end
  end

  always_ff @(posedge request_clk) begin
    request_even_read     <= bank_read[0];
    request_even_word     <= bank_word[0];
    request_odd_read      <= bank_read[1];
    request_odd_word      <= bank_word[1];
    request_even_select   <= sample_select[0];
    request_odd_select    <= sample_select[1];
    request_even_fraction <= fraction[0];
    request_odd_fraction  <= fraction[1];
    request_u             <= pair_u;
    request_v             <= pair_v;
    request_flags         <= pair_flags;
  end

endmodule
