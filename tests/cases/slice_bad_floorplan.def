# A slice floorplan that misses every target of the layout check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dlc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
ROW ROW_0 asap7sc7p5t 0 19980 N DO 2222 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_ram0 fakeram_256x128 + FIXED ( 10000 5000 ) S ;
    - u_ram1 fakeram_256x128 + FIXED ( 20000 5000 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 21978 19980 ) N ;
END COMPONENTS
PINS 2 ;
    - lk_valid + NET lk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 50000 ) N ;
    - lk_ready + NET lk_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 119988 60000 ) N ;
END PINS
NETS 2 ;
    - lk_valid ( PIN lk_valid ) ( u_inv A ) + USE SIGNAL ;
    - lk_ready ( PIN lk_ready ) ( u_inv Y ) + USE SIGNAL ;
END NETS
END DESIGN
