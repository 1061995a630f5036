VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 4 ;
    - u_channel0 bad_channel + FIXED ( 0 0 ) N ;
    - u_channel1 bad_channel + FIXED ( 3000 0 ) N ;
    - top_register SDFHx1_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - u_ram fakeram_256x128 + FIXED ( 6000 2000 ) N ;
END COMPONENTS
END DESIGN
