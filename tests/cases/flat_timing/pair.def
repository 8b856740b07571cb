VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
COMPONENTS 9 ;
    - clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - tap_strip BUFx2_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
    - tap_0 BUFx2_ASAP7_75t_L + PLACED ( 1000 9000 ) N ;
    - tap_1 BUFx2_ASAP7_75t_L + PLACED ( 1000 34000 ) N ;
    - first DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
    - launch_buffer BUFx2_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - second DFFHQNx1_ASAP7_75t_L + PLACED ( 6000 1000 ) N ;
    - u_stage_0 stage + FIXED ( 1000 10000 ) N ;
    - u_stage_1 stage
      + FIXED ( 1000 35000 ) N ;
END COMPONENTS
END DESIGN
