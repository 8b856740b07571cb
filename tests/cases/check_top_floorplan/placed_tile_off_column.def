# Small top level of eight tiles for the top floorplan check's tests
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN belitung_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 35000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1080 33750 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
- u_tile_0 eq_tile + FIXED ( 1000 6000 ) N ;
- u_tile_1 eq_tile + FIXED ( 1000 13000 ) N ;
- u_tile_2 eq_tile + FIXED ( 1000 20000 ) N ;
- u_tile_3 eq_tile + FIXED ( 1000 27000 ) N ;
- u_tile_4 eq_tile + FIXED ( 13000 6000 ) FN ;
- u_tile_5 eq_tile + FIXED ( 13048 13000 ) FN ;
- u_tile_6 eq_tile + FIXED ( 13000 20000 ) FN ;
- u_tile_7 eq_tile + FIXED ( 13000 27000 ) FN ;
- tie_u_tile_1_feed_s_in_1_ TIELOx1_ASAP7_75t_L + PLACED ( 2500 12000 ) N ;
- tie_u_tile_2_feed_s_in_1_ TIELOx1_ASAP7_75t_L + PLACED ( 2500 19000 ) N ;
- tie_u_tile_3_feed_s_in_1_ TIELOx1_ASAP7_75t_L + PLACED ( 2500 26000 ) N ;
- tie_u_tile_3_dec_n_in_0_ TIELOx1_ASAP7_75t_L + PLACED ( 3000 33000 ) N ;
- tie_u_tile_5_feed_s_in_1_ TIELOx1_ASAP7_75t_L + PLACED ( 21548 12000 ) N ;
- tie_u_tile_6_feed_s_in_1_ TIELOx1_ASAP7_75t_L + PLACED ( 21500 19000 ) N ;
- tie_u_tile_7_feed_s_in_1_ TIELOx1_ASAP7_75t_L + PLACED ( 21500 26000 ) N ;
- tie_u_tile_7_dec_n_in_0_ TIELOx1_ASAP7_75t_L + PLACED ( 21000 33000 ) N ;
- flop_a SDFHx1_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
- flop_b SDFHx1_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
- scan_enable_buffer BUFx2_ASAP7_75t_L + PLACED ( 2000 3240 ) N ;
END COMPONENTS
PINS 20 ;
- adc_valid + NET adc_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 96 )
    + PLACED ( 1500 0 ) N ;
- adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 96 )
    + PLACED ( 3000 0 ) N ;
- adc_data[1] + NET adc_data[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 96 )
    + PLACED ( 4500 0 ) N ;
- adc_data[2] + NET adc_data[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 96 )
    + PLACED ( 6000 0 ) N ;
- adc_data[3] + NET adc_data[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 96 )
    + PLACED ( 7500 0 ) N ;
- adc_data[4] + NET adc_data[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 96 )
    + PLACED ( 9000 0 ) N ;
- adc_data[5] + NET adc_data[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 96 )
    + PLACED ( 10500 0 ) N ;
- fec_valid + NET fec_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 96 )
    + PLACED ( 12000 0 ) N ;
- fec_data[0] + NET fec_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 96 )
    + PLACED ( 13500 0 ) N ;
- fec_data[1] + NET fec_data[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 96 )
    + PLACED ( 15000 0 ) N ;
- fec_data[2] + NET fec_data[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 96 )
    + PLACED ( 16500 0 ) N ;
- fec_data[3] + NET fec_data[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 96 )
    + PLACED ( 18000 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 96 12 )
    + PLACED ( 0 1500 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 96 12 )
    + PLACED ( 0 2000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 96 12 )
    + PLACED ( 0 2500 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 96 12 )
    + PLACED ( 0 3000 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 96 12 )
    + PLACED ( 0 3500 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 96 12 )
    + PLACED ( 0 4000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 96 12 )
    + PLACED ( 0 4500 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 96 12 )
    + PLACED ( 0 5000 ) N ;
