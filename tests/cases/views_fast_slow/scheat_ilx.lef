# Abstract of the small block
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO scheat_ilx
  FOREIGN scheat_ilx 0 0 ;
  CLASS BLOCK ;
  SIZE 20.16 BY 9.72 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.008 0 10.032 0.24 ;
    END
  END core_clk
  PIN lane_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.008 0 4.032 0.24 ;
    END
  END lane_valid[0]
  PIN lane_valid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.088 0 14.112 0.24 ;
    END
  END lane_valid[1]
  PIN slot_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.008 9.48 4.032 9.72 ;
    END
  END slot_valid[0]
  PIN slot_valid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.088 9.48 14.112 9.72 ;
    END
  END slot_valid[1]
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.024 0.24 3.048 ;
    END
  END ring_clk
  PIN ring_tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.048 0.24 6.072 ;
    END
  END ring_tx_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  5.88 1.86 6.12 7.86 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  13.88 1.86 14.12 7.86 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT  0 0 20.16 9.72 ;
    LAYER M2 ;
      RECT  0 0 20.16 9.72 ;
    LAYER M3 ;
      RECT  0 0 20.16 9.72 ;
  END
END scheat_ilx

END LIBRARY
