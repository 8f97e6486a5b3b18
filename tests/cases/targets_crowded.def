VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 10 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 10 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 162 0 ) N ;
    - inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 162 270 ) FS ;
END COMPONENTS
END DESIGN
