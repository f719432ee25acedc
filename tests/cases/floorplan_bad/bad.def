VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 101088 100980 ) ;
ROW ROW_0 asap7sc7p5t 1728 1620 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1728 99090 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_bank[0].u_way[0].u_ram fakeram_256x64 + FIXED ( 2000 2000 ) N ;
    - u_bank[0].fill_buffer BUFx2_ASAP7_75t_L + PLACED ( 19440 10260 ) N ;
    - u_port0.stage[0] SDFHx1_ASAP7_75t_L + PLACED ( 50004 90180 ) N ;
    - u_port0.stage[1] SDFHx1_ASAP7_75t_L + PLACED ( 53028 90180 ) N ;
    - u_port0.stage[2] SDFHx1_ASAP7_75t_L + PLACED ( 56052 40500 ) N ;
END COMPONENTS
PINS 21 ;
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
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 80544 0 ) N ;
    - lookup0_valid + NET lookup0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 100980 ) S ;
    - lookup1_valid + NET lookup1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 10000 0 ) N ;
    - update0_valid + NET update0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 70000 0 ) N ;
    - flush_valid + NET flush_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 72016 0 ) N ;
END PINS
NETS 23 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_port0.stage[0] SI ) ;
    - chain_0_1 ( u_port0.stage[0] QN ) ( u_port0.stage[1] SI ) ;
    - chain_1_2 ( u_port0.stage[1] QN ) ( u_port0.stage[2] SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_port0.stage[2] QN ) ;
    - clk ( PIN clk ) ( u_port0.stage[0] CLK ) ( u_port0.stage[1] CLK ) ( u_port0.stage[2] CLK ) ( u_bank[0].u_way[0].u_ram clk ) ;
    - lookup0_valid ( PIN lookup0_valid ) ( u_bank[0].fill_buffer A )
      + ROUTED M8 ( 19440 60000 ) ( 30000 * ) ;
    - lookup1_valid ( PIN lookup1_valid ) ;
    - update0_valid ( PIN update0_valid ) ;
    - flush_valid ( PIN flush_valid ) ;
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
