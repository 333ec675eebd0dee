VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 8000 ) ;
COMPONENTS 14 ;
    - gen_tile\[0\].u_tile mlse_tile + PLACED ( 0 1000 ) N ;
    - gen_tile\[1\].u_tile mlse_tile + PLACED ( 3000 1000 ) N ;
    - gen_tile\[2\].u_tile mlse_tile + PLACED ( 6000 1000 ) N ;
    - gen_tile\[3\].u_tile mlse_tile + PLACED ( 9000 1000 ) N ;
    - gen_tile\[4\].u_tile mlse_tile + PLACED ( 12000 1000 ) N ;
    - gen_tile\[5\].u_tile mlse_tile + PLACED ( 15000 1000 ) N ;
    - gen_tile\[6\].u_tile mlse_tile + PLACED ( 18000 1000 ) N ;
    - gen_tile\[7\].u_tile mlse_tile + PLACED ( 21000 1000 ) N ;
    - gen_tile\[8\].u_tile mlse_tile + PLACED ( 24000 1000 ) N ;
    - gen_tile\[9\].u_tile mlse_tile + PLACED ( 27000 1000 ) N ;
    - gen_tile\[10\].u_tile mlse_tile + PLACED ( 30000 1000 ) N ;
    - gen_tile\[11\].u_tile mlse_tile + PLACED ( 33000 1000 ) N ;
    - reset_q SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - output_q SDFHx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
END COMPONENTS
END DESIGN
