VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN me_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 8640 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - scan_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 2484 1080 ) N ;
    - flop_0_0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - flop_0_1 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - flop_0_2 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - flop_0_3 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1890 ) N ;
    - scan_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 2484 1350 ) N ;
    - flop_1_0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - flop_1_1 SDFHx1_ASAP7_75t_L + PLACED ( 1080 2430 ) N ;
    - flop_1_2 SDFHx1_ASAP7_75t_L + PLACED ( 1080 2700 ) N ;
    - flop_1_3 SDFHx1_ASAP7_75t_L + PLACED ( 1080 2970 ) N ;
    - scan_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 2484 1620 ) N ;
    - flop_2_0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 3240 ) N ;
    - flop_2_1 SDFHx1_ASAP7_75t_L + PLACED ( 1080 3510 ) N ;
    - flop_2_2 SDFHx1_ASAP7_75t_L + PLACED ( 1080 3780 ) N ;
    - flop_2_3 SDFHx1_ASAP7_75t_L + PLACED ( 1080 4050 ) N ;
    - scan_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 2484 1890 ) N ;
    - flop_3_0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 4320 ) N ;
    - flop_3_1 SDFHx1_ASAP7_75t_L + PLACED ( 1080 4590 ) N ;
    - flop_3_2 SDFHx1_ASAP7_75t_L + PLACED ( 1080 4860 ) N ;
    - flop_3_3 SDFHx1_ASAP7_75t_L + PLACED ( 1080 5130 ) N ;
END COMPONENTS
PINS 17 ;
    - key_y[0] + NET key_y[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 1200 8520 ) N ;
    - key_y[1] + NET key_y[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 1440 8520 ) N ;
    - bg_y[0] + NET bg_y[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 1680 8520 ) N ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 1920 8520 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 2160 8520 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 2400 8520 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 2640 8520 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 2880 8520 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 3120 8520 ) N ;
    - mix_y[0] + NET mix_y[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 1200 120 ) N ;
    - mix_y[1] + NET mix_y[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 1440 120 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 1680 120 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 1920 120 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 2160 120 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 2400 120 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT + LAYER M5 ( -108 -3000 ) ( 108 3000 )
        + FIXED ( 1500 4320 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M4 ( -108 -3000 ) ( 108 3000 )
        + FIXED ( 2800 4320 ) N ;
END PINS
NETS 30 ;
    - key_y[0] ( PIN key_y[0] ) ( flop_0_0 D ) ( flop_0_1 D ) ( flop_0_2 D ) ( flop_0_3 D ) ( flop_1_0 D ) ( flop_1_1 D ) ( flop_1_2 D ) ( flop_1_3 D ) ( flop_2_0 D ) ( flop_2_1 D ) ( flop_2_2 D ) ( flop_2_3 D ) ( flop_3_0 D ) ( flop_3_1 D ) ( flop_3_2 D ) ( flop_3_3 D ) + USE SIGNAL ;
    - key_y[1] ( PIN key_y[1] ) + USE SIGNAL ;
    - bg_y[0] ( PIN bg_y[0] ) + USE SIGNAL ;
    - pix_clk ( PIN pix_clk ) ( flop_0_0 CLK ) ( flop_0_1 CLK ) ( flop_0_2 CLK ) ( flop_0_3 CLK ) ( flop_1_0 CLK ) ( flop_1_1 CLK ) ( flop_1_2 CLK ) ( flop_1_3 CLK ) ( flop_2_0 CLK ) ( flop_2_1 CLK ) ( flop_2_2 CLK ) ( flop_2_3 CLK ) ( flop_3_0 CLK ) ( flop_3_1 CLK ) ( flop_3_2 CLK ) ( flop_3_3 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_0_0 SE ) ( flop_0_1 SE ) ( flop_0_2 SE ) ( flop_0_3 SE ) ( flop_1_0 SE ) ( flop_1_1 SE ) ( flop_1_2 SE ) ( flop_1_3 SE ) ( flop_2_0 SE ) ( flop_2_1 SE ) ( flop_2_2 SE ) ( flop_2_3 SE ) ( flop_3_0 SE ) ( flop_3_1 SE ) ( flop_3_2 SE ) ( flop_3_3 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_buffer_0 A ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_buffer_1 A ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( scan_buffer_2 A ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( scan_buffer_3 A ) + USE SIGNAL ;
    - mix_y[1] ( PIN mix_y[1] ) + USE SIGNAL ;
    - scan_out[0] ( flop_0_3 QN ) ( PIN scan_out[0] ) ( PIN mix_y[0] ) + USE SIGNAL ;
    - scan_out[1] ( flop_1_3 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( flop_2_3 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( flop_3_3 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_0_0 ( scan_buffer_0 Y ) ( flop_0_0 SI ) + USE SIGNAL ;
    - scan_0_1 ( flop_0_0 QN ) ( flop_0_1 SI ) + USE SIGNAL ;
    - scan_0_2 ( flop_0_1 QN ) ( flop_0_2 SI ) + USE SIGNAL ;
    - scan_0_3 ( flop_0_2 QN ) ( flop_0_3 SI ) + USE SIGNAL ;
    - scan_1_0 ( scan_buffer_1 Y ) ( flop_1_0 SI ) + USE SIGNAL ;
    - scan_1_1 ( flop_1_0 QN ) ( flop_1_1 SI ) + USE SIGNAL ;
    - scan_1_2 ( flop_1_1 QN ) ( flop_1_2 SI ) + USE SIGNAL ;
    - scan_1_3 ( flop_1_2 QN ) ( flop_1_3 SI ) + USE SIGNAL ;
    - scan_2_0 ( scan_buffer_2 Y ) ( flop_2_0 SI ) + USE SIGNAL ;
    - scan_2_1 ( flop_2_0 QN ) ( flop_2_1 SI ) + USE SIGNAL ;
    - scan_2_2 ( flop_2_1 QN ) ( flop_2_2 SI ) + USE SIGNAL ;
    - scan_2_3 ( flop_2_2 QN ) ( flop_2_3 SI ) + USE SIGNAL ;
    - scan_3_0 ( scan_buffer_3 Y ) ( flop_3_0 SI ) + USE SIGNAL ;
    - scan_3_1 ( flop_3_0 QN ) ( flop_3_1 SI ) + USE SIGNAL ;
    - scan_3_2 ( flop_3_1 QN ) ( flop_3_2 SI ) + USE SIGNAL ;
    - scan_3_3 ( flop_3_2 QN ) ( flop_3_3 SI ) + USE SIGNAL ;
END NETS
END DESIGN
