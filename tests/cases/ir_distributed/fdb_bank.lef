VERSION 5.8 ;
MACRO fdb_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1 4.856 39 5.144 ;
        RECT  1 14.856 39 15.144 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1 9.856 39 10.144 ;
    END
  END VSS
END fdb_bank
END LIBRARY
