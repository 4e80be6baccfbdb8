VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cassiopeia_me ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 419328 262080 ) ;
ROW ROW_0 asap7sc7p5t 90000 100000 N DO 1074 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 90000 100270 FS DO 1074 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 90000 100540 N DO 1074 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 90000 100810 FS DO 1074 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 90000 101080 N DO 1074 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 90000 101350 FS DO 1074 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 90000 101620 N DO 1074 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 90000 101890 FS DO 1074 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 90000 102160 N DO 1074 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 90000 102430 FS DO 1074 BY 1 STEP 54 0 ;
COMPONENTS 55 ;
    - g_row\[0\].u_delay.g_bank\[0\].u_sram.u_macro fakeram7_256x256 + FIXED ( 2160 172800 ) FN ;
    - g_row\[0\].u_delay.g_bank\[1\].u_sram.u_macro fakeram7_256x256 + FIXED ( 2160 88560 ) FN ;
    - g_row\[0\].u_delay.g_bank\[2\].u_sram.u_macro fakeram7_256x256 + FIXED ( 2160 4320 ) FN ;
    - g_row\[0\].u_tile_even me_tile + FIXED ( 153164 131000 ) N ;
    - g_row\[0\].u_tile_odd me_tile + FIXED ( 184164 131000 ) N ;
    - g_row\[1\].u_delay.g_bank\[0\].u_sram.u_macro fakeram7_256x256 + FIXED ( 51610 172800 ) N ;
    - g_row\[1\].u_delay.g_bank\[1\].u_sram.u_macro fakeram7_256x256 + FIXED ( 51610 88560 ) N ;
    - g_row\[1\].u_delay.g_bank\[2\].u_sram.u_macro fakeram7_256x256 + FIXED ( 51610 4320 ) N ;
    - g_row\[1\].u_tile_even me_tile + FIXED ( 153164 80000 ) N ;
    - g_row\[1\].u_tile_odd me_tile + FIXED ( 184164 80000 ) N ;
    - g_row\[2\].u_delay.g_bank\[0\].u_sram.u_macro fakeram7_256x256 + FIXED ( 334468 172800 ) FN ;
    - g_row\[2\].u_delay.g_bank\[1\].u_sram.u_macro fakeram7_256x256 + FIXED ( 334468 88560 ) FN ;
    - g_row\[2\].u_delay.g_bank\[2\].u_sram.u_macro fakeram7_256x256 + FIXED ( 334468 4320 ) FN ;
    - g_row\[2\].u_tile_even me_tile + FIXED ( 215164 131000 ) N ;
    - g_row\[2\].u_tile_odd me_tile + FIXED ( 246164 131000 ) N ;
    - g_row\[3\].u_delay.g_bank\[0\].u_sram.u_macro fakeram7_256x256 + FIXED ( 383918 172800 ) N ;
    - g_row\[3\].u_delay.g_bank\[1\].u_sram.u_macro fakeram7_256x256 + FIXED ( 383918 88560 ) N ;
    - g_row\[3\].u_delay.g_bank\[2\].u_sram.u_macro fakeram7_256x256 + FIXED ( 383918 4320 ) N ;
    - g_row\[3\].u_tile_even me_tile + FIXED ( 215164 80000 ) N ;
    - g_row\[3\].u_tile_odd me_tile + FIXED ( 246164 80000 ) N ;
    - pix_clk_buffer BUFx2_ASAP7_75t_L + PLACED ( 90000 100270 ) N ;
    - u_pixel_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 90000 100000 ) N ;
    - u_pixel_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 91350 100000 ) N ;
    - u_pixel_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 92700 100000 ) N ;
    - u_pixel_flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 94050 100000 ) N ;
    - u_pixel_flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 95400 100000 ) N ;
    - u_pixel_flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 96750 100000 ) N ;
    - u_pixel_flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 98100 100000 ) N ;
    - u_pixel_flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 99450 100000 ) N ;
    - u_pixel_flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 100800 100000 ) N ;
    - u_pixel_flop_9 SDFHx1_ASAP7_75t_L + PLACED ( 102150 100000 ) N ;
    - u_pixel_flop_10 SDFHx1_ASAP7_75t_L + PLACED ( 103500 100000 ) N ;
    - u_pixel_flop_11 SDFHx1_ASAP7_75t_L + PLACED ( 104850 100000 ) N ;
    - u_pixel_flop_12 SDFHx1_ASAP7_75t_L + PLACED ( 106200 100000 ) N ;
    - u_pixel_flop_13 SDFHx1_ASAP7_75t_L + PLACED ( 107550 100000 ) N ;
    - u_pixel_flop_14 SDFHx1_ASAP7_75t_L + PLACED ( 108900 100000 ) N ;
    - u_pixel_flop_15 SDFHx1_ASAP7_75t_L + PLACED ( 110250 100000 ) N ;
    - u_pixel_flop_16 SDFHx1_ASAP7_75t_L + PLACED ( 111600 100000 ) N ;
    - u_pixel_flop_17 SDFHx1_ASAP7_75t_L + PLACED ( 112950 100000 ) N ;
    - u_pixel_flop_18 SDFHx1_ASAP7_75t_L + PLACED ( 114300 100000 ) N ;
    - u_pixel_flop_19 SDFHx1_ASAP7_75t_L + PLACED ( 115650 100000 ) N ;
    - u_pixel_flop_20 SDFHx1_ASAP7_75t_L + PLACED ( 117000 100000 ) N ;
    - u_pixel_flop_21 SDFHx1_ASAP7_75t_L + PLACED ( 118350 100000 ) N ;
    - u_pixel_flop_22 SDFHx1_ASAP7_75t_L + PLACED ( 119700 100000 ) N ;
    - u_pixel_flop_23 SDFHx1_ASAP7_75t_L + PLACED ( 121050 100000 ) N ;
    - u_pixel_flop_24 SDFHx1_ASAP7_75t_L + PLACED ( 122400 100000 ) N ;
    - u_pixel_flop_25 SDFHx1_ASAP7_75t_L + PLACED ( 123750 100000 ) N ;
    - u_pixel_flop_26 SDFHx1_ASAP7_75t_L + PLACED ( 125100 100000 ) N ;
    - u_pixel_flop_27 SDFHx1_ASAP7_75t_L + PLACED ( 126450 100000 ) N ;
    - u_pixel_flop_28 SDFHx1_ASAP7_75t_L + PLACED ( 127800 100000 ) N ;
    - u_pixel_flop_29 SDFHx1_ASAP7_75t_L + PLACED ( 129150 100000 ) N ;
    - u_pixel_flop_30 SDFHx1_ASAP7_75t_L + PLACED ( 130500 100000 ) N ;
    - u_pixel_flop_31 SDFHx1_ASAP7_75t_L + PLACED ( 131850 100000 ) N ;
    - u_apb_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 90000 100540 ) N ;
    - u_apb_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 91350 100540 ) N ;
