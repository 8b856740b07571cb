# Test input for the goals check: a top of two tiles, two SRAMs and two spare cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN belitung_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 90000 ) ;
COMPONENTS 12 ;
    - u_tile_0 eq_tile + FIXED ( 1080 20000 ) N ;
    - u_tile_1 eq_tile + FIXED ( 1080 50000 ) N ;
    - u_feeder.u_ram_0 fakeregfile_128x64 + FIXED ( 30000 1080 ) N ;
    - u_decisions.u_ram_0 fakeregfile_64x64 + FIXED ( 45000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1134 1080 ) N ;
    - u_adapt.angle\[0\]$_DFF_P_ SDFHx4_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - hold3 HB2xp67_ASAP7_75t_L
      + SOURCE TIMING
      + PLACED ( 2500 1350 ) FS ;
    - clkbuf_0_clk BUFx24_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 5000 5000 ) N ;
    - spare_3_flop SDFHx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 6000 1080 ) N ;
    - u_control/spare_4_tie TIELOx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 6500 1080 ) N ;
    - _0815_ AO22x1_ASAP7_75t_R + PLACED ( 7000 1350 ) FS ;
END COMPONENTS
END DESIGN
