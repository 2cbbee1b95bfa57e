# A top that misses its floorplan and chain targets: the west column's channel is 20 um wide, the south-edge pins
# stand out of the neighbors' order, chain 0 runs into slice 1 and chain 1 enters slice 0 without a lockup latch
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dlc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 540000 360000 ) ;
COMPONENTS 7 ;
    - u_slice0 dlc_slice + FIXED ( 0 0 ) N ;
    - u_slice1 dlc_slice + FIXED ( 0 190000 ) N ;
    - u_slice2 dlc_slice + FIXED ( 370000 0 ) FN ;
    - u_slice3 dlc_slice + FIXED ( 370000 180000 ) FN ;
    - chain0_flop SDFHx1_ASAP7_75t_R + PLACED ( 200000 2160 ) N ;
    - chain0_lockup DLLx1_ASAP7_75t_R + PLACED ( 204000 2160 ) N ;
    - chain1_flop SDFHx1_ASAP7_75t_R + PLACED ( 200000 6480 ) N ;
END COMPONENTS
PINS 11 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 200000 0 ) N ;
    - req_addr[1] + NET req_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 201000 0 ) N ;
    - req_addr[0] + NET req_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 202000 0 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 203000 0 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 204000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 205000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 206000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 207000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 208000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 209000 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 210000 0 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( chain0_flop CLK ) ( chain0_lockup CLK ) ( chain1_flop CLK ) ( u_slice0 clk )
      ( u_slice1 clk ) ( u_slice2 clk ) ( u_slice3 clk ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) + USE SIGNAL ;
    - chain0_a ( chain0_flop QN ) ( chain0_lockup D ) + USE SIGNAL ;
    - chain0_b ( chain0_lockup Q ) ( u_slice1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_slice1 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - chain1_a ( chain1_flop QN ) ( u_slice0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( u_slice0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) + USE SIGNAL ;
    - req_addr[0] ( PIN req_addr[0] ) + USE SIGNAL ;
    - req_addr[1] ( PIN req_addr[1] ) + USE SIGNAL ;
    - fill_valid ( PIN fill_valid ) + USE SIGNAL ;
    - rsp_valid ( PIN rsp_valid ) + USE SIGNAL ;
END NETS
END DESIGN
