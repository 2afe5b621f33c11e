VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csch_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8428 42000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_memory.u_occupancy.u_macro fakeram7_256x32 + FIXED ( 270 0 ) N ;
    - \state_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7078 270 ) N ;
    - \state_reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7078 540 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 7078 810 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 7078 1080 ) N ;
    - _103_ BUFx2_ASAP7_75t_R + PLACED ( 7078 1350 ) N ;
    - _104_ BUFx2_ASAP7_75t_R + PLACED ( 7078 1620 ) N ;
    - _105_ NAND2x1_ASAP7_75t_R + PLACED ( 7078 1890 ) N ;
    - _106_ NAND2x1_ASAP7_75t_R + PLACED ( 7078 2160 ) N ;
    - _107_ NAND2x1_ASAP7_75t_SL + PLACED ( 7078 2430 ) N ;
    - _108_ AND2x2_ASAP7_75t_R + PLACED ( 7078 2700 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 8320 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 8212 0 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7828 42 ) N ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + PLACED ( 8028 42 ) N ;
    - pick_valid + NET pick_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8228 42 ) N ;
END PINS
END DESIGN
