VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hbp_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 312336 108000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 5764 BY 1 STEP 54 0 ;
ROW ROW_41_1 asap7sc7p5t 540 11610 FS DO 1662 BY 1 STEP 54 0 ;
ROW ROW_81_1 asap7sc7p5t 540 22410 FS DO 1662 BY 1 STEP 54 0 ;
ROW ROW_121_1 asap7sc7p5t 540 33210 FS DO 1433 BY 1 STEP 54 0 ;
ROW ROW_161_1 asap7sc7p5t 540 44010 FS DO 1433 BY 1 STEP 54 0 ;
ROW ROW_201_1 asap7sc7p5t 540 54810 FS DO 1433 BY 1 STEP 54 0 ;
ROW ROW_241_1 asap7sc7p5t 540 65610 FS DO 1433 BY 1 STEP 54 0 ;
ROW ROW_281_1 asap7sc7p5t 540 76410 FS DO 1433 BY 1 STEP 54 0 ;
ROW ROW_321_1 asap7sc7p5t 540 87210 FS DO 1662 BY 1 STEP 54 0 ;
ROW ROW_361_1 asap7sc7p5t 540 98010 FS DO 3860 BY 1 STEP 54 0 ;
ROW ROW_20_2 asap7sc7p5t 246294 5940 N DO 1213 BY 1 STEP 54 0 ;
ROW ROW_42_6 asap7sc7p5t 246294 11880 N DO 1213 BY 1 STEP 54 0 ;
ROW ROW_56_2 asap7sc7p5t 111078 15660 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_69_4 asap7sc7p5t 170424 19170 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_82_6 asap7sc7p5t 246294 22680 N DO 1213 BY 1 STEP 54 0 ;
ROW ROW_96_3 asap7sc7p5t 111078 26460 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_109_5 asap7sc7p5t 170424 29970 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_122_7 asap7sc7p5t 246294 33480 N DO 1213 BY 1 STEP 54 0 ;
ROW ROW_136_3 asap7sc7p5t 111078 37260 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_149_5 asap7sc7p5t 170424 40770 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_162_7 asap7sc7p5t 246294 44280 N DO 1213 BY 1 STEP 54 0 ;
ROW ROW_176_3 asap7sc7p5t 111078 48060 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_189_5 asap7sc7p5t 170424 51570 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_202_9 asap7sc7p5t 246294 55080 N DO 1213 BY 1 STEP 54 0 ;
ROW ROW_216_3 asap7sc7p5t 111078 58860 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_229_5 asap7sc7p5t 170424 62370 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_242_7 asap7sc7p5t 246294 65880 N DO 1213 BY 1 STEP 54 0 ;
ROW ROW_256_3 asap7sc7p5t 111078 69660 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_269_5 asap7sc7p5t 170424 73170 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_282_7 asap7sc7p5t 246294 76680 N DO 1213 BY 1 STEP 54 0 ;
ROW ROW_296_3 asap7sc7p5t 111078 80460 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_309_4 asap7sc7p5t 170424 83970 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_322_6 asap7sc7p5t 246294 87480 N DO 1213 BY 1 STEP 54 0 ;
ROW ROW_336_2 asap7sc7p5t 111078 91260 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_349_4 asap7sc7p5t 170424 94770 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_366_2 asap7sc7p5t 246294 99360 N DO 1213 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - u_packer.u_residue_high.u_macro fakeregfile_64x64 + FIXED ( 79974 25920 ) N ;
    - u_packer.u_residue_low.u_macro fakeregfile_64x64 + FIXED ( 96340 31904 ) N ;
    - u_staging.g_bank\[0\].u_bank.u_macro fakeram_256x128 + FIXED ( 92340 11904 ) FS ;
    - u_staging.g_bank\[1\].u_bank.u_macro fakeram_256x128 + FIXED ( 130950 11904 ) N ;
    - u_staging.g_bank\[2\].u_bank.u_macro fakeram_256x128 + FIXED ( 151686 11904 ) FN ;
    - u_staging.g_bank\[3\].u_bank.u_macro fakeram_256x128 + FIXED ( 190296 11904 ) N ;
    - u_unpack.u_buffer.g_bank\[0\].u_bank.u_macro fakeram7_64x256 + FIXED ( 211032 7056 ) FN ;
    - u_unpack.u_buffer.g_bank\[1\].u_bank.u_macro fakeram7_64x256 + FIXED ( 211032 53856 ) FN ;
    - beat_buffer\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 301158 16200 ) FN ;
    - beat_buffer\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 310176 12960 ) FN ;
    - beat_buffer\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 309852 13500 ) FN ;
    - beat_buffer\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 310068 14580 ) FN ;
    - beat_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 301536 21060 ) FN ;
    - beat_data\[100\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 294678 29700 ) FN ;
    - _36026_ INVx1_ASAP7_75t_R + PLACED ( 304830 54270 ) FS ;
    - _36027_ INVx1_ASAP7_75t_R + PLACED ( 303210 53730 ) FS ;
    - _36028_ INVx1_ASAP7_75t_R + PLACED ( 305478 53730 ) FS ;
    - _36029_ INVx1_ASAP7_75t_R + PLACED ( 302562 54810 ) FS ;
    - _36030_ INVx1_ASAP7_75t_R + PLACED ( 306234 54810 ) FS ;
    - _36031_ INVx1_ASAP7_75t_R + PLACED ( 304074 54540 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 312240 50268 ) N ;
    - drain_valid + NET drain_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 312240 96636 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 312240 104412 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 50940 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 312240 50700 ) N ;
    - scan_out[0] + NET spare_25_flop_scan + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 312240 51276 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( beat_buffer\[0\]$_DFF_P_ CLK ) ( beat_buffer\[1\]$_DFF_P_ CLK ) ( beat_buffer\[2\]$_DFF_P_ CLK ) ( beat_buffer\[3\]$_DFF_P_ CLK ) ( beat_data\[0\]$_DFF_P_ CLK ) ( beat_data\[100\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( beat_buffer\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_link ( beat_buffer\[0\]$_DFF_P_ QN ) ( beat_buffer\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( beat_buffer\[3\]$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
