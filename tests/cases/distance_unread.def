# A small slice whose last net names a cell that the layout does not place
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dlc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
    - u_input.lk_ready_reg SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - port_buffer BUFx2_ASAP7_75t_R + PLACED ( 30000 2160 ) N ;
    - u_input.lk_data_reg SDFHx1_ASAP7_75t_R + PLACED ( 10000 6480 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 20000 ) N ;
    - lk_data[0] + NET lk_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 21000 ) N ;
    - lk_ready + NET lk_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 22000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_input.lk_ready_reg CLK ) ( u_input.lk_data_reg CLK ) + USE SIGNAL ;
    - lk_data[0] ( PIN lk_data[0] ) ( u_input.lk_data_reg D ) + USE SIGNAL ;
    - ready_q ( u_input.lk_ready_reg QN ) ( port_buffer A ) + USE SIGNAL ;
    - lk_ready ( port_buffer Y ) ( PIN lk_ready ) + USE SIGNAL ;
    - data_q ( u_input.lk_data_reg QN ) ( u_input.lk_data_stage D ) + USE SIGNAL ;
END NETS
END DESIGN
