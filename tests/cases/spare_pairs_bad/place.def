# ----------------------------------------------------------------------------
# place.def  Unit spares with one free flop pair of fabric_clk
# ----------------------------------------------------------------------------
# The cluster beside both units holds four core_clk flops stacked in two
# pairs and four fabric_clk flops, of which three stand within 20 um of
# each other and the fourth 40 um away, so that they make one pair.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saentis_adb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 unithd 0 0 N DO 2173 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 0 997280 FS DO 2173 BY 1 STEP 460 0 ;
COMPONENTS 11 ;
    - u_ingress_control.settle_gate sky130_fd_sc_hd__nand2_1 + PLACED ( 600000 880320 ) N ;
    - u_response_control.valid_gate sky130_fd_sc_hd__nor2_1 + PLACED ( 620000 880320 ) N ;
    - spare_0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 548000 900320 ) N ;
    - spare_0_flop_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 552000 900320 ) N ;
    - spare_0_flop_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 552000 903040 ) FS ;
    - spare_0_flop_2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 565800 900320 ) N ;
    - spare_0_flop_3 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 565800 903040 ) FS ;
    - spare_0_flop_4 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 579600 900320 ) N ;
    - spare_0_flop_5 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 579600 903040 ) FS ;
    - spare_0_flop_6 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 593400 900320 ) N ;
    - spare_0_flop_7 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 633400 900320 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 500020 500 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 500020 999500 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( spare_0_flop_0 CLK ) ( spare_0_flop_1 CLK ) ( spare_0_flop_2 CLK )
      ( spare_0_flop_3 CLK ) + USE SIGNAL ;
    - fabric_clk ( PIN fabric_clk ) ( spare_0_flop_4 CLK ) ( spare_0_flop_5 CLK ) ( spare_0_flop_6 CLK )
      ( spare_0_flop_7 CLK ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie LO )
      ( spare_0_flop_0 D ) ( spare_0_flop_0 SCD ) ( spare_0_flop_0 SCE ) ( spare_0_flop_1 D ) ( spare_0_flop_1 SCD ) ( spare_0_flop_1 SCE )
      ( spare_0_flop_2 D ) ( spare_0_flop_2 SCD ) ( spare_0_flop_2 SCE ) ( spare_0_flop_3 D ) ( spare_0_flop_3 SCD ) ( spare_0_flop_3 SCE )
      ( spare_0_flop_4 D ) ( spare_0_flop_4 SCD ) ( spare_0_flop_4 SCE ) ( spare_0_flop_5 D ) ( spare_0_flop_5 SCD ) ( spare_0_flop_5 SCE )
      ( spare_0_flop_6 D ) ( spare_0_flop_6 SCD ) ( spare_0_flop_6 SCE ) ( spare_0_flop_7 D ) ( spare_0_flop_7 SCD ) ( spare_0_flop_7 SCE )
      + USE SIGNAL ;
    - spare_0_high ( spare_0_tie HI ) ( spare_0_flop_0 RESET_B ) ( spare_0_flop_1 RESET_B ) ( spare_0_flop_2 RESET_B )
      ( spare_0_flop_3 RESET_B ) ( spare_0_flop_4 RESET_B ) ( spare_0_flop_5 RESET_B ) ( spare_0_flop_6 RESET_B )
      ( spare_0_flop_7 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
