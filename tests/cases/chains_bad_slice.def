# A slice whose chain 3 is missing: scan_in[3] and scan_out[3] connect to nothing
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dlc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 170000 170000 ) ;
COMPONENTS 6 ;
    - chain0_flop SDFHx1_ASAP7_75t_R ;
    - chain0_lockup DLLx1_ASAP7_75t_R ;
    - chain1_flop SDFHx1_ASAP7_75t_R ;
    - chain1_lockup DLLx1_ASAP7_75t_R ;
    - chain2_flop SDFHx1_ASAP7_75t_R ;
    - chain2_lockup DLLx1_ASAP7_75t_R ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( chain0_flop CLK ) ( chain0_lockup CLK ) ( chain1_flop CLK )
          ( chain1_lockup CLK ) ( chain2_flop CLK ) ( chain2_lockup CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) + USE SIGNAL ;
    - chain0_a ( chain0_flop QN ) ( chain0_lockup D ) + USE SIGNAL ;
    - scan_out[0] ( chain0_lockup Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - chain1_a ( chain1_flop QN ) ( chain1_lockup D ) + USE SIGNAL ;
    - scan_out[1] ( chain1_lockup Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SI ) + USE SIGNAL ;
    - chain2_a ( chain2_flop QN ) ( chain2_lockup D ) + USE SIGNAL ;
    - scan_out[2] ( chain2_lockup Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
END NETS
END DESIGN
