VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN congestion_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 45600 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1350 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 27000 FS DO 800 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_upright.u_macro fakeram7_128x64 + FIXED ( 2280 2280 ) N ;
    - u_turned.u_macro fakeram7_128x64
      + FIXED ( 22800 2280 ) E ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 20000 24840 ) N ;
END COMPONENTS
END DESIGN
