# Bad: thru_in[0] is on M5, not on the bus layer M7
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csch_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 177000 105000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 3240 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 FS DO 3240 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1000 103600 N DO 3240 BY 1 STEP 54 0 ;
PINS 6 ;
    - thru_in[0] + NET thru_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -128 ) ( 16 128 )
        + FIXED ( 60000 104872 ) N ;
    - thru_out[0] + NET thru_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -128 ) ( 16 128 )
        + FIXED ( 60000 128 ) N ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -128 -12 ) ( 128 12 )
        + PLACED ( 128 10000 ) N ;
    - occ0_valid + NET occ0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -128 -12 ) ( 128 12 )
        + PLACED ( 176872 12000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -128 ) ( 12 128 )
        + PLACED ( 30000 128 ) N ;
    - gnt0_valid + NET gnt0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -128 ) ( 12 128 )
        + PLACED ( 140000 128 ) N ;
END PINS
END DESIGN
