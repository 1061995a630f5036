VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lra_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12000 ) ;
COMPONENTS 3 ;
    - lane_word[0] SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - lane_word[1] SDFHx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_core_divider.count SDFHx1_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -1000 ) ( 60 1000 )
        + FIXED ( 10000 6000 ) N ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 1020 11952 ) N ;
    - phy_rx_data[0] + NET phy_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 15036 11952 ) N ;
    - tx_flit[0] + NET tx_flit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -48 ) ( 16 48 )
        + PLACED ( 9616 11952 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 5004 11952 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 19952 6012 ) N ;
END PINS
END DESIGN
