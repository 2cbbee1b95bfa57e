# A slice whose scan chains miss every chain target: chain 0 ends on a synchronizer's first stage, chain 1 passes
# one inverter and has no lockup latch ahead of scan_out, chain 2 changes clock without a lockup latch, chain 3 is
# a flop longer than the others and in another order than its definition, and one scan flop is on no chain.
# Chain 2's first net is routed on M7, above the slice's layers, and nearly every cell is SLVT.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dlc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 17 ;
    - chain0_first SDFHx1_ASAP7_75t_SL + PLACED ( 2000 2160 ) N ;
    - chain0_buffer BUFx2_ASAP7_75t_SL + PLACED ( 6000 2160 ) N ;
    - u_sync.sync_stage1 SDFHx1_ASAP7_75t_SL + PLACED ( 10000 2160 ) N ;
    - chain0_lockup DLLx1_ASAP7_75t_SL + PLACED ( 14000 2160 ) N ;
    - chain1_first SDFHx1_ASAP7_75t_SL + PLACED ( 2000 6480 ) N ;
    - chain1_inverter INVx1_ASAP7_75t_SL + PLACED ( 6000 6480 ) N ;
    - chain1_second SDFHx1_ASAP7_75t_SL + PLACED ( 10000 6480 ) N ;
    - chain2_first SDFHx1_ASAP7_75t_SL + PLACED ( 2000 10800 ) N ;
    - chain2_second SDFHx1_ASAP7_75t_SL + PLACED ( 6000 10800 ) N ;
    - chain2_lockup DLLx1_ASAP7_75t_SL + PLACED ( 10000 10800 ) N ;
    - chain3_first SDFHx1_ASAP7_75t_SL + PLACED ( 2000 15120 ) N ;
    - chain3_second SDFHx1_ASAP7_75t_SL + PLACED ( 6000 15120 ) N ;
    - chain3_third SDFHx1_ASAP7_75t_SL + PLACED ( 10000 15120 ) N ;
    - chain3_lockup DLLx1_ASAP7_75t_SL + PLACED ( 14000 15120 ) N ;
    - stray SDFHx1_ASAP7_75t_SL + PLACED ( 2000 19440 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 18000 2160 ) N ;
    - stray_inverter INVx1_ASAP7_75t_SL + PLACED ( 6000 19440 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 20000 ) N ;
    - aux_clk + NET aux_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 21000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 22000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 23000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 24000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 25000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 26000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 27000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 28000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 29000 ) N ;
END PINS
NETS 21 ;
    - clk ( PIN clk ) ( clock_buffer A ) ( chain0_first CLK ) ( u_sync.sync_stage1 CLK ) ( chain0_lockup CLK )
      ( chain1_first CLK ) ( chain1_second CLK ) ( chain2_first CLK ) ( stray CLK ) + USE SIGNAL ;
    - clk_buffered ( clock_buffer Y ) ( chain3_first CLK ) ( chain3_second CLK ) ( chain3_third CLK )
      ( chain3_lockup CLK ) + USE SIGNAL ;
    - aux_clk ( PIN aux_clk ) ( chain2_second CLK ) ( chain2_lockup CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first SI ) + USE SIGNAL ;
    - chain0_a ( chain0_first QN ) ( chain0_buffer A ) + USE SIGNAL ;
    - chain0_b ( chain0_buffer Y ) ( u_sync.sync_stage1 SI ) + USE SIGNAL ;
    - chain0_c ( u_sync.sync_stage1 QN ) ( chain0_lockup D ) + USE SIGNAL ;
    - scan_out[0] ( chain0_lockup Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_first SI ) + USE SIGNAL ;
    - chain1_a ( chain1_first QN ) ( chain1_inverter A ) + USE SIGNAL ;
    - chain1_b ( chain1_inverter Y ) ( chain1_second SI ) + USE SIGNAL ;
    - scan_out[1] ( chain1_second QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_first SI ) + USE SIGNAL ;
    - chain2_a ( chain2_first QN ) ( chain2_second SI ) + ROUTED M7 ( 2000 10800 ) ( 6000 * ) + USE SIGNAL ;
    - chain2_b ( chain2_second QN ) ( chain2_lockup D ) + USE SIGNAL ;
    - scan_out[2] ( chain2_lockup Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_first SI ) ( stray_inverter A ) + USE SIGNAL ;
    - chain3_a ( chain3_first QN ) ( chain3_second SI ) + USE SIGNAL ;
    - chain3_b ( chain3_second QN ) ( chain3_third SI ) + USE SIGNAL ;
    - chain3_c ( chain3_third QN ) ( chain3_lockup D ) + USE SIGNAL ;
    - scan_out[3] ( chain3_lockup Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
