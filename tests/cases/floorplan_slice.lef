VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO epi_slice
  CLASS BLOCK ;
  SIZE 140.184 BY 231.12 ;
END epi_slice
END LIBRARY
