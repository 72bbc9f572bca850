// ---------------------------------------------------------------------------
// rtl.sv  Small top whose views carry planted faults
// ---------------------------------------------------------------------------

module saentis_adb #(
  parameter int WIDTH = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] data_in,
  output logic [1:0] data_out,
  output logic       valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_out <= '0;
      valid    <= 1'b0;
    end else begin
      data_out <= data_in[1:0] ^ data_in[3:2];
      valid    <= 1'b1;
    end
  end

endmodule
