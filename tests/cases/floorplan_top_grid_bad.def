VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 45688 36720 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 846 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 846 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - gen_tile[0].u_tile mlse_tile + FIXED ( 8208 15120 ) N ;
    - gen_tile[1].u_tile mlse_tile + FIXED ( 19656 15120 ) N ;
    - gen_tile[2].u_tile mlse_tile + FIXED ( 31320 15120 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 300 ) + FIXED ( 22845 0 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
