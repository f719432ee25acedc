VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 101088 100980 ) ;
ROW ROW_0 asap7sc7p5t 1728 1620 N DO 1800 BY 1 STEP 54 0 ;
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M1 ( -9 0 ) ( 9 48 ) + PLACED ( 50544 100980 ) S ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ;
END NETS
END DESIGN
