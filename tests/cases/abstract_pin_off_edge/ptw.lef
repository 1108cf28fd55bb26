VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ptw
  CLASS BLOCK ;
  SIZE 20 BY 8 ;
  PIN miss_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.0 0 2.024 0.3 ;
    END
  END miss_valid
  PIN miss_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.0 3.0 4.024 3.3 ;
    END
  END miss_ready
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  10.0 7.7 10.024 8.0 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1.0 1.0 2.6 7.0 ;
    END
  END VDD
END ptw
