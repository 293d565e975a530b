# Written by tests/cases/make_bad_abstract.py.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bad_block
  FOREIGN bad_block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN notch_pin
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15 4.9 15.024 5 ;
    END
  END notch_pin
  PIN top_pin
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5 9.95 5.024 10.05 ;
    END
  END top_pin
  OBS
    LAYER OVERLAP ;
      POLYGON 0 0 12 0 12 5 20 5 20 10 0 10 ;
    LAYER M1 ;
      RECT 0 0 20 10 ;
    LAYER M2 ;
      RECT 0 0 20 10 ;
    LAYER M3 ;
      RECT 0 0 20 10 ;
    LAYER M4 ;
      RECT 0 0 20 10 ;
    LAYER M5 ;
      RECT 0 0 20 10 ;
    LAYER M6 ;
      RECT 0 0 20 10 ;
    LAYER M7 ;
      RECT 0 0 20 10 ;
  END
END bad_block
END LIBRARY
