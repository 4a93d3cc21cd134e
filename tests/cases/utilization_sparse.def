VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aec_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 125928 83970 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2292 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 2292 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 2292 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 2292 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- logic_0 INVx1_ASAP7_75t_L + PLACED ( 10800 1080 ) FS ;
- logic_1 INVx1_ASAP7_75t_L + PLACED ( 20000 1350 ) N ;
END COMPONENTS
END DESIGN
