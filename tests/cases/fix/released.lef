VERSION 5.8 ;
MACRO lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 200 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 10 0 10.4 1 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 20 0 20.4 1 ;
    END
  END y
  OBS
    LAYER Metal1 ;
      RECT 0 0 100 200 ;
  END
END lane
END LIBRARY
