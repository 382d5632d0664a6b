VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN map_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 881280 1232280 ) ;
COMPONENTS 3 ;
    - u_mapper.u_store.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 92960 73780 ) N ;
    - u_drop_store.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 92960 620500 ) FS ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 10080 7560 ) FS ;
END COMPONENTS
END DESIGN
