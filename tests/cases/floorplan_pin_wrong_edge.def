VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN map_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 930240 1300320 ) ;
PINS 4 ;
    - lane_in_data[0] + NET lane_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -500 ) ( 200 500 )
        + PLACED ( 27840 500 ) N ;
    - drop_valid + NET drop_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -500 ) ( 200 500 )
        + PLACED ( 40320 500 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -500 ) ( 200 500 )
        + PLACED ( 460800 500 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 0 ) ( 1100 1300320 )
        + FIXED ( 17440 0 ) N ;
END PINS
END DESIGN
