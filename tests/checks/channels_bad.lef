VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO csu_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100.224 BY 125.28 ;
END csu_slice

MACRO csu_packer
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 384.768 BY 57.24 ;
END csu_packer

END LIBRARY