END COMPONENTS
PINS 81 ;
    - vin_y[0] + NET vin_y[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 160000 261960 ) N ;
    - vin_y[1] + NET vin_y[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 164800 261960 ) N ;
    - pass_in[0] + NET pass_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 169600 261960 ) N ;
    - vout_y[0] + NET vout_y[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 160000 120 ) N ;
    - vout_y[1] + NET vout_y[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 164800 120 ) N ;
    - pass_out[0] + NET pass_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 169600 120 ) N ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 20000 ) N ;
    - apb_rst_n + NET apb_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 20192 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 20384 ) N ;
    - apb_prdata[0] + NET apb_prdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 20576 ) N ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 20768 ) N ;
    - pix_rst_n + NET pix_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 20960 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 21152 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 21344 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 21536 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 21728 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 21920 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 22112 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 22304 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 22496 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 22688 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 22880 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 23072 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 23264 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 23456 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 23648 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 23840 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 24032 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 24224 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 24416 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 24608 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 24800 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 24992 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 25184 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 25376 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 25568 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 25760 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 25952 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 26144 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 26336 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 26528 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 26720 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 26912 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 27104 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 27296 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 27488 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 27680 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 27872 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 28064 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 28256 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 28448 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 28640 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 28832 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 29024 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 29216 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 29408 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 29600 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 29792 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 29984 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 30176 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 30368 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 30560 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 30752 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 30944 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 31136 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 31328 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 31520 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 31712 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 31904 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 32096 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 32288 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 32480 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 32672 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 32864 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 33056 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 33248 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 33440 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 33632 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 33824 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -800 -100000 ) ( 800 100000 )
        + FIXED ( 200000 131040 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -800 -100000 ) ( 800 100000 )
        + FIXED ( 205400 131040 ) N ;
