VERSION 5.8 ;
DESIGN bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u_block bad_block + FIXED ( 1000 0 ) N ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 5000 12000 ) N ;
END COMPONENTS
PINS 3 ;
    - phy_a + NET phy_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 2020 48 ) N ;
    - phy_b + NET phy_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 6020 48 ) N ;
    - sig_c + NET sig_c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + FIXED ( 0 12000 ) E ;
END PINS
NETS 3 ;
    - phy_a ( PIN phy_a ) ( u_block phy_a ) + USE SIGNAL ;
    - phy_b ( PIN phy_b ) ( u_block phy_b ) + USE SIGNAL ;
    - sig_c ( PIN sig_c ) ( u_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 0 12000 ) ( 5000 * ) ;
END NETS
END DESIGN
