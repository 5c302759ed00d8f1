VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO chinaberry_fhi
  FOREIGN chinaberry_fhi 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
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
      LAYER met5 ;
        RECT  0 40 100 41.6 ;
    END
  END VSS
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.426000 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  10.84 0 10.98 0.485 ;
    END
  END clk_core
  PIN rx_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  30.36 79.515 30.5 80 ;
    END
  END rx_tdata[0]
  PIN rx_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  31.28 79.515 31.42 80 ;
    END
  END rx_tdata[1]
  PIN tx_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.340600 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT  99.2 50.51 100 50.81 ;
    END
  END tx_tvalid
  OBS
    LAYER met1 ;
      RECT  5 5 95 75 ;
  END
END chinaberry_fhi

END LIBRARY
