# ------------------------------------------------------------------------------
# case.lef
# Abstract whose output pin left its edge
# ------------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small
  CLASS BLOCK ;
  SIZE 10.8 BY 10.8 ;
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.388 0.084 5.412 ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.388 10.716 5.412 10.8 ;
    END
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.9 2.556 9.9 2.844 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.9 7.956 9.9 8.244 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10.8 10.8 ;
    LAYER M2 ;
     RECT  0 0 10.8 10.8 ;
    LAYER M3 ;
     RECT  0 0 10.8 10.8 ;
    LAYER M4 ;
     RECT  0 0 10.8 10.8 ;
    LAYER M5 ;
     RECT  0 0 10.8 10.8 ;
    LAYER M6 ;
     RECT  0 0 10.8 10.8 ;
  END
END small

END LIBRARY
