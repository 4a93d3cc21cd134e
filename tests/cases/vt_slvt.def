VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aec_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 125928 83970 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2292 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- repair_0 BUFx2_ASAP7_75t_SL + PLACED ( 10800 1080 ) FS ;
- repair_1 INVx1_ASAP7_75t_SL + PLACED ( 20000 1080 ) FS ;
- logic_0 INVx1_ASAP7_75t_L + PLACED ( 30000 1080 ) FS ;
END COMPONENTS
END DESIGN
