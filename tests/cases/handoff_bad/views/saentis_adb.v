// ---------------------------------------------------------------------------
// saentis_adb.v  Netlist with planted faults
// ---------------------------------------------------------------------------
module saentis_adb (clk,
    rst_n,
    valid,
    data_in,
    data_out);
 input clk;
 input rst_n;
 input valid;
 input [3:0] data_in;
 output [1:0] data_out;

 wire _0_;
 wire _1_;

 sky130_fd_sc_hd__xor2_1 _2_ (.A(data_in[0]),
    .B(data_in[2]),
    .X(_0_));
 sky130_fd_sc_hd__xor2_1 _3_ (.A(data_in[1]),
    .B(data_in[3]),
    .X(_1_));
 sky130_fd_sc_hd__dfrtp_1 \data_out_reg[0]  (.CLK(clk),
    .D(_0_),
    .RESET_B(rst_n),
    .Q(data_out[0]));
 sky130_fd_sc_hd__dfrtp_1 \data_out_reg[1]  (.CLK(clk),
    .D(_1_),
    .RESET_B(rst_n),
    .Q(data_out[1]));
 sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_1 ();
endmodule
