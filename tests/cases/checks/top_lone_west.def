VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fjc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 22464 15498 ) ;
ROW ROW_0 asap7sc7p5t 7992 1728 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 7992 1998 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 7992 2268 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 7992 2538 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 7992 2808 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 7992 3078 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 7992 3348 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 7992 3618 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 7992 3888 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 7992 4158 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 7992 4428 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 7992 4698 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 7992 4968 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 7992 5238 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 7992 5508 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 7992 5778 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 7992 6048 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 7992 6318 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 7992 6588 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 7992 6858 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 7992 7128 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 7992 7398 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 7992 7668 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 7992 7938 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 7992 8208 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 7992 8478 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 7992 8748 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 7992 9018 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 7992 9288 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 7992 9558 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 7992 9828 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 7992 10098 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 7992 10368 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 7992 10638 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 7992 10908 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 7992 11178 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 7992 11448 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 7992 11718 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 7992 11988 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 7992 12258 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 7992 12528 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 7992 12798 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 7992 13068 N DO 12 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 7992 13338 FS DO 12 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1620 7614 N DO 117 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 323 STEP 48 LAYER M4 ;
TRACKS X 12 DO 468 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 242 STEP 64 LAYER M6 ;
TRACKS X 16 DO 351 STEP 64 LAYER M7 ;
COMPONENTS 50 ;
    - u_tile_0 fjc_tile + PLACED ( 8640 1728 ) N ;
    - u_tile_1 fjc_tile + PLACED ( 15552 1728 ) N ;
    - u_tile_2 fjc_tile + PLACED ( 15552 8640 ) N ;
    - u_tile_3 fjc_tile + PLACED ( 8640 8640 ) N ;
    - u_table_0 fixture_ram + PLACED ( 2120 2228 ) FN + HALO 500 500 500 500 ;
    - u_table_1 fixture_ram + PLACED ( 5280 2228 ) N + HALO 500 500 500 500 ;
    - u_table_2 fixture_ram + PLACED ( 2120 8410 ) N + HALO 500 500 500 500 ;
    - u_form_0 XOR2x2_ASAP7_75t_SL + PLACED ( 7992 1728 ) N ;
    - u_form_1 XOR2x2_ASAP7_75t_R + PLACED ( 7992 1998 ) FS ;
    - u_form_2 XOR2x2_ASAP7_75t_R + PLACED ( 7992 2268 ) N ;
    - u_form_3 XOR2x2_ASAP7_75t_R + PLACED ( 7992 2538 ) FS ;
    - u_form_4 XOR2x2_ASAP7_75t_R + PLACED ( 7992 2808 ) N ;
    - u_form_5 XOR2x2_ASAP7_75t_SL + PLACED ( 7992 3078 ) FS ;
    - u_form_6 XOR2x2_ASAP7_75t_R + PLACED ( 7992 3348 ) N ;
    - u_form_7 XOR2x2_ASAP7_75t_R + PLACED ( 7992 3618 ) FS ;
    - u_form_8 XOR2x2_ASAP7_75t_R + PLACED ( 7992 3888 ) N ;
    - u_form_9 XOR2x2_ASAP7_75t_R + PLACED ( 7992 4158 ) FS ;
    - u_form_10 XOR2x2_ASAP7_75t_SL + PLACED ( 7992 4428 ) N ;
    - u_form_11 XOR2x2_ASAP7_75t_R + PLACED ( 7992 4698 ) FS ;
    - u_form_12 XOR2x2_ASAP7_75t_R + PLACED ( 7992 4968 ) N ;
    - u_form_13 XOR2x2_ASAP7_75t_R + PLACED ( 7992 5238 ) FS ;
    - u_form_14 XOR2x2_ASAP7_75t_R + PLACED ( 7992 5508 ) N ;
    - u_form_15 XOR2x2_ASAP7_75t_SL + PLACED ( 7992 5778 ) FS ;
    - u_form_16 XOR2x2_ASAP7_75t_R + PLACED ( 7992 6048 ) N ;
    - u_form_17 XOR2x2_ASAP7_75t_R + PLACED ( 7992 6318 ) FS ;
    - u_form_18 XOR2x2_ASAP7_75t_R + PLACED ( 7992 6588 ) N ;
    - u_form_19 XOR2x2_ASAP7_75t_R + PLACED ( 7992 6858 ) FS ;
    - u_form_20 XOR2x2_ASAP7_75t_SL + PLACED ( 7992 7128 ) N ;
    - u_form_21 XOR2x2_ASAP7_75t_R + PLACED ( 7992 7398 ) FS ;
    - u_form_22 XOR2x2_ASAP7_75t_R + PLACED ( 7992 7668 ) N ;
    - u_form_23 XOR2x2_ASAP7_75t_R + PLACED ( 7992 7938 ) FS ;
    - u_form_24 XOR2x2_ASAP7_75t_R + PLACED ( 7992 8208 ) N ;
    - u_form_25 XOR2x2_ASAP7_75t_SL + PLACED ( 7992 8478 ) FS ;
    - u_form_26 XOR2x2_ASAP7_75t_R + PLACED ( 7992 8748 ) N ;
    - u_form_27 XOR2x2_ASAP7_75t_R + PLACED ( 7992 9018 ) FS ;
    - u_form_28 XOR2x2_ASAP7_75t_R + PLACED ( 7992 9288 ) N ;
    - u_form_29 XOR2x2_ASAP7_75t_R + PLACED ( 7992 9558 ) FS ;
    - u_form_30 XOR2x2_ASAP7_75t_SL + PLACED ( 7992 9828 ) N ;
    - u_form_31 XOR2x2_ASAP7_75t_R + PLACED ( 7992 10098 ) FS ;
    - u_form_32 XOR2x2_ASAP7_75t_R + PLACED ( 7992 10368 ) N ;
    - u_form_33 XOR2x2_ASAP7_75t_R + PLACED ( 7992 10638 ) FS ;
    - u_form_34 XOR2x2_ASAP7_75t_R + PLACED ( 7992 10908 ) N ;
    - u_form_35 XOR2x2_ASAP7_75t_SL + PLACED ( 7992 11178 ) FS ;
    - u_form_36 XOR2x2_ASAP7_75t_R + PLACED ( 7992 11448 ) N ;
    - u_form_37 XOR2x2_ASAP7_75t_R + PLACED ( 7992 11718 ) FS ;
    - u_form_38 XOR2x2_ASAP7_75t_R + PLACED ( 7992 11988 ) N ;
    - u_form_39 XOR2x2_ASAP7_75t_R + PLACED ( 7992 12258 ) FS ;
    - u_port_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 9180 540 ) N ;
    - u_port_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 9720 540 ) N ;
    - u_channel_repeater BUFx2_ASAP7_75t_R + PLACED ( 14040 9720 ) N ;
