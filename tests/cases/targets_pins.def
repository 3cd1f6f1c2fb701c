VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hbp_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 32000 24000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 5940 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6210 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 6480 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 6750 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7020 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7290 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 7560 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 7830 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8100 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8370 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 8640 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 8910 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9180 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9450 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 9720 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 9990 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 540 10260 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 540 10530 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 540 10800 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 540 11070 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 540 11340 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 540 11610 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 540 11880 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 540 12150 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 540 12420 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 540 12690 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 540 12960 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 540 13230 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 540 13500 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 540 13770 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 540 14040 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 540 14310 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 540 14580 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 540 14850 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 540 15120 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 540 15390 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 540 15660 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 540 15930 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 540 16200 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 540 16470 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 540 16740 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 540 17010 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 540 17280 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 540 17550 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 540 17820 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 540 18090 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 540 18360 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 540 18630 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 540 18900 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 540 19170 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 540 19440 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 540 19710 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 540 19980 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 540 20250 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 540 20520 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 540 20790 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 540 21060 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 540 21330 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 540 21600 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 540 21870 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 540 22140 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 540 22410 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 540 22680 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 540 22950 FS DO 572 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 540 23220 N DO 572 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 540 23490 FS DO 572 BY 1 STEP 54 0 ;

COMPONENTS 37 ;
    - u_memory targets_memory + FIXED ( 540 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 18900 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 18900 12150 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 540 23490 ) FS ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 31320 23490 ) FS ;
    - u_in_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 19980 1350 ) FS ;
    - u_out_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 19440 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 21060 5940 ) N ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 28080 8640 ) N ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 29160 16740 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 30240 23220 ) N ;
    - u_buf1 BUFx2_ASAP7_75t_SL + PLACED ( 2160 22140 ) N ;
    - u_nor NOR2x1_ASAP7_75t_R + PLACED ( 23760 15390 ) FS ;
    - u_xor XOR2x1_ASAP7_75t_R + PLACED ( 27000 3240 ) N ;
    - u_aoi AOI22x1_ASAP7_75t_R + PLACED ( 30240 1080 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_R + PLACED ( 25920 11880 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 27270 11880 ) N ;
    - spare_0_inv INVx1_ASAP7_75t_R + PLACED ( 27432 11880 ) N ;
    - spare_0_nand NAND2x1_ASAP7_75t_R + PLACED ( 27594 11880 ) N ;
    - spare_0_nor NOR2x1_ASAP7_75t_R + PLACED ( 27918 11880 ) N ;
    - spare_0_aoi AOI22x1_ASAP7_75t_R + PLACED ( 28242 11880 ) N ;
    - spare_0_oai OAI22x1_ASAP7_75t_R + PLACED ( 28782 11880 ) N ;
    - spare_0_ao AO22x1_ASAP7_75t_R + PLACED ( 29322 11880 ) N ;
    - spare_0_xor XOR2x1_ASAP7_75t_R + PLACED ( 29808 11880 ) N ;
    - spare_1_flop SDFHx1_ASAP7_75t_R + PLACED ( 2700 23490 ) FS ;
    - spare_1_tie TIELOx1_ASAP7_75t_R + PLACED ( 4050 23490 ) FS ;
    - spare_1_inv INVx1_ASAP7_75t_R + PLACED ( 4212 23490 ) FS ;
    - spare_1_nand NAND2x1_ASAP7_75t_R + PLACED ( 4374 23490 ) FS ;
    - spare_1_nor NOR2x1_ASAP7_75t_R + PLACED ( 4698 23490 ) FS ;
    - spare_1_aoi AOI22x1_ASAP7_75t_R + PLACED ( 5022 23490 ) FS ;
    - spare_1_oai OAI22x1_ASAP7_75t_R + PLACED ( 5562 23490 ) FS ;
    - spare_1_ao AO22x1_ASAP7_75t_R + PLACED ( 6102 23490 ) FS ;
    - spare_1_xor XOR2x1_ASAP7_75t_R + PLACED ( 6588 23490 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 24840 12420 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 24948 12420 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_SL + PLACED ( 25056 12420 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_SL + PLACED ( 25164 12420 ) N ;
END COMPONENTS

PINS 5 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 31904 14000 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 13000 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 6000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 31904 12000 ) N ;
    - notice_valid + NET notice_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 31904 18000 ) N ;
END PINS

END DESIGN
