# Spare cluster of the routed scheduler with its inverter input tied by an M1 wire in place of its via
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_tie_m1 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - spare_0_ao AO22x1_ASAP7_75t_R + FIXED ( 8640 7560 ) N ;
    - spare_0_aoi AOI22x1_ASAP7_75t_R + FIXED ( 7560 7560 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_R + FIXED ( 5238 7560 ) N ;
    - spare_0_inv INVx1_ASAP7_75t_R + FIXED ( 6750 7560 ) N ;
    - spare_0_nand NAND2x1_ASAP7_75t_R + FIXED ( 6912 7560 ) N ;
    - spare_0_nor NOR2x1_ASAP7_75t_R + FIXED ( 7236 7560 ) N ;
    - spare_0_oai OAI22x1_ASAP7_75t_R + FIXED ( 8100 7560 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + FIXED ( 6588 7560 ) N ;
    - spare_0_xor XOR2x1_ASAP7_75t_R + FIXED ( 9126 7560 ) N ;
END COMPONENTS
NETS 1 ;
    - spare_0_low ( spare_0_flop D ) ( spare_0_tie L ) ( spare_0_inv A ) ( spare_0_nand A ) ( spare_0_nand B ) ( spare_0_nor A ) ( spare_0_nor B )
      ( spare_0_aoi A1 ) ( spare_0_aoi A2 ) ( spare_0_aoi B1 ) ( spare_0_aoi B2 ) ( spare_0_oai A1 ) ( spare_0_oai A2 ) ( spare_0_oai B1 ) ( spare_0_oai B2 )
      ( spare_0_ao A1 ) ( spare_0_ao A2 ) ( spare_0_ao B1 ) ( spare_0_ao B2 ) ( spare_0_xor A ) ( spare_0_xor B ) + USE SIGNAL
      + ROUTED M4 ( 5625 7644 ) ( 6921 * )
      NEW M3 ( 6921 7644 ) ( * 7677 )
      NEW M3 ( 6921 7641 ) ( * 7644 )
      NEW M3 ( 6921 7605 ) ( * 7641 )
      NEW M3 ( 5625 7644 ) ( * 7677 )
      NEW M2 ( 9153 7677 ) ( 9261 * )
      NEW M2 ( 8883 7677 ) ( 9153 * )
      NEW M2 ( 8829 7677 ) ( 8883 * )
      NEW M2 ( 8775 7677 ) ( 8829 * )
      NEW M2 ( 8667 7677 ) ( 8775 * )
      NEW M2 ( 8559 7677 ) ( 8667 * )
      NEW M2 ( 8451 7677 ) ( 8559 * )
      NEW M2 ( 8289 7677 ) ( 8451 * )
      NEW M2 ( 8181 7677 ) ( 8289 * )
      NEW M2 ( 7911 7677 ) ( 8181 * )
      NEW M2 ( 7857 7677 ) ( 7911 * )
      NEW M2 ( 7749 7677 ) ( 7857 * )
      NEW M2 ( 7641 7677 ) ( 7749 * )
      NEW M2 ( 7371 7677 ) ( 7641 * )
      NEW M2 ( 7263 7677 ) ( 7371 * )
      NEW M2 ( 7155 7677 ) ( 7263 * )
      NEW M2 ( 6921 7677 ) ( 7155 * )
      NEW M2 ( 6921 7641 ) ( 6939 * )
      NEW M2 ( 6777 7605 ) ( 6921 * )
      NEW M2 ( 6723 7605 ) ( 6777 * )
      NEW M3 ( 6921 7644 ) VIA34
      NEW M3 ( 5625 7644 ) VIA34
      NEW M2 ( 6921 7677 ) VIA23
      NEW M2 ( 5625 7677 ) VIA23
      NEW M2 ( 6921 7641 ) VIA23
      NEW M2 ( 6921 7605 ) VIA23
      NEW M1 ( 9261 7677 ) VIA12
      NEW M1 ( 9153 7677 ) VIA12
      NEW M1 ( 8883 7677 ) VIA12
      NEW M1 ( 8829 7677 ) VIA12
      NEW M1 ( 8775 7677 ) VIA12
      NEW M1 ( 8667 7677 ) VIA12
      NEW M1 ( 8559 7677 ) VIA12
      NEW M1 ( 8451 7677 ) VIA12
      NEW M1 ( 8289 7677 ) VIA12
      NEW M1 ( 8181 7677 ) VIA12
      NEW M1 ( 7911 7677 ) VIA12
      NEW M1 ( 7857 7677 ) VIA12
      NEW M1 ( 7749 7677 ) VIA12
      NEW M1 ( 7641 7677 ) VIA12
      NEW M1 ( 7371 7677 ) VIA12
      NEW M1 ( 7263 7677 ) VIA12
      NEW M1 ( 7155 7677 ) VIA12
      NEW M1 ( 6939 7641 ) VIA12
      NEW M1 ( 6723 7605 ) ( 6777 * )
      NEW M1 ( 6723 7605 ) VIA12 ;
    - spare_10_flop_scan ( spare_10_flop QN ) ( hold2271 A ) + USE SIGNAL
      + ROUTED M3 ( 55341 21519 ) ( * 21645 )
      NEW M2 ( 55341 21645 ) ( 55377 * )
END NETS
END DESIGN
