VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 11340 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 810 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 1080 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1350 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1620 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1890 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 2160 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2430 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2700 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2970 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 3240 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3510 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3780 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 4050 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4320 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4590 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4860 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 5130 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5400 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5670 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5940 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 6210 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6480 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6750 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 7020 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7290 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7560 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7830 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 8100 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8370 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8640 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8910 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 9180 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9450 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9720 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9990 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 10260 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10530 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10800 N DO 400 BY 1 STEP 54 0 ;
TRACKS X 16 DO 337 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 177 STEP 64 LAYER M6 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 1000 ) ( 21600 1000 )
      NEW M6 288 + SHAPE STRIPE ( 0 3160 ) ( 21600 3160 )
      NEW M6 288 + SHAPE STRIPE ( 0 5320 ) ( 21600 5320 )
      NEW M6 288 + SHAPE STRIPE ( 0 7480 ) ( 21600 7480 )
      NEW M6 288 + SHAPE STRIPE ( 0 9640 ) ( 21600 9640 )
      NEW M7 544 + SHAPE STRIPE ( 2000 270 ) ( 2000 11070 )
      NEW M7 544 + SHAPE STRIPE ( 12800 270 ) ( 12800 11070 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 2080 ) ( 21600 2080 )
      NEW M6 288 + SHAPE STRIPE ( 0 4240 ) ( 21600 4240 )
      NEW M6 288 + SHAPE STRIPE ( 0 6400 ) ( 21600 6400 )
      NEW M6 288 + SHAPE STRIPE ( 0 8560 ) ( 21600 8560 )
      NEW M6 288 + SHAPE STRIPE ( 0 10720 ) ( 21600 10720 ) ;
END SPECIALNETS
END DESIGN
