# Test input for the goals check: a tile with one spare cell and its physical cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eq_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 8 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1134 1080 ) N ;
    - FILLER_0_2 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 1080 ) N ;
    - u_ffe.product\[0\]\[46\]$_DFF_P_ SDFHx4_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - hold12 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 1350 ) FS ;
    - _1204_ NAND2xp5_ASAP7_75t_SL + PLACED ( 3500 1080 ) N ;
    - spare_0_nand3 NAND3xp33_ASAP7_75t_L + SOURCE DIST + FIXED ( 4000 1080 ) N ;
    - input7 BUFx2_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
END COMPONENTS
END DESIGN
