// routed.v  A small routed netlist: two scan registers, their gates and the
// scan chain's output, as the layout writes them
module eco_case(clk, rst_n, a, b, y, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  input scan_en;
  input scan_in;
  output scan_out;
  wire _01_;
  wire \u_ctl.state ;
  wire \u_ctl.seen ;
  sky130_fd_sc_hd__and2_1 _10_ (.A(a), .B(b), .X(_01_));
  sky130_fd_sc_hd__sdfrtp_1 \u_ctl.state$_DFF_PP0_  (.CLK(clk), .D(_01_), .Q(\u_ctl.state ), .RESET_B(rst_n),
    .SCD(scan_in), .SCE(scan_en));
  sky130_fd_sc_hd__sdfrtp_1 \u_ctl.seen$_DFF_PP0_  (.CLK(clk), .D(\u_ctl.state ), .Q(\u_ctl.seen ), .RESET_B(rst_n),
    .SCD(\u_ctl.state ), .SCE(scan_en));
  sky130_fd_sc_hd__buf_1 _11_ (.A(\u_ctl.seen ), .X(y));
  sky130_fd_sc_hd__buf_1 _12_ (.A(\u_ctl.seen ), .X(scan_out));
endmodule
