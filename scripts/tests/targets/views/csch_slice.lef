VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO csch_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 40 ;
  PIN enq_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.0 0 5.024 0.084 ;
    END
  END enq_valid
  PIN pick_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  8.0 0 8.018 0.084 ;
    END
  END pick_valid
  OBS
    LAYER M1 ;
     RECT  0 0 20 40 ;
    LAYER M6 ;
     RECT  0 0 20 40 ;
  END
END csch_slice

END LIBRARY
