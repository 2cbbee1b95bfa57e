# A slice strip with two spare groups: too few, one without its high tie cell, a floating input, a spare
# flop stitched to a scan input, one behind a clock gate, and rows far beyond the groups' reach
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dlc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 2700 ) ;
ROW ROW_1 asap7sc7p5t 5400 270 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 5400 540 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 5400 810 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 5400 1080 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
    - spare_0_flop SDFHx1_ASAP7_75t_R + PLACED ( 5994 270 ) FS ;
    - spare_0_aoi AOI22x1_ASAP7_75t_R + PLACED ( 7344 270 ) FS ;
    - spare_0_nand NAND2x1_ASAP7_75t_R + PLACED ( 7884 270 ) FS ;
    - spare_0_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 8208 270 ) FS ;
    - spare_0_oai OAI22x1_ASAP7_75t_R + PLACED ( 5994 540 ) N ;
    - spare_0_ao AO22x1_ASAP7_75t_R + PLACED ( 6534 540 ) N ;
    - spare_0_nor NOR2x1_ASAP7_75t_R + PLACED ( 7020 540 ) N ;
    - spare_0_inv0 INVx2_ASAP7_75t_R + PLACED ( 7344 540 ) N ;
    - spare_0_inv1 INVx2_ASAP7_75t_R + PLACED ( 7560 540 ) N ;
    - spare_0_buf BUFx2_ASAP7_75t_R + PLACED ( 7776 540 ) N ;
    - spare_0_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 8046 540 ) N ;
    - spare_1_flop SDFHx1_ASAP7_75t_R + PLACED ( 10044 270 ) FS ;
    - spare_1_aoi AOI22x1_ASAP7_75t_R + PLACED ( 11394 270 ) FS ;
    - spare_1_nand NAND2x1_ASAP7_75t_R + PLACED ( 11934 270 ) FS ;
    - spare_1_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 12258 270 ) FS ;
    - spare_1_oai OAI22x1_ASAP7_75t_R + PLACED ( 10044 540 ) N ;
    - spare_1_ao AO22x1_ASAP7_75t_R + PLACED ( 10584 540 ) N ;
    - spare_1_nor NOR2x1_ASAP7_75t_R + PLACED ( 11070 540 ) N ;
    - spare_1_inv0 INVx2_ASAP7_75t_R + PLACED ( 11394 540 ) N ;
    - spare_1_inv1 INVx2_ASAP7_75t_R + PLACED ( 11610 540 ) N ;
    - spare_1_buf BUFx2_ASAP7_75t_R + PLACED ( 11826 540 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 14958 270 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 119988 1350 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 119988 1890 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_gate CLK ) ( spare_1_flop CLK ) + USE SIGNAL ;
    - gated_clk ( u_gate GCLK ) ( spare_0_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_1_flop SI ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie_low L ) ( spare_0_flop D ) ( spare_0_flop SI ) ( spare_0_flop SE )
      ( spare_0_aoi A1 ) ( spare_0_aoi A2 ) ( spare_0_aoi B1 ) ( spare_0_aoi B2 ) ( spare_0_nand A ) ( spare_0_nand B )
      ( spare_0_oai A1 ) ( spare_0_oai A2 ) ( spare_0_oai B1 ) ( spare_0_oai B2 ) ( spare_0_ao A1 ) ( spare_0_ao A2 )
      ( spare_0_ao B1 ) ( spare_0_ao B2 ) ( spare_0_nor A ) ( spare_0_nor B ) ( spare_0_inv0 A ) ( spare_0_inv1 A )
      ( spare_0_buf A ) + USE SIGNAL ;
    - spare_1_low ( spare_1_tie_low L ) ( spare_1_flop D ) ( spare_1_flop SE )
      ( spare_1_aoi A1 ) ( spare_1_aoi A2 ) ( spare_1_aoi B1 ) ( spare_1_aoi B2 ) ( spare_1_nand A )
      ( spare_1_oai A1 ) ( spare_1_oai A2 ) ( spare_1_oai B1 ) ( spare_1_oai B2 ) ( spare_1_ao A1 ) ( spare_1_ao A2 )
      ( spare_1_ao B1 ) ( spare_1_ao B2 ) ( spare_1_nor A ) ( spare_1_nor B ) ( spare_1_inv0 A ) ( spare_1_inv1 A )
      ( spare_1_buf A ) + USE SIGNAL ;
END NETS
END DESIGN
