VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 6480 ) ;
COMPONENTS 6 ;
    - chain_q SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - sum FAx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - select AO22x1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - carry MAJx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - fill_1 FILLER_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
