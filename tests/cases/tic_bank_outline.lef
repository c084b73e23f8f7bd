VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tic_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 95.58 BY 122.85 ;
END tic_bank

END LIBRARY
