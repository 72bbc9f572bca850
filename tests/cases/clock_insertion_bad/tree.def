# ----------------------------------------------------------------------------
# tree.def  Clock chain that breaks the insertion and skew limits
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saentis_adb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 100000 ) ;
COMPONENTS 33 ;
    - chain_0 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 10000 20000 ) N ;
    - chain_1 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 22000 20000 ) N ;
    - chain_2 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 34000 20000 ) N ;
    - chain_3 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 46000 20000 ) N ;
    - chain_4 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 58000 20000 ) N ;
    - chain_5 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 70000 20000 ) N ;
    - chain_6 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 82000 20000 ) N ;
    - chain_7 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 94000 20000 ) N ;
    - chain_8 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 106000 20000 ) N ;
    - chain_9 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 118000 20000 ) N ;
    - chain_10 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 130000 20000 ) N ;
    - chain_11 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 142000 20000 ) N ;
    - chain_12 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 154000 20000 ) N ;
    - chain_13 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 166000 20000 ) N ;
    - chain_14 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 178000 20000 ) N ;
    - chain_15 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 190000 20000 ) N ;
    - chain_16 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 202000 20000 ) N ;
    - chain_17 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 214000 20000 ) N ;
    - chain_18 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 226000 20000 ) N ;
    - chain_19 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 238000 20000 ) N ;
    - chain_20 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 250000 20000 ) N ;
    - chain_21 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 262000 20000 ) N ;
    - chain_22 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 274000 20000 ) N ;
    - chain_23 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 286000 20000 ) N ;
    - chain_24 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 298000 20000 ) N ;
    - chain_25 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 310000 20000 ) N ;
    - chain_26 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 322000 20000 ) N ;
    - chain_27 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 334000 20000 ) N ;
    - chain_28 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 346000 20000 ) N ;
    - chain_29 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 358000 20000 ) N ;
    - late_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 380000 20000 ) N ;
    - early_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10000 60000 ) N ;
    - fabric_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 200000 60000 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 5000 500 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 200000 500 ) N ;
END PINS
NETS 32 ;
    - core_clk ( PIN core_clk ) ( chain_0 A ) ( early_flop CLK ) + USE SIGNAL ;
    - chain_net_0 ( chain_0 X ) ( chain_1 A ) + USE SIGNAL ;
    - chain_net_1 ( chain_1 X ) ( chain_2 A ) + USE SIGNAL ;
    - chain_net_2 ( chain_2 X ) ( chain_3 A ) + USE SIGNAL ;
    - chain_net_3 ( chain_3 X ) ( chain_4 A ) + USE SIGNAL ;
    - chain_net_4 ( chain_4 X ) ( chain_5 A ) + USE SIGNAL ;
    - chain_net_5 ( chain_5 X ) ( chain_6 A ) + USE SIGNAL ;
    - chain_net_6 ( chain_6 X ) ( chain_7 A ) + USE SIGNAL ;
    - chain_net_7 ( chain_7 X ) ( chain_8 A ) + USE SIGNAL ;
    - chain_net_8 ( chain_8 X ) ( chain_9 A ) + USE SIGNAL ;
    - chain_net_9 ( chain_9 X ) ( chain_10 A ) + USE SIGNAL ;
    - chain_net_10 ( chain_10 X ) ( chain_11 A ) + USE SIGNAL ;
    - chain_net_11 ( chain_11 X ) ( chain_12 A ) + USE SIGNAL ;
    - chain_net_12 ( chain_12 X ) ( chain_13 A ) + USE SIGNAL ;
    - chain_net_13 ( chain_13 X ) ( chain_14 A ) + USE SIGNAL ;
    - chain_net_14 ( chain_14 X ) ( chain_15 A ) + USE SIGNAL ;
    - chain_net_15 ( chain_15 X ) ( chain_16 A ) + USE SIGNAL ;
    - chain_net_16 ( chain_16 X ) ( chain_17 A ) + USE SIGNAL ;
    - chain_net_17 ( chain_17 X ) ( chain_18 A ) + USE SIGNAL ;
    - chain_net_18 ( chain_18 X ) ( chain_19 A ) + USE SIGNAL ;
    - chain_net_19 ( chain_19 X ) ( chain_20 A ) + USE SIGNAL ;
    - chain_net_20 ( chain_20 X ) ( chain_21 A ) + USE SIGNAL ;
    - chain_net_21 ( chain_21 X ) ( chain_22 A ) + USE SIGNAL ;
    - chain_net_22 ( chain_22 X ) ( chain_23 A ) + USE SIGNAL ;
    - chain_net_23 ( chain_23 X ) ( chain_24 A ) + USE SIGNAL ;
    - chain_net_24 ( chain_24 X ) ( chain_25 A ) + USE SIGNAL ;
    - chain_net_25 ( chain_25 X ) ( chain_26 A ) + USE SIGNAL ;
    - chain_net_26 ( chain_26 X ) ( chain_27 A ) + USE SIGNAL ;
    - chain_net_27 ( chain_27 X ) ( chain_28 A ) + USE SIGNAL ;
    - chain_net_28 ( chain_28 X ) ( chain_29 A ) + USE SIGNAL ;
    - chain_net_29 ( chain_29 X ) ( late_flop CLK ) + USE SIGNAL ;
    - fabric_clk ( PIN fabric_clk ) ( fabric_flop CLK ) + USE SIGNAL ;
END NETS
END DESIGN
