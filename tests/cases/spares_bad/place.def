# ----------------------------------------------------------------------------
# place.def  Placed block with too few spares, too far apart
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saentis_adb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 unithd 0 0 N DO 2173 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 0 997280 FS DO 2173 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - u_ingress_control.settled sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 500020 900320 ) N ;
    - u_response_control.rsp_valid sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 520260 900320 ) N ;
    - core_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 100280 100640 ) N ;
    - spare_0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 550160 900320 ) N ;
    - spare_0_flop_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 552000 900320 ) N ;
    - spare_0_flop_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 564420 900320 ) N ;
    - spare_0_nand2_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 552000 903040 ) FS ;
    - spare_0_nor2_0 sky130_fd_sc_hd__nor2_1 + PLACED ( 553840 903040 ) FS ;
    - spare_0_inv_0 sky130_fd_sc_hd__inv_2 + PLACED ( 555680 903040 ) FS ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 500020 500 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 500020 999500 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( core_flop CLK ) ( spare_0_flop_0 CLK ) + USE SIGNAL ;
    - fabric_clk ( PIN fabric_clk ) ( u_ingress_control.settled CLK ) ( u_response_control.rsp_valid CLK ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie LO ) ( spare_0_flop_0 D ) ( spare_0_flop_0 SCD ) ( spare_0_flop_0 SCE )
      ( spare_0_flop_1 D ) ( spare_0_flop_1 SCD ) ( spare_0_flop_1 SCE ) ( spare_0_flop_1 CLK )
      ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B ) + USE SIGNAL ;
    - spare_0_high ( spare_0_tie HI ) ( spare_0_flop_0 RESET_B ) ( spare_0_flop_1 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
