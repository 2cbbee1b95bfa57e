# A top whose chains cannot all be traced: it has 15 chains, chain 1 dangles behind a buffer, chain 2 loops,
# chain 3 ends on scan_out[4] and chain 4 enters the slice's chain 3, which tests/cases/chains_bad_slice.def lacks
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dlc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 540000 360000 ) ;
COMPONENTS 22 ;
    - u_slice0 dlc_slice ;
    - u_slice1 dlc_slice ;
    - chain0_flop SDFHx1_ASAP7_75t_R ;
    - chain0_lockup DLLx1_ASAP7_75t_R ;
    - chain1_flop SDFHx1_ASAP7_75t_R ;
    - chain1_buffer BUFx2_ASAP7_75t_R ;
    - chain2_first SDFHx1_ASAP7_75t_R ;
    - chain2_second SDFHx1_ASAP7_75t_R ;
    - chain2_third SDFHx1_ASAP7_75t_R ;
    - chain3_flop SDFHx1_ASAP7_75t_R ;
    - chain4_flop SDFHx1_ASAP7_75t_R ;
    - chain4_lockup DLLx1_ASAP7_75t_R ;
    - chain5_flop SDFHx1_ASAP7_75t_R ;
    - chain6_flop SDFHx1_ASAP7_75t_R ;
    - chain7_flop SDFHx1_ASAP7_75t_R ;
    - chain8_flop SDFHx1_ASAP7_75t_R ;
    - chain9_flop SDFHx1_ASAP7_75t_R ;
    - chain10_flop SDFHx1_ASAP7_75t_R ;
    - chain11_flop SDFHx1_ASAP7_75t_R ;
    - chain12_flop SDFHx1_ASAP7_75t_R ;
    - chain13_flop SDFHx1_ASAP7_75t_R ;
    - chain14_flop SDFHx1_ASAP7_75t_R ;
END COMPONENTS
PINS 31 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 36 ;
    - clk ( PIN clk ) ( u_slice0 clk ) ( u_slice1 clk ) ( chain0_flop CLK ) ( chain0_lockup CLK ) ( chain1_flop CLK )
          ( chain2_first CLK ) ( chain2_second CLK ) ( chain2_third CLK ) ( chain3_flop CLK ) ( chain4_flop CLK ) ( chain4_lockup CLK )
          ( chain5_flop CLK ) ( chain6_flop CLK ) ( chain7_flop CLK ) ( chain8_flop CLK ) ( chain9_flop CLK ) ( chain10_flop CLK )
          ( chain11_flop CLK ) ( chain12_flop CLK ) ( chain13_flop CLK ) ( chain14_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) + USE SIGNAL ;
    - chain0_a ( chain0_flop QN ) ( chain0_lockup D ) + USE SIGNAL ;
    - chain0_b ( chain0_lockup Q ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_slice0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - chain1_a ( chain1_flop QN ) ( chain1_buffer A ) + USE SIGNAL ;
    - chain1_b ( chain1_buffer Y ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_first SI ) + USE SIGNAL ;
    - chain2_a ( chain2_first QN ) ( chain2_third QN ) ( chain2_second SI ) + USE SIGNAL ;
    - chain2_b ( chain2_second QN ) ( chain2_third SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SI ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop SI ) + USE SIGNAL ;
    - chain4_a ( chain4_flop QN ) ( chain4_lockup D ) + USE SIGNAL ;
    - chain4_b ( chain4_lockup Q ) ( u_slice1 scan_in[3] ) + USE SIGNAL ;
    - scan_out[4] ( chain3_flop QN ) ( u_slice1 scan_out[3] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop SI ) + USE SIGNAL ;
    - scan_out[5] ( chain5_flop QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_flop SI ) + USE SIGNAL ;
    - scan_out[6] ( chain6_flop QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_flop SI ) + USE SIGNAL ;
    - scan_out[7] ( chain7_flop QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8_flop SI ) + USE SIGNAL ;
    - scan_out[8] ( chain8_flop QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain9_flop SI ) + USE SIGNAL ;
    - scan_out[9] ( chain9_flop QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain10_flop SI ) + USE SIGNAL ;
    - scan_out[10] ( chain10_flop QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain11_flop SI ) + USE SIGNAL ;
    - scan_out[11] ( chain11_flop QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain12_flop SI ) + USE SIGNAL ;
    - scan_out[12] ( chain12_flop QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain13_flop SI ) + USE SIGNAL ;
    - scan_out[13] ( chain13_flop QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain14_flop SI ) + USE SIGNAL ;
    - scan_out[14] ( chain14_flop QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
END NETS
END DESIGN
