# ------------------------------------------------------------------------------
# blocked_column.lef
# Abstract opened on M9 over the straps alone
# ------------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blocked_column
  FOREIGN blocked_column 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5 0.069 5.024 ;
    END
  END data_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4 0.5 5.6 9.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6.6 0.5 8.2 9.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
    LAYER M2 ;
     RECT  0 0 20 10 ;
    LAYER M3 ;
     RECT  0 0 20 10 ;
    LAYER M4 ;
     RECT  0 0 20 10 ;
    LAYER M5 ;
     RECT  0 0 20 10 ;
    LAYER M6 ;
     RECT  0 0 20 10 ;
    LAYER M7 ;
     RECT  0 0 20 10 ;
    LAYER M8 ;
     RECT  0 0 20 10 ;
    LAYER M9 ;
     RECT  0 0 3.96 10 ;
     RECT  8.24 0 20 10 ;
     RECT  3.96 0 8.24 0.46 ;
     RECT  3.96 9.54 8.24 10 ;
  END
END blocked_column
END LIBRARY
