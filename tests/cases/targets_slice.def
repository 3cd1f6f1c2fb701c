VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hbp_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 140000 ) ;

COMPONENTS 20 ;
    - u_lane0 hbp_lane + FIXED ( 2000 114000 ) N ;
    - u_lane1 hbp_lane + FIXED ( 2000 84000 ) N ;
    - u_sched hbp_sched + FIXED ( 2000 64000 ) N ;
    - u_lane2 hbp_lane + FIXED ( 2000 34000 ) N ;
    - u_lane3 hbp_lane + FIXED ( 2000 4000 ) N ;
    - u_xbar_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 74000 62640 ) N ;
    - u_xbar_mux AO22x1_ASAP7_75t_R + PLACED ( 90000 68040 ) N ;
    - u_regs_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 78000 73440 ) N ;
    - u_regs_inv INVx1_ASAP7_75t_SL + PLACED ( 94000 76140 ) N ;
    - u_sync_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 84000 78840 ) N ;
    - u_port_buf BUFx2_ASAP7_75t_R + PLACED ( 96000 59940 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_R + PLACED ( 80000 69660 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 81350 69660 ) N ;
    - spare_0_inv INVx1_ASAP7_75t_R + PLACED ( 81512 69660 ) N ;
    - spare_0_nand NAND2x1_ASAP7_75t_R + PLACED ( 81674 69660 ) N ;
    - spare_0_nor NOR2x1_ASAP7_75t_R + PLACED ( 81998 69660 ) N ;
    - spare_0_aoi AOI22x1_ASAP7_75t_R + PLACED ( 82322 69660 ) N ;
    - spare_0_oai OAI22x1_ASAP7_75t_R + PLACED ( 82862 69660 ) N ;
    - spare_0_ao AO22x1_ASAP7_75t_R + PLACED ( 83402 69660 ) N ;
    - spare_0_xor XOR2x1_ASAP7_75t_R + PLACED ( 83888 69660 ) N ;
END COMPONENTS

PINS 6 ;
    - w_in0_valid + NET w_in0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 124000 ) N ;
    - w_rd0_valid + NET w_rd0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 69000 ) N ;
    - e_pc0_cmd_valid + NET e_pc0_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 99904 120000 ) N ;
    - e_pc3_cmd_valid + NET e_pc3_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 99904 20000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 85000 139904 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 88000 139904 ) N ;
END PINS

END DESIGN
