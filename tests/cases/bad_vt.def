VERSION 5.8 ;
DESIGN bad_vt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - u1 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
    - u2 INVx2_ASAP7_75t_SL + PLACED ( 1000 270 ) N ;
    - u3 BUFx4f_ASAP7_75t_SL + PLACED ( 2000 270 ) N ;
    - u4 SDFHx1_ASAP7_75t_SL + PLACED ( 3000 270 ) N ;
    - u5 AND2x2_ASAP7_75t_R + PLACED ( 0 540 ) FS ;
    - u6 SDFHx1_ASAP7_75t_R + PLACED ( 1000 540 ) FS ;
    - u7 OA21x2_ASAP7_75t_L + PLACED ( 5000 540 ) FS ;
    - tap1 TAPCELL_ASAP7_75t_R + FIXED ( 6000 270 ) N ;
    - fill1 FILLER_ASAP7_75t_R + PLACED ( 7000 270 ) N ;
    - fill2 FILLERxp5_ASAP7_75t_R + PLACED ( 7500 540 ) FS ;
END COMPONENTS
END DESIGN
