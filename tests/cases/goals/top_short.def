# Test input for the goals check: a top whose COMPONENTS section lists fewer than it declares
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN belitung_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 90000 ) ;
COMPONENTS 6 ;
    - u_tile_0 eq_tile + FIXED ( 1080 20000 ) N ;
    - u_tile_1 eq_tile + FIXED ( 1080 50000 ) N ;
    - u_adapt.angle\[0\]$_DFF_P_ SDFHx4_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - hold3 HB2xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2500 1350 ) FS ;
    - _0815_ AO22x1_ASAP7_75t_R + PLACED ( 7000 1350 ) FS ;
END COMPONENTS
END DESIGN
