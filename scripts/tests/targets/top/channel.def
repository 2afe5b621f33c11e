# Bad: u_slice1 sits 4 um east of its place, so the channel west of it is 14 um wide
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csch_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 177000 105000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 3240 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 FS DO 3240 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1000 103600 N DO 3240 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_slice0 csch_slice + FIXED ( 20000 20000 ) N ;
    - u_slice1 csch_slice + FIXED ( 54000 20000 ) N ;
    - u_grant csch_grant + FIXED ( 80000 20000 ) N ;
    - u_slice2 csch_slice + FIXED ( 105000 20000 ) N ;
    - u_slice3 csch_slice + FIXED ( 135000 20000 ) N ;
END COMPONENTS
BLOCKAGES 4 ;
    - PLACEMENT RECT ( 40000 20000 ) ( 54000 60000 ) ;
    - PLACEMENT RECT ( 74000 20000 ) ( 80000 60000 ) ;
    - PLACEMENT RECT ( 95000 20000 ) ( 105000 60000 ) ;
    - PLACEMENT RECT ( 125000 20000 ) ( 135000 60000 ) ;
END BLOCKAGES
END DESIGN
