# A broken layout for the check-bad target: two rows of core for three macros, a pair of list
# macros side by side instead of back to back, an open channel, an intake pin on the north edge, a
# descriptor pin on M8 and no scan ports.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN waterfall_bsid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1759 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1759 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - list_a fakeram_256x128 + FIXED ( 10000 2160 ) N ;
    - list_b fakeram_256x128 + FIXED ( 26720 2160 ) N ;
    - desc_a fakeram_256x64 + FIXED ( 50000 2160 ) FN ;
END COMPONENTS
PINS 3 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 20000 100000 ) S ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -20 ) ( 20 20 )
        + PLACED ( 100000 50000 ) W ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 50000 100000 ) S ;
END PINS
NETS 0 ;
END NETS
END DESIGN
