# ---------------------------------------------------------------------------
# saentis_adb.lef  Abstract with planted faults
# ---------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO saentis_adb
  FOREIGN saentis_adb 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  10 0 10.14 0.49 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  15 0 15.14 0.49 ;
    END
  END rst_n
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  20 0 20.14 0.49 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  25 0 25.14 0.49 ;
    END
  END data_in[1]
  PIN data_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  30 0 30.14 0.49 ;
    END
  END data_in[2]
  PIN data_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  35 0 35.14 0.49 ;
    END
  END data_in[3]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  40 0 40.14 0.49 ;
    END
  END data_out[0]
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met5 ;
        RECT  45 0 45.14 0.49 ;
    END
  END valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  0 20 100 21.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met4 ;
        RECT  0 40 100 41.6 ;
    END
  END VSS
  OBS
    LAYER met1 ;
     RECT  0 0 100 80 ;
    LAYER met2 ;
     RECT  0 0 100 80 ;
    LAYER met3 ;
     RECT  0 0 100 80 ;
    LAYER met5 ;
     RECT  0 0 100 80 ;
  END
END saentis_adb
END LIBRARY