END PINS
NETS 60 ;
- feed_0 ( u_tile_0 feed_n_out[0] ) ( u_tile_1 feed_s_in[0] ) + USE SIGNAL ;
- dec_0 ( u_tile_1 dec_s_out[0] ) ( u_tile_0 dec_n_in[0] ) + USE SIGNAL ;
- bc_0 ( u_tile_0 bc_n_out[0] ) ( u_tile_1 bc_s_in[0] ) + USE SIGNAL ;
- up_0 ( u_tile_0 scan_up_out[0] ) ( u_tile_1 scan_up_in[0] ) + USE SIGNAL ;
- dn_0 ( u_tile_1 scan_dn_out[0] ) ( u_tile_0 scan_dn_in[0] ) + USE SIGNAL ;
- tie_u_tile_1_feed_s_in_1_ ( tie_u_tile_1_feed_s_in_1_ L ) ( u_tile_1 feed_s_in[1] ) + USE SIGNAL ;
- feed_1 ( u_tile_1 feed_n_out[0] ) ( u_tile_2 feed_s_in[0] ) + USE SIGNAL ;
- dec_1 ( u_tile_2 dec_s_out[0] ) ( u_tile_1 dec_n_in[0] ) + USE SIGNAL ;
- bc_1 ( u_tile_1 bc_n_out[0] ) ( u_tile_2 bc_s_in[0] ) + USE SIGNAL ;
- up_1 ( u_tile_1 scan_up_out[0] ) ( u_tile_2 scan_up_in[0] ) + USE SIGNAL ;
- dn_1 ( u_tile_2 scan_dn_out[0] ) ( u_tile_1 scan_dn_in[0] ) + USE SIGNAL ;
- tie_u_tile_2_feed_s_in_1_ ( tie_u_tile_2_feed_s_in_1_ L ) ( u_tile_2 feed_s_in[1] ) + USE SIGNAL ;
- feed_2 ( u_tile_2 feed_n_out[0] ) ( u_tile_3 feed_s_in[0] ) + USE SIGNAL ;
- dec_2 ( u_tile_3 dec_s_out[0] ) ( u_tile_2 dec_n_in[0] ) + USE SIGNAL ;
- bc_2 ( u_tile_2 bc_n_out[0] ) ( u_tile_3 bc_s_in[0] ) + USE SIGNAL ;
- up_2 ( u_tile_2 scan_up_out[0] ) ( u_tile_3 scan_up_in[0] ) + USE SIGNAL ;
- dn_2 ( u_tile_3 scan_dn_out[0] ) ( u_tile_2 scan_dn_in[0] ) + USE SIGNAL ;
- tie_u_tile_3_feed_s_in_1_ ( tie_u_tile_3_feed_s_in_1_ L ) ( u_tile_3 feed_s_in[1] ) + USE SIGNAL ;
- turn_0 ( u_tile_3 scan_up_out[0] ) ( u_tile_3 scan_dn_in[0] ) + USE SIGNAL ;
- tie_u_tile_3_dec_n_in_0_ ( tie_u_tile_3_dec_n_in_0_ L ) ( u_tile_3 dec_n_in[0] ) + USE SIGNAL ;
- adc_data[0] ( PIN adc_data[0] ) ( u_tile_0 feed_s_in[0] ) + USE SIGNAL ;
- adc_data[1] ( PIN adc_data[1] ) ( u_tile_0 feed_s_in[1] ) + USE SIGNAL ;
- adc_data[2] ( PIN adc_data[2] ) ( u_tile_0 bc_s_in[0] ) + USE SIGNAL ;
- fec_data[0] ( PIN fec_data[0] ) ( u_tile_0 dec_s_out[0] ) + USE SIGNAL ;
- fec_data[1] ( PIN fec_data[1] ) ( u_tile_0 dec_s_out[1] ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_tile_0 scan_up_in[0] ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( u_tile_0 scan_dn_out[0] ) + USE SIGNAL ;
- feed_4 ( u_tile_4 feed_n_out[0] ) ( u_tile_5 feed_s_in[0] ) + USE SIGNAL ;
- dec_4 ( u_tile_5 dec_s_out[0] ) ( u_tile_4 dec_n_in[0] ) + USE SIGNAL ;
- bc_4 ( u_tile_4 bc_n_out[0] ) ( u_tile_5 bc_s_in[0] ) + USE SIGNAL ;
- up_4 ( u_tile_4 scan_up_out[0] ) ( u_tile_5 scan_up_in[0] ) + USE SIGNAL ;
- dn_4 ( u_tile_5 scan_dn_out[0] ) ( u_tile_4 scan_dn_in[0] ) + USE SIGNAL ;
- tie_u_tile_5_feed_s_in_1_ ( tie_u_tile_5_feed_s_in_1_ L ) ( u_tile_5 feed_s_in[1] ) + USE SIGNAL ;
- feed_5 ( u_tile_5 feed_n_out[0] ) ( u_tile_6 feed_s_in[0] ) + USE SIGNAL ;
- dec_5 ( u_tile_6 dec_s_out[0] ) ( u_tile_5 dec_n_in[0] ) + USE SIGNAL ;
- bc_5 ( u_tile_5 bc_n_out[0] ) ( u_tile_6 bc_s_in[0] ) + USE SIGNAL ;
- up_5 ( u_tile_5 scan_up_out[0] ) ( u_tile_6 scan_up_in[0] ) + USE SIGNAL ;
- dn_5 ( u_tile_6 scan_dn_out[0] ) ( u_tile_5 scan_dn_in[0] ) + USE SIGNAL ;
- tie_u_tile_6_feed_s_in_1_ ( tie_u_tile_6_feed_s_in_1_ L ) ( u_tile_6 feed_s_in[1] ) + USE SIGNAL ;
- feed_6 ( u_tile_6 feed_n_out[0] ) ( u_tile_7 feed_s_in[0] ) + USE SIGNAL ;
- dec_6 ( u_tile_7 dec_s_out[0] ) ( u_tile_6 dec_n_in[0] ) + USE SIGNAL ;
- bc_6 ( u_tile_6 bc_n_out[0] ) ( u_tile_7 bc_s_in[0] ) + USE SIGNAL ;
- up_6 ( u_tile_6 scan_up_out[0] ) ( u_tile_7 scan_up_in[0] ) + USE SIGNAL ;
- dn_6 ( u_tile_7 scan_dn_out[0] ) ( u_tile_6 scan_dn_in[0] ) + USE SIGNAL ;
- tie_u_tile_7_feed_s_in_1_ ( tie_u_tile_7_feed_s_in_1_ L ) ( u_tile_7 feed_s_in[1] ) + USE SIGNAL ;
- turn_1 ( u_tile_7 scan_up_out[0] ) ( u_tile_7 scan_dn_in[0] ) + USE SIGNAL ;
- tie_u_tile_7_dec_n_in_0_ ( tie_u_tile_7_dec_n_in_0_ L ) ( u_tile_7 dec_n_in[0] ) + USE SIGNAL ;
- adc_data[3] ( PIN adc_data[3] ) ( u_tile_4 feed_s_in[0] ) + USE SIGNAL ;
- adc_data[4] ( PIN adc_data[4] ) ( u_tile_4 feed_s_in[1] ) + USE SIGNAL ;
- adc_data[5] ( PIN adc_data[5] ) ( u_tile_4 bc_s_in[0] ) + USE SIGNAL ;
- fec_data[2] ( PIN fec_data[2] ) ( u_tile_4 dec_s_out[0] ) + USE SIGNAL ;
- fec_data[3] ( PIN fec_data[3] ) ( u_tile_4 dec_s_out[1] ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( u_tile_4 scan_up_in[0] ) + USE SIGNAL ;
- scan_out[1] ( PIN scan_out[1] ) ( u_tile_4 scan_dn_out[0] ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) ( flop_a SI ) + USE SIGNAL ;
- chain_a ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
- scan_out[2] ( flop_b QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( scan_enable_buffer A ) + USE SIGNAL ;
- scan_enable ( scan_enable_buffer Y ) ( flop_a SE ) ( flop_b SE ) ( u_tile_0 scan_en ) ( u_tile_1 scan_en ) ( u_tile_2 scan_en ) ( u_tile_3 scan_en ) ( u_tile_4 scan_en ) ( u_tile_5 scan_en ) ( u_tile_6 scan_en ) ( u_tile_7 scan_en ) + USE SIGNAL ;
- clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( u_tile_0 clk ) ( u_tile_1 clk ) ( u_tile_2 clk ) ( u_tile_3 clk ) ( u_tile_4 clk ) ( u_tile_5 clk ) ( u_tile_6 clk ) ( u_tile_7 clk ) + USE SIGNAL ;
END NETS
END DESIGN
