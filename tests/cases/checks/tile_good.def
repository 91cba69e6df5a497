VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fjc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2592 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 48 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 48 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 48 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 48 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 48 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 48 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 48 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 48 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 48 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 48 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 57 STEP 48 LAYER M4 ;
TRACKS X 12 DO 54 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 42 STEP 64 LAYER M6 ;
TRACKS X 16 DO 41 STEP 64 LAYER M7 ;
COMPONENTS 39 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 2484 0 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 2484 270 ) FS ;
    - TAP_4 TAPCELL_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_R + PLACED ( 2484 540 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - TAP_7 TAPCELL_ASAP7_75t_R + PLACED ( 2484 810 ) FS ;
    - TAP_8 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_R + PLACED ( 2484 1080 ) N ;
    - TAP_10 TAPCELL_ASAP7_75t_R + PLACED ( 0 1350 ) FS ;
    - TAP_11 TAPCELL_ASAP7_75t_R + PLACED ( 2484 1350 ) FS ;
    - TAP_12 TAPCELL_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
    - TAP_13 TAPCELL_ASAP7_75t_R + PLACED ( 2484 1620 ) N ;
    - TAP_14 TAPCELL_ASAP7_75t_R + PLACED ( 0 1890 ) FS ;
    - TAP_15 TAPCELL_ASAP7_75t_R + PLACED ( 2484 1890 ) FS ;
    - TAP_16 TAPCELL_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
    - TAP_17 TAPCELL_ASAP7_75t_R + PLACED ( 2484 2160 ) N ;
    - TAP_18 TAPCELL_ASAP7_75t_R + PLACED ( 0 2430 ) FS ;
    - TAP_19 TAPCELL_ASAP7_75t_R + PLACED ( 2484 2430 ) FS ;
    - u_chain_0_flop SDFHx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - u_chain_0_lockup DLLx1_ASAP7_75t_R + PLACED ( 1458 0 ) N ;
    - u_chain_1_flop SDFHx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - u_chain_1_lockup DLLx1_ASAP7_75t_R + PLACED ( 1458 270 ) FS ;
    - u_chain_2_flop SDFHx1_ASAP7_75t_R + PLACED ( 108 540 ) N ;
    - u_chain_2_lockup DLLx1_ASAP7_75t_R + PLACED ( 1458 540 ) N ;
    - u_chain_3_flop SDFHx1_ASAP7_75t_R + PLACED ( 108 810 ) FS ;
    - u_chain_3_lockup DLLx1_ASAP7_75t_R + PLACED ( 1458 810 ) FS ;
    - u_adder_0 FAx1_ASAP7_75t_SL + PLACED ( 108 1080 ) N ;
    - u_adder_1 FAx1_ASAP7_75t_SL + PLACED ( 864 1080 ) N ;
    - u_adder_2 FAx1_ASAP7_75t_R + PLACED ( 108 1350 ) FS ;
    - u_adder_3 FAx1_ASAP7_75t_R + PLACED ( 864 1350 ) FS ;
    - u_adder_4 FAx1_ASAP7_75t_R + PLACED ( 108 1620 ) N ;
    - u_adder_5 FAx1_ASAP7_75t_R + PLACED ( 864 1620 ) N ;
    - u_adder_6 FAx1_ASAP7_75t_R + PLACED ( 108 1890 ) FS ;
    - u_select_0 XOR2x2_ASAP7_75t_R + PLACED ( 108 2160 ) N ;
    - u_select_1 XOR2x2_ASAP7_75t_L + PLACED ( 702 2160 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 2430 0 ) N ;
    - FILLER_1 DECAPx1_ASAP7_75t_R + PLACED ( 2268 270 ) FS ;
END COMPONENTS
PINS 31 ;
    - blk_valid + NET blk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 1260 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 1356 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 1452 ) N ;
    - tile_index[0] + NET tile_index[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 204 ) N ;
    - dly_in[0] + NET dly_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 300 ) N ;
    - xw_in[0] + NET xw_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 396 ) N ;
    - xw_out[0] + NET xw_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 492 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 1644 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 1740 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + PLACED ( 100 1936 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + PLACED ( 2492 1936 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + PLACED ( 100 2064 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + PLACED ( 2492 2064 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + PLACED ( 100 2192 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + PLACED ( 2492 2192 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + PLACED ( 100 2320 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + PLACED ( 2492 2320 ) N ;
    - dly_out[0] + NET dly_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 2492 300 ) N ;
    - xe_in[0] + NET xe_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 2492 396 ) N ;
    - xe_out[0] + NET xe_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 2492 492 ) N ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 204 100 ) N ;
    - ft_in[0] + NET ft_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 396 100 ) N ;
    - xs_in[0] + NET xs_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 588 100 ) N ;
    - xs_out[0] + NET xs_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 780 100 ) N ;
    - ft_out[0] + NET ft_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 204 2600 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 396 2600 ) N ;
    - xn_out[0] + NET xn_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 588 2600 ) N ;
    - xn_in[0] + NET xn_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 780 2600 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 972 2600 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -1296 -32 ) ( 1296 32 )
        + PLACED ( 1296 464 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -1296 -32 ) ( 1296 32 )
        + PLACED ( 1296 1936 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE SIGNAL
      + ROUTED M6 64 + SHAPE STRIPE ( 0 464 ) ( 2592 464 ) NEW M2 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 2592 270 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE SIGNAL
      + ROUTED M6 64 + SHAPE STRIPE ( 0 1936 ) ( 2592 1936 ) ;
END SPECIALNETS
NETS 13 ;
    - clk ( PIN clk ) ( u_chain_0_flop CLK ) ( u_chain_0_lockup CLK ) ( u_chain_1_flop CLK ) ( u_chain_1_lockup CLK ) ( u_chain_2_flop CLK ) ( u_chain_2_lockup CLK ) ( u_chain_3_flop CLK ) ( u_chain_3_lockup CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain_0_flop SI ) ;
    - chain_0 ( u_chain_0_flop QN ) ( u_chain_0_lockup D ) + USE SIGNAL
      + ROUTED M2 ( 1350 135 ) ( 1600 * ) NEW M3 ( 1600 135 ) ( * 405 ) ;
    - scan_out[0] ( u_chain_0_lockup Q ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain_1_flop SI ) ;
    - chain_1 ( u_chain_1_flop QN ) ( u_chain_1_lockup D ) ;
    - scan_out[1] ( u_chain_1_lockup Q ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain_2_flop SI ) ;
    - chain_2 ( u_chain_2_flop QN ) ( u_chain_2_lockup D ) ;
    - scan_out[2] ( u_chain_2_lockup Q ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain_3_flop SI ) ;
    - chain_3 ( u_chain_3_flop QN ) ( u_chain_3_lockup D ) ;
    - scan_out[3] ( u_chain_3_lockup Q ) ( PIN scan_out[3] ) ;
END NETS
END DESIGN
