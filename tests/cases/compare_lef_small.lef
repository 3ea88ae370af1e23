# Small abstract for the comparison test
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_block
  FOREIGN small_block 0 0 ;
  CLASS BLOCK ;
  SIZE 3.24 BY 1.62 ;
  PIN in_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.576 0.048 0.624 ;
    END
  END in_a
  PIN out_y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  3.17 0.4 3.24 0.464 ;
    END
  END out_y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0.2 0.1 0.28 1.5 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 3.24 1.62 ;
    LAYER M2 ;
     RECT  0 0 3.24 1.62 ;
  END
END small_block
END LIBRARY
