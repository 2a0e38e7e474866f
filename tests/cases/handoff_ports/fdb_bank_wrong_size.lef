VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fdb_bank
  FOREIGN fdb_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 270 BY 139.08 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.0 0.6 70.024 ;
    END
  END clk
  PIN lk_key[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT  0 10.0 0.6 10.024 ;
    END
  END lk_key[0]
  PIN lk_key[1]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT  0 11.0 0.6 11.024 ;
    END
  END lk_key[1]
  PIN lk_key[2]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT  0 12.0 0.6 12.024 ;
    END
  END lk_key[2]
  PIN lr_hit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 20.0 0.6 20.024 ;
    END
  END lr_hit
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M6 ;
        RECT  0 30.0 0.6 30.024 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    PORT
      LAYER M6 ;
        RECT  0 31.0 0.6 31.024 ;
    END
  END scan_out[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 6.309 278.91 6.597 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 0.909 278.91 1.197 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 270 138 ;
  END
END fdb_bank
END LIBRARY
