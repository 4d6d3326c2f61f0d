VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN waterfall_bsid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 9 ;
    - u_list_ram_0 fakeram_256x128 + PLACED ( 10000 10000 ) N ;
    - u_list_ram_1 fakeram_256x128 + PLACED ( 60000 10000 ) N ;
    - u_desc_ram_0 fakeram_256x64 + PLACED ( 110000 10000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3000 2160 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 4000 2160 ) N ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 8000 2160 ) N ;
END COMPONENTS
END DESIGN
