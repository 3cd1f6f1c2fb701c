VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO targets_memory
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 18.0 BY 20.52 ;
END targets_memory

MACRO hbp_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60.0 BY 20.0 ;
END hbp_lane

MACRO hbp_sched
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30.0 BY 10.0 ;
END hbp_sched

END LIBRARY