END COMPONENTS
PINS 49 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 1932 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 2124 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 2316 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 2508 ) N ;
    - dly_valid + NET dly_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 2700 ) N ;
    - dly_word[0] + NET dly_word[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 2892 ) N ;
    - dly_sync + NET dly_sync + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 3084 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 3276 ) N ;
    - apb_prdata[0] + NET apb_prdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 3468 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 3660 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 3852 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 4044 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 4236 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 4428 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 4620 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 4812 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 5004 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 5196 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 5388 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 5580 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 5772 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 5964 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 6156 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 6348 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 22364 1932 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 22364 2124 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 22364 2316 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 22364 2508 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 22364 2700 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 22364 2892 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 22364 3084 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 22364 3276 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 22364 3468 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 22364 3660 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 22364 3852 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 22364 4044 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 22364 4236 ) N ;
    - adc_valid + NET adc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 972 100 ) N ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 9036 100 ) N ;
    - adc_data[150] + NET adc_data[150] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 9132 100 ) N ;
    - adc_data[50] + NET adc_data[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 15948 100 ) N ;
    - adc_data[100] + NET adc_data[100] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 16044 100 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 972 15398 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 9036 15398 ) N ;
    - out_data[190] + NET out_data[190] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 9132 15398 ) N ;
    - out_data[70] + NET out_data[70] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 15948 15398 ) N ;
    - out_data[130] + NET out_data[130] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 16044 15398 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -400 -400 ) ( 400 400 )
        + PLACED ( 11232 7749 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -400 -400 ) ( 400 400 )
        + PLACED ( 12832 7749 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE SIGNAL
      + ROUTED M9 800 + SHAPE STRIPE ( 11232 0 ) ( 11232 15498 ) NEW M8 800 + SHAPE STRIPE ( 0 7000 ) ( 22464 7000 ) ;
    - VSS ( PIN VSS ) + USE SIGNAL
      + ROUTED M9 800 + SHAPE STRIPE ( 12832 0 ) ( 12832 15498 ) ;
END SPECIALNETS
NETS 33 ;
    - u_tile_0_xe_out[0] ( u_tile_0 xe_out[0] ) ( u_tile_1 xw_in[0] ) + USE SIGNAL
      + ROUTED M4 ( 13824 1020 ) ( 15552 * ) ;
    - u_tile_0_xe_out[1] ( u_tile_0 xe_out[1] ) ( u_tile_1 xw_in[1] ) ;
    - u_tile_0_xe_in[0] ( u_tile_0 xe_in[0] ) ( u_tile_1 xw_out[0] ) ;
    - u_tile_0_xe_in[1] ( u_tile_0 xe_in[1] ) ( u_tile_1 xw_out[1] ) ;
    - u_tile_0_dly_out[0] ( u_tile_0 dly_out[0] ) ( u_tile_1 dly_in[0] ) ;
    - u_tile_0_dly_out[1] ( u_tile_0 dly_out[1] ) ( u_tile_1 dly_in[1] ) ;
    - u_tile_0_scan_out[0] ( u_tile_0 scan_out[0] ) ( u_tile_1 scan_in[0] ) ;
    - u_tile_0_scan_out[1] ( u_tile_0 scan_out[1] ) ( u_tile_1 scan_in[1] ) ;
    - u_tile_3_xe_out[0] ( u_tile_3 xe_out[0] ) ( u_tile_2 xw_in[0] ) ;
    - u_tile_3_xe_out[1] ( u_tile_3 xe_out[1] ) ( u_tile_2 xw_in[1] ) ;
    - u_tile_3_xe_in[0] ( u_tile_3 xe_in[0] ) ( u_tile_2 xw_out[0] ) ;
    - u_tile_3_xe_in[1] ( u_tile_3 xe_in[1] ) ( u_tile_2 xw_out[1] ) ;
    - u_tile_3_dly_out[0] ( u_tile_3 dly_out[0] ) ( u_channel_repeater A ) ;
    - u_tile_3_dly_out[1] ( u_tile_3 dly_out[1] ) ( u_tile_2 dly_in[1] ) ;
    - u_tile_3_scan_out[0] ( u_tile_3 scan_out[0] ) ( u_tile_2 scan_in[0] ) ;
    - u_tile_3_scan_out[1] ( u_tile_3 scan_out[1] ) ( u_tile_2 scan_in[1] ) ;
    - u_tile_0_ft_out[0] ( u_tile_0 ft_out[0] ) ( u_tile_3 adc_data[0] ) ;
    - u_tile_0_ft_out[1] ( u_tile_0 ft_out[1] ) ( u_tile_3 adc_data[1] ) ;
    - u_tile_0_out_data[0] ( u_tile_0 out_data[0] ) ( u_tile_3 ft_in[0] ) ;
    - u_tile_0_out_data[1] ( u_tile_0 out_data[1] ) ( u_tile_3 ft_in[1] ) ;
    - u_tile_0_xn_out[0] ( u_tile_0 xn_out[0] ) ( u_tile_3 xs_in[0] ) ;
    - u_tile_0_xn_in[0] ( u_tile_0 xn_in[0] ) ( u_tile_3 xs_out[0] ) ;
    - u_tile_1_ft_out[0] ( u_tile_1 ft_out[0] ) ( u_tile_2 adc_data[0] ) ;
    - u_tile_1_ft_out[1] ( u_tile_1 ft_out[1] ) ( u_tile_2 adc_data[1] ) ;
    - u_tile_1_out_data[0] ( u_tile_1 out_data[0] ) ( u_tile_2 ft_in[0] ) ;
    - u_tile_1_out_data[1] ( u_tile_1 out_data[1] ) ( u_tile_2 ft_in[1] ) ;
    - u_tile_1_xn_out[0] ( u_tile_1 xn_out[0] ) ( u_tile_2 xs_in[0] ) ;
    - u_tile_1_xn_in[0] ( u_tile_1 xn_in[0] ) ( u_tile_2 xs_out[0] ) ;
    - u_channel_repeater_y ( u_channel_repeater Y ) ( u_tile_2 dly_in[0] ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_tile_0 scan_in[0] ) ;
    - scan_out[0] ( u_tile_1 scan_out[0] ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_tile_3 scan_in[0] ) ;
    - scan_out[1] ( u_tile_2 scan_out[0] ) ( PIN scan_out[1] ) ;
END NETS
END DESIGN