END PINS
NETS 112 ;
    - vin_y[0] ( PIN vin_y[0] ) + USE SIGNAL ;
    - vin_y[1] ( PIN vin_y[1] ) + USE SIGNAL ;
    - pass_in[0] ( PIN pass_in[0] ) + USE SIGNAL ;
    - vout_y[0] ( PIN vout_y[0] ) + USE SIGNAL ;
    - vout_y[1] ( PIN vout_y[1] ) + USE SIGNAL ;
    - pass_out[0] ( PIN pass_out[0] ) + USE SIGNAL ;
    - apb_clk ( PIN apb_clk ) ( u_apb_flop_0 CLK ) ( u_apb_flop_1 CLK ) + USE SIGNAL ;
    - apb_rst_n ( PIN apb_rst_n ) + USE SIGNAL ;
    - apb_psel ( PIN apb_psel ) + USE SIGNAL ;
    - pix_clk ( PIN pix_clk ) ( pix_clk_buffer A ) ( g_row\[0\].u_delay.g_bank\[0\].u_sram.u_macro clk ) ( g_row\[0\].u_delay.g_bank\[1\].u_sram.u_macro clk ) ( g_row\[0\].u_delay.g_bank\[2\].u_sram.u_macro clk ) ( g_row\[0\].u_tile_even pix_clk ) ( g_row\[0\].u_tile_odd pix_clk ) ( g_row\[1\].u_delay.g_bank\[0\].u_sram.u_macro clk ) ( g_row\[1\].u_delay.g_bank\[1\].u_sram.u_macro clk ) ( g_row\[1\].u_delay.g_bank\[2\].u_sram.u_macro clk ) ( g_row\[1\].u_tile_even pix_clk ) ( g_row\[1\].u_tile_odd pix_clk ) ( g_row\[2\].u_delay.g_bank\[0\].u_sram.u_macro clk ) ( g_row\[2\].u_delay.g_bank\[1\].u_sram.u_macro clk ) ( g_row\[2\].u_delay.g_bank\[2\].u_sram.u_macro clk ) ( g_row\[2\].u_tile_even pix_clk ) ( g_row\[2\].u_tile_odd pix_clk ) ( g_row\[3\].u_delay.g_bank\[0\].u_sram.u_macro clk ) ( g_row\[3\].u_delay.g_bank\[1\].u_sram.u_macro clk ) ( g_row\[3\].u_delay.g_bank\[2\].u_sram.u_macro clk ) ( g_row\[3\].u_tile_even pix_clk ) ( g_row\[3\].u_tile_odd pix_clk ) ( u_pixel_flop_0 CLK ) ( u_pixel_flop_1 CLK ) ( u_pixel_flop_2 CLK ) ( u_pixel_flop_3 CLK ) ( u_pixel_flop_4 CLK ) ( u_pixel_flop_5 CLK ) ( u_pixel_flop_6 CLK ) ( u_pixel_flop_7 CLK ) ( u_pixel_flop_8 CLK ) ( u_pixel_flop_9 CLK ) ( u_pixel_flop_10 CLK ) ( u_pixel_flop_11 CLK ) ( u_pixel_flop_12 CLK ) ( u_pixel_flop_13 CLK ) ( u_pixel_flop_14 CLK ) ( u_pixel_flop_15 CLK ) + USE SIGNAL ;
    - pix_rst_n ( PIN pix_rst_n ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( g_row\[0\].u_tile_even scan_en ) ( g_row\[0\].u_tile_odd scan_en ) ( g_row\[1\].u_tile_even scan_en ) ( g_row\[1\].u_tile_odd scan_en ) ( g_row\[2\].u_tile_even scan_en ) ( g_row\[2\].u_tile_odd scan_en ) ( g_row\[3\].u_tile_even scan_en ) ( g_row\[3\].u_tile_odd scan_en ) ( u_pixel_flop_0 SE ) ( u_pixel_flop_1 SE ) ( u_pixel_flop_2 SE ) ( u_pixel_flop_3 SE ) ( u_pixel_flop_4 SE ) ( u_pixel_flop_5 SE ) ( u_pixel_flop_6 SE ) ( u_pixel_flop_7 SE ) ( u_pixel_flop_8 SE ) ( u_pixel_flop_9 SE ) ( u_pixel_flop_10 SE ) ( u_pixel_flop_11 SE ) ( u_pixel_flop_12 SE ) ( u_pixel_flop_13 SE ) ( u_pixel_flop_14 SE ) ( u_pixel_flop_15 SE ) ( u_pixel_flop_16 SE ) ( u_pixel_flop_17 SE ) ( u_pixel_flop_18 SE ) ( u_pixel_flop_19 SE ) ( u_pixel_flop_20 SE ) ( u_pixel_flop_21 SE ) ( u_pixel_flop_22 SE ) ( u_pixel_flop_23 SE ) ( u_pixel_flop_24 SE ) ( u_pixel_flop_25 SE ) ( u_pixel_flop_26 SE ) ( u_pixel_flop_27 SE ) ( u_pixel_flop_28 SE ) ( u_pixel_flop_29 SE ) ( u_pixel_flop_30 SE ) ( u_pixel_flop_31 SE ) ( u_apb_flop_0 SE ) ( u_apb_flop_1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) + USE SIGNAL ;
    - scan_in[25] ( PIN scan_in[25] ) + USE SIGNAL ;
    - scan_in[26] ( PIN scan_in[26] ) + USE SIGNAL ;
    - scan_in[27] ( PIN scan_in[27] ) + USE SIGNAL ;
    - scan_in[28] ( PIN scan_in[28] ) + USE SIGNAL ;
    - scan_in[29] ( PIN scan_in[29] ) + USE SIGNAL ;
    - scan_in[30] ( PIN scan_in[30] ) + USE SIGNAL ;
    - scan_in[31] ( PIN scan_in[31] ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) + USE SIGNAL ;
    - scan_out[0] ( g_row\[0\].u_tile_even scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( g_row\[0\].u_tile_even scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( g_row\[0\].u_tile_even scan_out[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( g_row\[0\].u_tile_even scan_out[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_out[4] ( g_row\[0\].u_tile_odd scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_out[5] ( g_row\[0\].u_tile_odd scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_out[6] ( g_row\[0\].u_tile_odd scan_out[2] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_out[7] ( g_row\[0\].u_tile_odd scan_out[3] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_out[8] ( g_row\[1\].u_tile_even scan_out[0] ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_out[9] ( g_row\[1\].u_tile_even scan_out[1] ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_out[10] ( g_row\[1\].u_tile_even scan_out[2] ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_out[11] ( g_row\[1\].u_tile_even scan_out[3] ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_out[12] ( g_row\[1\].u_tile_odd scan_out[0] ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_out[13] ( g_row\[1\].u_tile_odd scan_out[1] ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_out[14] ( g_row\[1\].u_tile_odd scan_out[2] ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_out[15] ( g_row\[1\].u_tile_odd scan_out[3] ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_out[16] ( g_row\[2\].u_tile_even scan_out[0] ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - scan_out[17] ( g_row\[2\].u_tile_even scan_out[1] ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - scan_out[18] ( g_row\[2\].u_tile_even scan_out[2] ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - scan_out[19] ( g_row\[2\].u_tile_even scan_out[3] ) ( PIN scan_out[19] ) + USE SIGNAL ;
    - scan_out[20] ( g_row\[2\].u_tile_odd scan_out[0] ) ( PIN scan_out[20] ) + USE SIGNAL ;
    - scan_out[21] ( g_row\[2\].u_tile_odd scan_out[1] ) ( PIN scan_out[21] ) + USE SIGNAL ;
    - scan_out[22] ( g_row\[2\].u_tile_odd scan_out[2] ) ( PIN scan_out[22] ) + USE SIGNAL ;
    - scan_out[23] ( g_row\[2\].u_tile_odd scan_out[3] ) ( PIN scan_out[23] ) + USE SIGNAL ;
    - scan_out[24] ( g_row\[3\].u_tile_even scan_out[0] ) ( PIN scan_out[24] ) + USE SIGNAL ;
    - scan_out[25] ( g_row\[3\].u_tile_even scan_out[1] ) ( PIN scan_out[25] ) + USE SIGNAL ;
    - scan_out[26] ( g_row\[3\].u_tile_even scan_out[2] ) ( PIN scan_out[26] ) + USE SIGNAL ;
    - scan_out[27] ( g_row\[3\].u_tile_even scan_out[3] ) ( PIN scan_out[27] ) + USE SIGNAL ;
    - scan_out[28] ( g_row\[3\].u_tile_odd scan_out[0] ) ( PIN scan_out[28] ) + USE SIGNAL ;
    - scan_out[29] ( g_row\[3\].u_tile_odd scan_out[1] ) ( PIN scan_out[29] ) + USE SIGNAL ;
    - scan_out[30] ( g_row\[3\].u_tile_odd scan_out[2] ) ( PIN scan_out[30] ) + USE SIGNAL ;
    - scan_out[31] ( g_row\[3\].u_tile_odd scan_out[3] ) ( PIN scan_out[31] ) + USE SIGNAL ;
    - scan_out[32] ( u_apb_flop_1 QN ) ( PIN scan_out[32] ) ( PIN apb_prdata[0] ) + USE SIGNAL ;
    - pix_clk_buffered ( pix_clk_buffer Y ) ( u_pixel_flop_16 CLK ) ( u_pixel_flop_17 CLK ) ( u_pixel_flop_18 CLK ) ( u_pixel_flop_19 CLK ) ( u_pixel_flop_20 CLK ) ( u_pixel_flop_21 CLK ) ( u_pixel_flop_22 CLK ) ( u_pixel_flop_23 CLK ) ( u_pixel_flop_24 CLK ) ( u_pixel_flop_25 CLK ) ( u_pixel_flop_26 CLK ) ( u_pixel_flop_27 CLK ) ( u_pixel_flop_28 CLK ) ( u_pixel_flop_29 CLK ) ( u_pixel_flop_30 CLK ) ( u_pixel_flop_31 CLK ) + USE SIGNAL ;
    - chain_0_top ( u_pixel_flop_0 QN ) ( g_row\[0\].u_tile_even scan_in[0] ) + USE SIGNAL ;
    - chain_1_top ( u_pixel_flop_1 QN ) ( g_row\[0\].u_tile_even scan_in[1] ) + USE SIGNAL ;
    - chain_2_top ( u_pixel_flop_2 QN ) ( g_row\[0\].u_tile_even scan_in[2] ) + USE SIGNAL ;
    - chain_3_top ( u_pixel_flop_3 QN ) ( g_row\[0\].u_tile_even scan_in[3] ) + USE SIGNAL ;
    - chain_4_top ( u_pixel_flop_4 QN ) ( g_row\[0\].u_tile_odd scan_in[0] ) + USE SIGNAL ;
    - chain_5_top ( u_pixel_flop_5 QN ) ( g_row\[0\].u_tile_odd scan_in[1] ) + USE SIGNAL ;
    - chain_6_top ( u_pixel_flop_6 QN ) ( g_row\[0\].u_tile_odd scan_in[2] ) + USE SIGNAL ;
    - chain_7_top ( u_pixel_flop_7 QN ) ( g_row\[0\].u_tile_odd scan_in[3] ) + USE SIGNAL ;
    - chain_8_top ( u_pixel_flop_8 QN ) ( g_row\[1\].u_tile_even scan_in[0] ) + USE SIGNAL ;
    - chain_9_top ( u_pixel_flop_9 QN ) ( g_row\[1\].u_tile_even scan_in[1] ) + USE SIGNAL ;
    - chain_10_top ( u_pixel_flop_10 QN ) ( g_row\[1\].u_tile_even scan_in[2] ) + USE SIGNAL ;
    - chain_11_top ( u_pixel_flop_11 QN ) ( g_row\[1\].u_tile_even scan_in[3] ) + USE SIGNAL ;
    - chain_12_top ( u_pixel_flop_12 QN ) ( g_row\[1\].u_tile_odd scan_in[0] ) + USE SIGNAL ;
    - chain_13_top ( u_pixel_flop_13 QN ) ( g_row\[1\].u_tile_odd scan_in[1] ) + USE SIGNAL ;
    - chain_14_top ( u_pixel_flop_14 QN ) ( g_row\[1\].u_tile_odd scan_in[2] ) + USE SIGNAL ;
    - chain_15_top ( u_pixel_flop_15 QN ) ( g_row\[1\].u_tile_odd scan_in[3] ) + USE SIGNAL ;
    - chain_16_top ( u_pixel_flop_16 QN ) ( g_row\[2\].u_tile_even scan_in[0] ) + USE SIGNAL ;
    - chain_17_top ( u_pixel_flop_17 QN ) ( g_row\[2\].u_tile_even scan_in[1] ) + USE SIGNAL ;
    - chain_18_top ( u_pixel_flop_18 QN ) ( g_row\[2\].u_tile_even scan_in[2] ) + USE SIGNAL ;
    - chain_19_top ( u_pixel_flop_19 QN ) ( g_row\[2\].u_tile_even scan_in[3] ) + USE SIGNAL ;
    - chain_20_top ( u_pixel_flop_20 QN ) ( g_row\[2\].u_tile_odd scan_in[0] ) + USE SIGNAL ;
    - chain_21_top ( u_pixel_flop_21 QN ) ( g_row\[2\].u_tile_odd scan_in[1] ) + USE SIGNAL ;
    - chain_22_top ( u_pixel_flop_22 QN ) ( g_row\[2\].u_tile_odd scan_in[2] ) + USE SIGNAL ;
    - chain_23_top ( u_pixel_flop_23 QN ) ( g_row\[2\].u_tile_odd scan_in[3] ) + USE SIGNAL ;
    - chain_24_top ( u_pixel_flop_24 QN ) ( g_row\[3\].u_tile_even scan_in[0] ) + USE SIGNAL ;
    - chain_25_top ( u_pixel_flop_25 QN ) ( g_row\[3\].u_tile_even scan_in[1] ) + USE SIGNAL ;
    - chain_26_top ( u_pixel_flop_26 QN ) ( g_row\[3\].u_tile_even scan_in[2] ) + USE SIGNAL ;
    - chain_27_top ( u_pixel_flop_27 QN ) ( g_row\[3\].u_tile_even scan_in[3] ) + USE SIGNAL ;
    - chain_28_top ( u_pixel_flop_28 QN ) ( g_row\[3\].u_tile_odd scan_in[0] ) + USE SIGNAL ;
    - chain_29_top ( u_pixel_flop_29 QN ) ( g_row\[3\].u_tile_odd scan_in[1] ) + USE SIGNAL ;
    - chain_30_top ( u_pixel_flop_30 QN ) ( g_row\[3\].u_tile_odd scan_in[2] ) + USE SIGNAL ;
    - chain_31_top ( u_pixel_flop_31 QN ) ( g_row\[3\].u_tile_odd scan_in[3] ) + USE SIGNAL ;
    - apb_chain ( u_apb_flop_0 QN ) ( u_apb_flop_1 SI ) + USE SIGNAL ;
END NETS
END DESIGN
