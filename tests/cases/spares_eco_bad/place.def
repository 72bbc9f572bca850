# ----------------------------------------------------------------------------
# place.def  ECO layout with used spares left tied and unscanned
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saentis_adb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1334000 1000000 ) ;
ROW ROW_0 unithd 0 0 N DO 2899 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 0 997280 FS DO 2899 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - u_ingress_control.settle_gate sky130_fd_sc_hd__nand2_1 + PLACED ( 640000 900320 ) N ;
    - u_response_control.valid_gate sky130_fd_sc_hd__nor2_1 + PLACED ( 680000 900320 ) N ;
    - core_flop_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 620000 900320 ) N ;
    - spare_0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 650160 903040 ) FS ;
    - spare_0_flop_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 652000 900320 ) N ;
    - spare_0_flop_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 664420 900320 ) N ;
    - spare_0_flop_2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 652000 905760 ) N ;
    - spare_0_flop_3 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 664420 905760 ) N ;
    - spare_0_nand2_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 652000 903040 ) FS ;
    - spare_0_inv_0 sky130_fd_sc_hd__inv_2 + PLACED ( 653840 903040 ) FS ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 666770 500 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 600030 500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 610150 500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 620270 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 700010 500 ) N ;
END PINS
NETS 11 ;
    - core_clk ( PIN core_clk ) ( core_flop_a CLK ) ( spare_0_flop_0 CLK ) ( spare_0_flop_1 CLK )
      ( spare_0_flop_2 CLK ) ( spare_0_flop_3 CLK ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( spare_0_flop_0 RESET_B ) ( spare_0_flop_1 RESET_B )
      ( spare_0_flop_2 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( core_flop_a SCE ) ( spare_0_flop_0 SCE ) ( spare_0_flop_1 SCE )
      ( spare_0_flop_2 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop_a SCD ) + USE SIGNAL ;
    - settled ( u_ingress_control.settle_gate Y ) ( core_flop_a D ) ( spare_0_flop_1 D ) + USE SIGNAL ;
    - settled_q ( core_flop_a Q ) ( spare_0_flop_0 SCD ) ( spare_0_flop_1 SCD ) ( spare_0_nand2_0 A ) + USE SIGNAL ;
    - flag ( spare_0_flop_0 Q ) ( spare_0_flop_2 SCD ) ( spare_0_nand2_0 B ) + USE SIGNAL ;
    - flag_clear_n ( spare_0_nand2_0 Y ) ( spare_0_flop_2 D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_0_flop_2 Q ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie LO ) ( spare_0_flop_0 D ) ( spare_0_flop_3 D ) ( spare_0_flop_3 SCD )
      ( spare_0_flop_3 SCE ) ( spare_0_inv_0 A ) + USE SIGNAL ;
    - spare_0_high ( spare_0_tie HI ) ( spare_0_flop_3 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
