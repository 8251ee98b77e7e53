VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ec_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 79.92 BY 159.84 ;
END ec_port

END LIBRARY
