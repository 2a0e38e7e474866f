VERSION 5.8 ;
MACRO fdb_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 20 ;
END fdb_bank
END LIBRARY
