# flow_tiny with its memory legal and y_buffer's VDD pin left off the VDD net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 25000 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 810 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 1080 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1350 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1620 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1890 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 2160 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2430 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2700 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2970 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 3240 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3510 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3780 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 4050 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4320 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4590 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4860 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 5130 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5400 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5670 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5940 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 6210 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6480 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6750 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 7020 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7290 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7560 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7830 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 8100 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8370 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8640 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8910 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 9180 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9450 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9720 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9990 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 10260 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10530 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10800 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 11070 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11340 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11610 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11880 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 12150 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12420 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12690 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12960 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 13230 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13500 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13770 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 14040 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14310 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14580 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14850 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 15120 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15390 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15660 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15930 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 16200 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16470 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16740 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 17010 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17280 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17550 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17820 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 18090 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18360 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18630 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18900 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 19170 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19440 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19710 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19980 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 20250 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20520 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20790 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 21060 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21330 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21600 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21870 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 22140 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22410 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22680 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22950 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 23220 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23490 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23760 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 24030 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24300 FS DO 740 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - a_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 5400 ) N ;
    - b_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 26160 5400 ) N ;
    - ram_0 fakeram7_128x64 + FIXED ( 1080 1080 ) N ;
    - sum_gate XOR2xp5_ASAP7_75t_R + PLACED ( 28320 5400 ) N ;
    - y_buffer BUFx2_ASAP7_75t_R + PLACED ( 32640 5400 ) N ;
    - y_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 30480 5400 ) N ;
    - z_buffer BUFx2_ASAP7_75t_R + PLACED ( 34800 5400 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL ;
    - out_z + NET out_z + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( a_reg VDD ) ( b_reg VDD ) ( sum_gate VDD ) ( y_reg VDD ) ( z_buffer VDD ) ( ram_0 VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 9 ;
    - a_q ( sum_gate A ) ( a_reg QN ) + USE SIGNAL ;
    - b_q ( sum_gate B ) ( b_reg QN ) + USE SIGNAL ;
    - clk ( PIN clk ) ( y_reg CLK ) ( b_reg CLK ) ( a_reg CLK ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( a_reg D ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( b_reg D ) + USE SIGNAL ;
    - out_y ( PIN out_y ) ( y_buffer Y ) + USE SIGNAL ;
    - out_z ( PIN out_z ) ( z_buffer Y ) + USE SIGNAL ;
    - sum ( z_buffer A ) ( y_reg D ) ( sum_gate Y ) + USE SIGNAL ;
    - y_q ( y_reg QN ) ( y_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
