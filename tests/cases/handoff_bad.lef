VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO waterfall_bsid
  FOREIGN waterfall_bsid 0 0 ;
  CLASS BLOCK ;
  SIZE 355.914 BY 180.09 ;
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.024 180.006 120.048 180.09 ;
    END
  END in_valid
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M8 ;
        RECT  355.83 90.012 355.914 90.036 ;
    END
  END out_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.496 180.006 170.52 180.09 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  26.240 19.465 26.784 20.009 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 355.914 180.09 ;
    LAYER V7 ;
     RECT  0 0 355.914 180.09 ;
  END
END waterfall_bsid

END LIBRARY
