// ---------------------------------------------------------------------------
// adb_host_port.sv  Host access to SRAM port 0
// ---------------------------------------------------------------------------

module adb_host_port (
  input  logic            clk,
  input  logic            rst_n,

  // Decoder
  input  logic            command_valid,
  input  logic            command_write,
  input  logic [11:0]     command_address,
  input  logic [31:0]     command_data,
  output logic [31:0]     read_data,

  // Write announcement to the fetch arbiter
  output logic            write_ahead_valid,
  output logic [2:0]      write_ahead_bank,
  output logic [8:0]      write_ahead_word,

  // SRAM banks
  output logic [7:0]      bank_enable,
  output logic            bank_write,
  output logic [8:0]      bank_address,
  output logic [31:0]     bank_data,
  input  logic [8*32-1:0] bank_read_data
);

  // ---------------------------------------------------------------------------
  // Announce stage
  // ---------------------------------------------------------------------------

  logic        ahead_valid;
  logic        ahead_write;
  logic [2:0]  ahead_bank;
  logic [8:0]  ahead_word;
  logic [31:0] ahead_data;

  // Distribution word A lies in bank {A[6], A[1:0]} at word {A[11:7], A[5:2]}.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
    end else begin
      ahead_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      ahead_write <= command_write;
      ahead_bank  <= {command_address[6], command_address[1:0]};
      ahead_word  <= {command_address[11:7], command_address[5:2]};
      ahead_data  <= command_data;
    end
  end

  // Each write is announced one cycle before it reaches a bank, for the fetch
  // arbiter to hold back a read of the same word.
  assign write_ahead_valid = ahead_valid && ahead_write;
  assign write_ahead_bank  = ahead_bank;
  assign write_ahead_word  = ahead_word;

  // ---------------------------------------------------------------------------
  // Issue stage
  // ---------------------------------------------------------------------------

  logic       issue_valid;
  logic [2:0] issue_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= ahead_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_valid) begin
      bank_write   <= ahead_write;
      issue_bank   <= ahead_bank;
      bank_address <= ahead_word;
      bank_data    <= ahead_data;
    end
  end

  always_comb begin
    bank_enable = '0;
    bank_enable[issue_bank] = issue_valid;
  end

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------

  // The bank captures read data two cycles after the issue stage.
  logic [3:1] return_valid;
  logic [2:0] return_bank [3:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[2:1], issue_valid && !bank_write};
    end
  end

  always_ff @(posedge clk) begin
    return_bank[1] <= issue_bank;
    return_bank[2] <= return_bank[1];
    return_bank[3] <= return_bank[2];
  end

  always_ff @(posedge clk) begin
    if (return_valid[3]) begin
      read_data <= bank_read_data[32*return_bank[3] +: 32];
    end
  end

endmodule
