// ---------------------------------------------------------------------------
// adb_read_return.sv  Bank data transport and footprint sample selection
// ---------------------------------------------------------------------------

module adb_read_return (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            fetch_first,
  input  logic            fetch_last,
  input  logic [8:0]      fetch_even_select,
  input  logic [8:0]      fetch_odd_select,
  input  logic [11:0]     fetch_even_fraction,
  input  logic [11:0]     fetch_odd_fraction,
  input  logic [2:0]      fetch_flags,
  input  logic [8*32-1:0] fetch_data,

  output logic            sample_valid,
  output logic [3:0][7:0] sample_even,
  output logic [3:0][7:0] sample_odd,
  output logic [11:0]     sample_even_fraction,
  output logic [11:0]     sample_odd_fraction,
  output logic [2:0]      sample_flags
);

  // A fetch presented in cycle t is in fetch_data in t+3 and in the
  // transport register in t+4, so the pair's token is delayed four cycles.
  localparam int TOKEN_DELAY = 4;

  // ---------------------------------------------------------------------------
  // Token delay
  // ---------------------------------------------------------------------------

  logic [TOKEN_DELAY-1:0]        first_delay;
  logic [TOKEN_DELAY-1:0]        last_delay;
  logic [TOKEN_DELAY-1:0][8:0]   even_select_delay;
  logic [TOKEN_DELAY-1:0][8:0]   odd_select_delay;
  logic [TOKEN_DELAY-1:0][11:0]  even_fraction_delay;
  logic [TOKEN_DELAY-1:0][11:0]  odd_fraction_delay;
  logic [TOKEN_DELAY-1:0][2:0]   flags_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delay <= '0;
      last_delay  <= '0;
    end else begin
      first_delay <= {first_delay[TOKEN_DELAY-2:0], fetch_first};
      last_delay  <= {last_delay[TOKEN_DELAY-2:0], fetch_last};
    end
  end

  always_ff @(posedge clk) begin
    even_select_delay   <= {even_select_delay[TOKEN_DELAY-2:0], fetch_even_select};
    odd_select_delay    <= {odd_select_delay[TOKEN_DELAY-2:0], fetch_odd_select};
    even_fraction_delay <= {even_fraction_delay[TOKEN_DELAY-2:0], fetch_even_fraction};
    odd_fraction_delay  <= {odd_fraction_delay[TOKEN_DELAY-2:0], fetch_odd_fraction};
    flags_delay         <= {flags_delay[TOKEN_DELAY-2:0], fetch_flags};
  end

  // ---------------------------------------------------------------------------
  // Transport
  // ---------------------------------------------------------------------------

  logic [7:0][31:0] bank_word;

  always_ff @(posedge clk) begin
    bank_word <= fetch_data;
  end

  // ---------------------------------------------------------------------------
  // Sample selection
  // ---------------------------------------------------------------------------

  // The eight words form a 4-row by 8-column patch of samples: row y[1:0]
  // and column x[2:0] sit in bank {y[1], x[2:1]}, byte {y[0], x[0]}.
  logic [1:0][8:0]      select;
  logic [1:0][3:0][7:0] sample;

  assign select = {odd_select_delay[TOKEN_DELAY-1], even_select_delay[TOKEN_DELAY-1]};

  for (genvar side = 0; side < 2; side++) begin : g_footprint
    logic [2:0]      left;
    logic [2:0]      right;
    logic [1:0]      upper;
    logic [1:0]      lower;
    logic [3:0]      in_grid;
    logic [7:0][7:0] upper_row;
    logic [7:0][7:0] lower_row;

    always_comb begin
      left    = select[side][2:0];
      right   = left + 3'd1;
      upper   = select[side][4:3];
      lower   = upper + 2'd1;
      in_grid = select[side][8:5];

      for (int column = 0; column < 8; column++) begin
        upper_row[column] = bank_word[{upper[1], 2'(column >> 1)}][8 * {upper[0], 1'(column)} +: 8];
        lower_row[column] = bank_word[{lower[1], 2'(column >> 1)}][8 * {lower[0], 1'(column)} +: 8];
      end

      sample[side][0] = in_grid[0] ? upper_row[left]  : 8'd0;
      sample[side][1] = in_grid[1] ? upper_row[right] : 8'd0;
      sample[side][2] = in_grid[2] ? lower_row[left]  : 8'd0;
      sample[side][3] = in_grid[3] ? lower_row[right] : 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample registers
  // ---------------------------------------------------------------------------

  // A pair split by a bank conflict takes the even samples from its first
  // fetch and the odd samples from its second. A bank that the second fetch
  // does not read keeps its word, and no other pair is granted in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= last_delay[TOKEN_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (first_delay[TOKEN_DELAY-1]) begin
      sample_even <= sample[0];
    end
    if (last_delay[TOKEN_DELAY-1]) begin
      sample_odd           <= sample[1];
      sample_even_fraction <= even_fraction_delay[TOKEN_DELAY-1];
      sample_odd_fraction  <= odd_fraction_delay[TOKEN_DELAY-1];
      sample_flags         <= flags_delay[TOKEN_DELAY-1];
    end
  end

endmodule
