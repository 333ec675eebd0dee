VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10368 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 192 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 192 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 192 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 192 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 300 ) + FIXED ( 5193 0 ) N ;
    - sample_in_valid + NET sample_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -300 -12 ) ( 0 12 ) + FIXED ( 10368 2028 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 300 ) + FIXED ( 1017 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 300 ) + FIXED ( 1305 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 300 ) + FIXED ( 1593 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 300 ) + FIXED ( 1881 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 300 ) + FIXED ( 8505 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 300 ) + FIXED ( 8793 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 300 ) + FIXED ( 9081 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 300 ) + FIXED ( 9369 0 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( plain_flop CLK ) + USE SIGNAL ;
    - sample_in_valid ( PIN sample_in_valid ) ( plain_flop D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( flop_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( flop_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_2 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
END NETS
END DESIGN
