VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rmu_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 192.51 BY 92.34 ;
END rmu_slice

MACRO rmu_walker
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 80.73 BY 92.34 ;
END rmu_walker

END LIBRARY
