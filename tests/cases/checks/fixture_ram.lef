VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fixture_ram
  FOREIGN fixture_ram 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2.160 BY 4.860 ;
  PIN rclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.400 0.024 2.424 ;
    END
  END rclk
  PIN rdata_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.192 0.024 0.216 ;
    END
  END rdata_out[0]
  PIN rdata_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.384 0.024 0.408 ;
    END
  END rdata_out[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.048 0.924 2.112 1.020 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 2.160 4.860 ;
  END
END fixture_ram

END LIBRARY
