# Small placed block for the floorplan check: two scan flops in each of two chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 331 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 331 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 331 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 331 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 331 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 331 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 331 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 331 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 331 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 331 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 331 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 331 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 331 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 331 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 331 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 331 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 331 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 331 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 331 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 331 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 331 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 331 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 331 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 331 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 331 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 331 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 331 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 331 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 331 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - up_first SDFHx1_ASAP7_75t_L + PLACED ( 3024 3240 ) N ;
    - up_last SDFHx1_ASAP7_75t_L + PLACED ( 3024 6480 ) N ;
    - down_first SDFHx1_ASAP7_75t_L + PLACED ( 12960 6480 ) N ;
    - down_last SDFHx1_ASAP7_75t_L + PLACED ( 12960 3240 ) N ;
END COMPONENTS
PINS 6 ;
    - scan_up_in[0] + NET scan_up_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 4812 100 ) N ;
    - scan_dn_out[0] + NET scan_dn_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 14412 100 ) N ;
    - scan_up_out[0] + NET scan_up_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 4812 9900 ) N ;
    - scan_dn_in[0] + NET scan_dn_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 14412 9900 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 19900 5004 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 19900 4524 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT + SOFT RECT ( 1080 1080 ) ( 18900 2160 ) ;
    - PLACEMENT + SOFT RECT ( 1080 7830 ) ( 18900 8910 ) ;
END BLOCKAGES
NETS 8 ;
    - scan_up_in[0] ( PIN scan_up_in[0] ) ( up_first SI ) + USE SIGNAL ;
    - up_first_q ( up_first QN ) ( up_last SI ) + USE SIGNAL ;
    - scan_up_out[0] ( up_last QN ) ( PIN scan_up_out[0] ) + USE SIGNAL ;
    - scan_dn_in[0] ( PIN scan_dn_in[0] ) ( down_first SI ) + USE SIGNAL ;
    - down_first_q ( down_first QN ) ( down_last SI ) + USE SIGNAL ;
    - scan_dn_out[0] ( down_last QN ) ( PIN scan_dn_out[0] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( up_first CLK ) ( up_last CLK ) ( down_first CLK ) ( down_last CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( up_first SE ) ( up_last SE ) ( down_first SE ) ( down_last SE ) + USE SIGNAL ;
END NETS
END DESIGN
