VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40608 36720 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 752 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 752 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - gen_tile[0].u_tile mlse_tile + FIXED ( 8640 15120 ) N ;
    - gen_tile[1].u_tile mlse_tile + FIXED ( 21600 15120 ) FS ;
    - stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 19440 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 300 ) + FIXED ( 20313 0 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 150 17148 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 150 18300 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( gen_tile[0].u_tile sample_in_valid ) ( stray_buffer A ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( gen_tile[1].u_tile llr_out_valid ) + USE SIGNAL ;
END NETS
END DESIGN
