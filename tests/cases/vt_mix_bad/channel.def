VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
COMPONENTS 5 ;
    - lane_register SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - fast_and AND2x2_ASAP7_75t_SL + PLACED ( 972 0 ) N ;
    - fast_inverter INVx1_ASAP7_75t_SL + PLACED ( 1188 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1404 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 1512 0 ) N ;
END COMPONENTS
END DESIGN
