VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fjc_tile
  FOREIGN fjc_tile 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 5.184 BY 5.130 ;
  PIN xw_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.008 0.200 1.032 ;
    END
  END xw_in[0]
  PIN xw_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.104 0.200 1.128 ;
    END
  END xw_in[1]
  PIN xw_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.200 0.200 1.224 ;
    END
  END xw_out[0]
  PIN xw_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.296 0.200 1.320 ;
    END
  END xw_out[1]
  PIN dly_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.392 0.200 1.416 ;
    END
  END dly_in[0]
  PIN dly_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.488 0.200 1.512 ;
    END
  END dly_in[1]
  PIN dly_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.584 0.200 1.608 ;
    END
  END dly_in[2]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.920 0.200 1.952 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 2.048 0.200 2.080 ;
    END
  END scan_in[1]
  PIN blk_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.448 0.200 2.472 ;
    END
  END blk_valid
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.544 0.200 2.568 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.640 0.200 2.664 ;
    END
  END rst_n
  PIN tile_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.360 0.200 3.384 ;
    END
  END tile_index[0]
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.456 0.200 3.480 ;
    END
  END scan_en
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.552 0.200 3.576 ;
    END
  END test_mode
  PIN xe_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.984 1.008 5.184 1.032 ;
    END
  END xe_out[0]
  PIN xe_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.984 1.104 5.184 1.128 ;
    END
  END xe_out[1]
  PIN xe_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.984 1.200 5.184 1.224 ;
    END
  END xe_in[0]
  PIN xe_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.984 1.296 5.184 1.320 ;
    END
  END xe_in[1]
  PIN dly_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.984 1.392 5.184 1.416 ;
    END
  END dly_out[0]
  PIN dly_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.984 1.488 5.184 1.512 ;
    END
  END dly_out[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 4.984 1.920 5.184 1.952 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 4.984 2.048 5.184 2.080 ;
    END
  END scan_out[1]
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.480 0.000 0.504 0.200 ;
    END
  END adc_data[0]
  PIN adc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.576 0.000 0.600 0.200 ;
    END
  END adc_data[1]
  PIN ft_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.672 0.000 0.696 0.200 ;
    END
  END ft_in[0]
  PIN ft_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.768 0.000 0.792 0.200 ;
    END
  END ft_in[1]
  PIN xs_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.864 0.000 0.888 0.200 ;
    END
  END xs_in[0]
  PIN xs_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.960 0.000 0.984 0.200 ;
    END
  END xs_out[0]
  PIN ft_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.480 4.930 0.504 5.130 ;
    END
  END ft_out[0]
  PIN ft_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.576 4.930 0.600 5.130 ;
    END
  END ft_out[1]
  PIN ft_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.152 4.930 1.176 5.130 ;
    END
  END ft_out[2]
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.672 4.930 0.696 5.130 ;
    END
  END out_data[0]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.768 4.930 0.792 5.130 ;
    END
  END out_data[1]
  PIN xn_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.864 4.930 0.888 5.130 ;
    END
  END xn_out[0]
  PIN xn_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.960 4.930 0.984 5.130 ;
    END
  END xn_in[0]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.248 4.930 1.272 5.130 ;
    END
  END out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 0.432 5.184 0.496 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 3.824 5.184 3.888 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 5.184 5.130 ;
  END
END fjc_tile

END LIBRARY
