VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO csch_grant
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 15 BY 40 ;
  PIN gnt0_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.0 0 4.024 0.084 ;
    END
  END gnt0_valid
  OBS
    LAYER M1 ;
     RECT  0 0 15 40 ;
    LAYER M6 ;
     RECT  0 0 15 40 ;
  END
END csch_grant

END LIBRARY
