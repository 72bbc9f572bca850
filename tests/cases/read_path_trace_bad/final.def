# ---------------------------------------------------------------------------
# final.def  Routes of bank 5's failing read path
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saentis_adb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2848780 2140640 ) ;
SPECIALNETS 0 ;
END SPECIALNETS
NETS 3 ;
    - _00358_ ( g_bank\[5\].u_bank.u_sram dout1[5] ) ( rebuffer18183 A ) + USE SIGNAL
      + ROUTED met4 ( 2598835 588280 ) ( * 612880 )
      NEW met4 ( 2598650 612880 ) ( 2598835 * )
      NEW met3 ( 2558290 588280 ) ( 2558915 * )
      NEW met3 ( 2559545 588280 ) ( 2598835 * )
      NEW met2 ( 2558290 583270 ) ( * 588280 )
      NEW met3 ( 2598835 588280 ) M3M4_PR
      NEW met2 ( 2558290 588280 ) M2M3_PR
      NEW met1 ( 2558290 583270 ) M1M2_PR
      NEW li1 ( 2558290 583270 ) L1M1_PR
      NEW met3 ( 2558915 588280 ) M3M4_PR_R
      NEW met3 ( 2559545 588280 ) M3M4_PR_R
      NEW met4 ( 2558915 588280 ) ( 2559545 * ) ;
    - _15802_ ( _43210_ X ) ( g_bank\[5\].u_bank.fetch_data\[5\]$_DFFE_PP_ D ) + USE SIGNAL
      + ROUTED met1 ( 2452585 594490 ) ( 2460250 * )
      NEW li1 ( 2460250 594490 ) L1M1_PR
      NEW li1 ( 2452585 594490 ) L1M1_PR ;
    - net18183 ( rebuffer18183 X ) ( _43210_ A1 ) + USE SIGNAL
      + ROUTED met3 ( 2461690 593815 ) ( 2546330 * )
      NEW met2 ( 2546330 584290 ) ( * 593815 )
      NEW met2 ( 2461690 593810 ) ( * 593815 )
      NEW met1 ( 2546330 584290 ) ( 2557370 * )
      NEW met2 ( 2546330 593815 ) M2M3_PR
      NEW met2 ( 2461690 593815 ) M2M3_PR
      NEW met1 ( 2461690 593810 ) M1M2_PR
      NEW met1 ( 2546330 584290 ) M1M2_PR
      NEW li1 ( 2461690 593810 ) L1M1_PR
      NEW li1 ( 2557370 584290 ) L1M1_PR ;
END NETS
END DESIGN
