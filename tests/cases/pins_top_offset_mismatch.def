VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40608 36720 ) ;
COMPONENTS 2 ;
    - gen_tile[0].u_tile mlse_tile + FIXED ( 8640 15120 ) N ;
    - gen_tile[1].u_tile mlse_tile + FIXED ( 21600 15120 ) N ;
END COMPONENTS
PINS 5 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 17148 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 17340 ) N ;
    - in_data[1] + NET in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 17580 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 40458 18300 ) N ;
    - out_llr[0] + NET out_llr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 40458 18492 ) N ;
END PINS
NETS 5 ;
    - in_valid ( PIN in_valid ) ( gen_tile[0].u_tile sample_in_valid ) + USE SIGNAL ;
    - in_data[0] ( PIN in_data[0] ) ( gen_tile[0].u_tile sample_in_data[0] ) + USE SIGNAL ;
    - in_data[1] ( PIN in_data[1] ) ( gen_tile[0].u_tile sample_in_data[1] ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( gen_tile[1].u_tile llr_out_valid ) + USE SIGNAL ;
    - out_llr[0] ( PIN out_llr[0] ) ( gen_tile[1].u_tile llr_out_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
