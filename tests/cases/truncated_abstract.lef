# ------------------------------------------------------------------------------
# truncated_abstract.lef
# Abstract cut off inside a supply pin
# ------------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO truncated_abstract
  FOREIGN truncated_abstract 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4 0.5 5.6
