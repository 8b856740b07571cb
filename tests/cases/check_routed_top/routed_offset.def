# Small routed top with the north east tile off its column
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN belitung_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 20000 ) ;
COMPONENTS 5 ;
    - u_tile_0 eq_tile + FIXED ( 1000 4000 ) N ;
    - u_tile_1 eq_tile + FIXED ( 1000 11000 ) N ;
    - u_tile_2 eq_tile + FIXED ( 13000 4000 ) FN ;
    - u_tile_3 eq_tile + FIXED ( 13048 11000 ) FN ;
    - clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 11500 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - adc_valid + NET adc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + PLACED ( 2000 0 ) N ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + PLACED ( 22000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + PLACED ( 12000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 6000 1000 ) ( 6000 19000 )
      NEW M7 544 + SHAPE STRIPE ( 18000 1000 ) ( 18000 19000 )
      NEW M6 0 + SHAPE STRIPE ( 6000 5144 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 6000 12144 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 18000 5144 ) VIA67
      NEW M6 0 + SHAPE STRIPE ( 18000 12144 ) VIA67
      + USE POWER ;
END SPECIALNETS
NETS 10 ;
    - adc_valid ( PIN adc_valid ) ( u_tile_0 feed_s_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 2000 48 ) ( * 4012 ) ;
    - adc_data[0] ( PIN adc_data[0] ) ( u_tile_2 feed_s_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 22000 48 ) ( * 4012 ) ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK
      + ROUTED M5 ( 12000 48 ) ( * 2268 ) ;
    - clock_leaf ( clock_buffer Y ) ( u_tile_0 clk ) ( u_tile_2 clk ) + USE CLOCK
      + ROUTED M4 ( 10988 6500 ) ( 13012 * )
      NEW M5 ( 12000 2268 ) ( * 6500 ) VIA45 ;
    - cross_feed_west ( u_tile_0 feed_n_out[0] ) ( u_tile_1 feed_s_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 2000 8988 ) ( * 11012 ) ;
    - cross_decision_west ( u_tile_1 dec_s_out[0] ) ( u_tile_0 dec_n_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 3000 8988 ) ( * 11012 ) ;
    - cross_bc_west ( u_tile_0 bc_n_out[0] ) ( u_tile_1 bc_s_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 4000 8988 ) ( * 10000 )
      NEW M5 ( 4000 10000 ) ( * 11012 ) ;
    - cross_feed_east ( u_tile_2 feed_n_out[0] ) ( u_tile_3 feed_s_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 22000 8988 ) ( * 11012 ) ;
    - cross_decision_east ( u_tile_3 dec_s_out[0] ) ( u_tile_2 dec_n_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 21000 8988 ) ( * 11012 ) ;
    - cross_bc_east ( u_tile_2 bc_n_out[0] ) ( u_tile_3 bc_s_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 20000 8988 ) ( * 11012 ) ;
END NETS
END DESIGN
