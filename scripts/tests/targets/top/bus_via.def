# Bad: bus_mid0 drops to M6 through a via over u_slice1 and runs on M6 there
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csch_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 177000 105000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 3240 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 FS DO 3240 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1000 103600 N DO 3240 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_slice0 csch_slice + FIXED ( 20000 20000 ) N ;
    - u_slice1 csch_slice + FIXED ( 50000 20000 ) N ;
    - u_grant csch_grant + FIXED ( 80000 20000 ) N ;
    - u_slice2 csch_slice + FIXED ( 105000 20000 ) N ;
    - u_slice3 csch_slice + FIXED ( 135000 20000 ) N ;
    - input0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 60480 100440 ) N ;
    - u_thru_north.bus_out\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60480 99900 ) N ;
    - _inv0_ INVx1_ASAP7_75t_R + PLACED ( 60480 10450 ) N ;
    - u_thru_south.bus_out\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60480 9910 ) N ;
    - output0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 60480 1270 ) FS ;
    - hub0 BUFx2_ASAP7_75t_R + PLACED ( 24840 10450 ) N ;
END COMPONENTS
PINS 6 ;
    - thru_in[0] + NET thru_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -128 ) ( 16 128 )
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
BLOCKAGES 4 ;
    - PLACEMENT RECT ( 40000 20000 ) ( 50000 60000 ) ;
    - PLACEMENT RECT ( 70000 20000 ) ( 80000 60000 ) ;
    - PLACEMENT RECT ( 95000 20000 ) ( 105000 60000 ) ;
    - PLACEMENT RECT ( 125000 20000 ) ( 135000 60000 ) ;
END BLOCKAGES
NETS 8 ;
    - thru_in[0] ( PIN thru_in[0] ) ( input0 A ) + USE SIGNAL
      + ROUTED M7 ( 60000 104872 ) ( * 100600 )
      NEW M6 ( 60000 100600 ) VIA67
      NEW M6 ( 60000 100600 ) ( 60560 * )
      ;
    - net_in0 ( input0 Y ) ( u_thru_north.bus_out\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 60700 100575 ) ( * 100035 )
      ;
    - bus_mid0 ( u_thru_north.bus_out\[0\]$_DFF_P_ QN ) ( _inv0_ A ) + USE SIGNAL
      + ROUTED M6 ( 61500 99000 ) VIA67
      NEW M7 ( 61500 99000 ) ( * 11000 )
      NEW M6 ( 61500 40000 ) VIA67
      NEW M6 ( 61500 40000 ) ( 63000 * )
      NEW M6 ( 61500 11000 ) VIA67
      ;
    - bus_mid1 ( _inv0_ Y ) ( u_thru_south.bus_out\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 60600 10585 ) ( * 10045 )
      ;
    - bus_out0 ( u_thru_south.bus_out\[0\]$_DFF_P_ QN ) ( output0 A ) + USE SIGNAL
      + ROUTED M2 ( 61700 10045 ) ( * 1405 )
      ;
    - thru_out[0] ( PIN thru_out[0] ) ( output0 Y ) + USE SIGNAL
      + ROUTED M6 ( 60000 1400 ) VIA67
      NEW M7 ( 60000 1400 ) ( * 128 )
      ;
    - enq_valid ( PIN enq_valid ) ( hub0 A ) + USE SIGNAL
      + ROUTED M4 ( 128 10000 ) ( 24900 * )
      ;
    - enq_slice0 ( hub0 Y ) ( u_slice0 enq_valid ) + USE SIGNAL
      + ROUTED M4 ( 25000 10585 ) ( 25012 * )
      NEW M5 ( 25012 10585 ) ( * 20042 )
      NEW M4 ( 25012 10585 ) VIA45
      ;
END NETS
END DESIGN
