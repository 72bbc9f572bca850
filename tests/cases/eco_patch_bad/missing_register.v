// missing_register.v  Resynthesized from changed RTL whose first register
// now also takes a register u_ctl.armed, which the routed netlist does not
// have and which replaces none of its registers. eco_patch.py must refuse it.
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
  wire \u_ctl.armed ;
  wire \u_ctl.state ;
  wire \u_ctl.seen ;
  sky130_fd_sc_hd__and3_1 _10_ (.A(a), .B(b), .C(\u_ctl.armed ), .X(_01_));
  sky130_fd_sc_hd__dfrtp_1 \u_ctl.armed$_DFF_PP0_  (.CLK(clk), .D(a), .Q(\u_ctl.armed ), .RESET_B(rst_n));
  sky130_fd_sc_hd__dfrtp_1 \u_ctl.state$_DFF_PP0_  (.CLK(clk), .D(_01_), .Q(\u_ctl.state ), .RESET_B(rst_n));
  sky130_fd_sc_hd__dfrtp_1 \u_ctl.seen$_DFF_PP0_  (.CLK(clk), .D(\u_ctl.state ), .Q(\u_ctl.seen ), .RESET_B(rst_n));
  sky130_fd_sc_hd__buf_1 _11_ (.A(\u_ctl.seen ), .X(y));
  sky130_fd_sc_hd__conb_1 _12_ (.HI(), .LO(scan_out));
endmodule
