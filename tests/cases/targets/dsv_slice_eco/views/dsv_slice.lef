VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dsv_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30 BY 20 ;
END dsv_slice

END LIBRARY
