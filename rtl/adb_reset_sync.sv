// ---------------------------------------------------------------------------
// adb_reset_sync.sv  Two-flop reset synchronizer with test bypass
// ---------------------------------------------------------------------------

module adb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  // Assertion is synchronized as well as release. A reset then never changes
  // the SRAM controls of a cycle that is already under way.
  always_ff @(posedge clk) begin
    stage[0] <= rst_n;
    stage[1] <= stage[0];
  end

  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
