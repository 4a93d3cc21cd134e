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
- plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 1080 ) FS ;
- inverter INVx1_ASAP7_75t_L + PLACED ( 20000 1350 ) N ;
END COMPONENTS
PINS 3 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 62964 0 ) N ;
- tx_code[0] + NET tx_code[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 30000 83970 ) N ;
- hist1_even[0] + NET hist1_even[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M7 ( -12 -84 ) ( 12 0 ) + PLACED ( 90000 83970 ) N ;
END PINS
NETS 3 ;
- clk_core ( PIN clk_core ) ( plain_flop CLK ) ;
- tx_code[0] ( PIN tx_code[0] ) ( inverter Y ) ;
- hist1_even[0] ( PIN hist1_even[0] ) ( plain_flop D ) ;
END NETS
END DESIGN
