# ----------------------------------------------------------------------------
# place.def  Placed block that breaks every floorplan target
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saentis_adb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 2000000 ) ;
ROW ROW_0 unithd 0 0 N DO 6521 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - g_bank[0].u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40020 60000 ) N ;
    - g_bank[1].u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40020 536540 ) N ;
    - g_bank[2].u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40020 993080 ) FS ;
    - g_bank[3].u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 40020 1469620 ) FS ;
    - g_bank[4].u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2276900 60000 ) FN ;
    - g_bank[5].u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2276900 536540 ) S ;
    - g_bank[6].u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2276900 993080 ) FN ;
    - g_bank[7].u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2276900 1469620 ) S ;
    - far_capture sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500000 1000000 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 100000 500 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + PLACED ( 1500000 500 ) N ;
    - pix_valid + NET pix_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met5 ( -800 -800 ) ( 800 800 ) + PLACED ( 1500000 1999200 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER met3 ( -800 -800 ) ( 800 800 ) + FIXED ( 1500000 1000000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 0 0 ) ( 40020 2000000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED met3 1600 + SHAPE STRIPE ( 0 1000000 ) ( 3000000 1000000 ) ;
END SPECIALNETS
NETS 4 ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) + USE SIGNAL ;
    - pix_valid ( PIN pix_valid ) + USE SIGNAL ;
    - read_data ( g_bank[0].u_macro dout1[0] ) ( far_capture D ) + USE SIGNAL ;
END NETS
END DESIGN
