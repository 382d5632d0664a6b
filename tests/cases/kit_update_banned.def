VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kit_update_banned ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
COMPONENTS 7 ;
    - clock_gate sg13g2_lgcp_1 + PLACED ( 3840 3780 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 3840 7560 ) FS ;
    - hold2 sg13g2_dlygate4sd1_1 + PLACED ( 9600 7560 ) FS ;
    - stage_reg\[0\] sg13g2_sdfrbpq_1
      + PLACED ( 3840 11340 ) N ;
    - stage_reg\[1\] sg13g2_dfrbp_1 + PLACED ( 3840 15120 ) FS ;
    - stage_reg\[2\] sg13g2_dfrbp_2 + PLACED ( 3840 18900 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 3840 22680 ) FS ;
END COMPONENTS
END DESIGN
