// ---------------------------------------------------------------------------
// adb_sync.sv  Multi-stage flop synchronizer
// ---------------------------------------------------------------------------

module adb_sync #(
  parameter int   STAGES      = 2,
  parameter int   WIDTH       = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];

  // One chain per bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        stage[s] <= {WIDTH{RESET_VALUE}};
      end
    end else begin
      stage[0] <= d;
      for (int s = 1; s < STAGES; s++) begin
        stage[s] <= stage[s-1];
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
