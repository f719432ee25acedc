VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 101088 100980 ) ;
ROW ROW_0 asap7sc7p5t 1728 1620 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1728 99090 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + PLACED ( 50004 99090 ) FS ;
    - clkbuf_1 BUFx4_ASAP7_75t_L + PLACED ( 30024 1620 ) N ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 40014 1620 ) N ;
    - spare_0_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 10044 1620 ) N ;
    - spare_0_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 11394 1620 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 12744 1620 ) N ;
    - spare_0_inv0 INVx2_ASAP7_75t_L + FIXED ( 12906 1620 ) N ;
    - spare_0_inv1 INVx2_ASAP7_75t_L + FIXED ( 13122 1620 ) N ;
    - spare_0_buf BUFx2_ASAP7_75t_L + FIXED ( 13338 1620 ) N ;
    - spare_0_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 13608 1620 ) N ;
    - spare_0_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 13932 1620 ) N ;
    - spare_0_and2 AND2x2_ASAP7_75t_L + FIXED ( 14256 1620 ) N ;
    - spare_0_or2 OR2x2_ASAP7_75t_L + FIXED ( 14580 1620 ) N ;
    - spare_0_ao21 AO21x1_ASAP7_75t_L + FIXED ( 14904 1620 ) N ;
    - spare_0_oa21 OA21x2_ASAP7_75t_L + FIXED ( 15228 1620 ) N ;
    - spare_0_xor2 XOR2x1_ASAP7_75t_L + FIXED ( 15606 1620 ) N ;
    - spare_0_ao22 AO22x1_ASAP7_75t_L + FIXED ( 16254 1620 ) N ;
END COMPONENTS
PINS 19 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 40000 100980 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 40960 100980 ) S ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 41920 100980 ) S ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 42880 100980 ) S ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 43840 100980 ) S ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 44800 100980 ) S ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 45760 100980 ) S ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 46720 100980 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 48640 100980 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 50544 100980 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 60000 100980 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 60960 100980 ) S ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 61920 100980 ) S ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 62880 100980 ) S ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 63840 100980 ) S ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 64800 100980 ) S ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 65760 100980 ) S ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 66720 100980 ) S ;
    - lookup0_valid + NET lookup0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 0 ) N ;
END PINS
NETS 24 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) ;
    - clknet_0 ( clkbuf_0 Y ) ( clkbuf_1 A ) ( u_gate CLK ) ;
    - clknet_leaf ( clkbuf_1 Y ) ( spare_0_flop1 CLK ) ;
    - gated_clk ( u_gate GCLK ) ( spare_0_flop0 CLK ) ;
    - scan_en ( PIN scan_en ) ( u_gate SE ) ( spare_0_flop0 SE ) ( spare_0_flop1 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_0_flop0 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_0_flop0 QN ) ;
    - lookup0_valid ( PIN lookup0_valid ) ( spare_0_nand2 B ) ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_flop0 D ) ( spare_0_flop1 D )
      ( spare_0_inv0 A ) ( spare_0_inv1 A ) ( spare_0_buf A ) ( spare_0_nand2 A )
      ( spare_0_nor2 A ) ( spare_0_nor2 B ) ( spare_0_and2 A ) ( spare_0_and2 B )
      ( spare_0_or2 A ) ( spare_0_or2 B ) ( spare_0_ao21 A1 ) ( spare_0_ao21 A2 )
      ( spare_0_ao21 B ) ( spare_0_oa21 A1 ) ( spare_0_oa21 A2 ) ( spare_0_oa21 B )
      ( spare_0_xor2 A ) ( spare_0_xor2 B ) ( spare_0_ao22 A1 ) ( spare_0_ao22 A2 )
      ( spare_0_ao22 B1 ) ( spare_0_ao22 B2 ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ;
    - scan_out[2] ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ;
    - scan_out[3] ( PIN scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ;
    - scan_out[4] ( PIN scan_out[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ;
    - scan_out[5] ( PIN scan_out[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ;
    - scan_out[6] ( PIN scan_out[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ;
    - scan_out[7] ( PIN scan_out[7] ) ;
END NETS
END DESIGN
