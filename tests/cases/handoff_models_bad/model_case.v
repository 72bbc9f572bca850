// ---------------------------------------------------------------------------
// model_case.v  Two-flop block for the bad model case
// ---------------------------------------------------------------------------
module model_case (clk, data_in, spare_in, data_out, spare_out);
  input clk;
  input data_in;
  input spare_in;
  output data_out;
  output spare_out;
  wire first_q;

  sky130_fd_sc_hd__dfxtp_1 first (.CLK(clk), .D(data_in), .Q(first_q));
  sky130_fd_sc_hd__dfxtp_1 second (.CLK(clk), .D(first_q), .Q(data_out));
  sky130_fd_sc_hd__buf_1 spare (.A(spare_in), .X(spare_out));
endmodule
