# Written by tests/cases/spare_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 21600 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 800 BY 1 STEP 54 0 ;
COMPONENTS 31 ;
    - gen_tile\[0\].u_tile mlse_tile + FIXED ( 16200 8100 ) N ;
    - tile_clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 21600 2160 ) N ;
    - top_q SDFHx1_ASAP7_75t_L + PLACED ( 10800 2700 ) N ;
    - spare_g01_inv INVx1_ASAP7_75t_L + FIXED ( 21600 2430 ) FS ;
    - spare_g01_buf BUFx2_ASAP7_75t_L + FIXED ( 21762 2430 ) FS ;
    - spare_g01_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 22032 2430 ) FS ;
    - spare_g01_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 22356 2430 ) FS ;
    - spare_g01_ao21 AO21x1_ASAP7_75t_L + FIXED ( 22680 2430 ) FS ;
    - spare_g01_oa21 OA21x2_ASAP7_75t_L + FIXED ( 23004 2430 ) FS ;
    - spare_g01_ao22 AO22x1_ASAP7_75t_L + FIXED ( 23382 2430 ) FS ;
    - spare_g01_xor2 XOR2x1_ASAP7_75t_L + FIXED ( 21600 2700 ) N ;
    - spare_g01_xnor2 XNOR2x1_ASAP7_75t_L + FIXED ( 22248 2700 ) N ;
    - spare_g01_maj MAJx2_ASAP7_75t_L + FIXED ( 22896 2700 ) N ;
    - spare_g01_flop SDFHx1_ASAP7_75t_L + FIXED ( 21600 2970 ) FS ;
    - spare_g01_icg ICGx1_ASAP7_75t_L + FIXED ( 22950 2970 ) FS ;
    - spare_g01_tielo TIELOx1_ASAP7_75t_L + FIXED ( 23922 2970 ) FS ;
    - spare_g01_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 24084 2970 ) FS ;
    - spare_g02_inv INVx2_ASAP7_75t_L + FIXED ( 5400 1080 ) N ;
    - spare_g02_buf BUFx4_ASAP7_75t_L + FIXED ( 5616 1080 ) N ;
    - spare_g02_nand2 NAND2x2_ASAP7_75t_L + FIXED ( 5994 1080 ) N ;
    - spare_g02_nor2 NOR2x2_ASAP7_75t_L + FIXED ( 6534 1080 ) N ;
    - spare_g02_ao21 AO21x2_ASAP7_75t_L + FIXED ( 7074 1080 ) N ;
    - spare_g02_oa21 OA21x2_ASAP7_75t_L + FIXED ( 7452 1080 ) N ;
    - spare_g02_ao22 AO22x2_ASAP7_75t_L + FIXED ( 5400 1350 ) FS ;
    - spare_g02_xor2 XOR2x2_ASAP7_75t_L + FIXED ( 5940 1350 ) FS ;
    - spare_g02_xnor2 XNOR2x2_ASAP7_75t_L + FIXED ( 6534 1350 ) FS ;
    - spare_g02_maj MAJx3_ASAP7_75t_L + FIXED ( 7128 1350 ) FS ;
    - spare_g02_flop SDFHx1_ASAP7_75t_L + FIXED ( 5400 1620 ) N ;
    - spare_g02_icg ICGx1_ASAP7_75t_L + FIXED ( 6750 1620 ) N ;
    - spare_g02_tielo TIELOx1_ASAP7_75t_L + FIXED ( 7722 1620 ) N ;
    - spare_g02_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 7884 1620 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 300 ) + FIXED ( 21600 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( tile_clock_buffer A ) ( top_q CLK ) ;
    - tile_clock ( tile_clock_buffer Y ) ( gen_tile\[0\].u_tile clk ) ;
    - spare_g01_low ( spare_g01_inv A ) ( spare_g01_buf A ) ( spare_g01_nand2 A ) ( spare_g01_nand2 B ) ( spare_g01_nor2 A ) ( spare_g01_nor2 B ) ( spare_g01_ao21 A1 ) ( spare_g01_ao21 A2 ) ( spare_g01_ao21 B ) ( spare_g01_oa21 A1 ) ( spare_g01_oa21 A2 ) ( spare_g01_oa21 B ) ( spare_g01_ao22 A1 ) ( spare_g01_ao22 A2 ) ( spare_g01_ao22 B1 ) ( spare_g01_ao22 B2 ) ( spare_g01_xor2 A ) ( spare_g01_xor2 B ) ( spare_g01_xnor2 A ) ( spare_g01_xnor2 B ) ( spare_g01_maj A ) ( spare_g01_maj B ) ( spare_g01_maj C ) ( spare_g01_flop CLK ) ( spare_g01_flop D ) ( spare_g01_flop SE ) ( spare_g01_flop SI ) ( spare_g01_icg CLK ) ( spare_g01_icg ENA ) ( spare_g01_icg SE ) ( spare_g01_tielo L ) ;
    - spare_g02_low ( spare_g02_inv A ) ( spare_g02_buf A ) ( spare_g02_nand2 A ) ( spare_g02_nand2 B ) ( spare_g02_nor2 A ) ( spare_g02_nor2 B ) ( spare_g02_ao21 A1 ) ( spare_g02_ao21 A2 ) ( spare_g02_ao21 B ) ( spare_g02_oa21 A1 ) ( spare_g02_oa21 A2 ) ( spare_g02_oa21 B ) ( spare_g02_ao22 A1 ) ( spare_g02_ao22 A2 ) ( spare_g02_ao22 B1 ) ( spare_g02_ao22 B2 ) ( spare_g02_xor2 A ) ( spare_g02_xor2 B ) ( spare_g02_xnor2 A ) ( spare_g02_xnor2 B ) ( spare_g02_maj A ) ( spare_g02_maj B ) ( spare_g02_maj C ) ( spare_g02_flop CLK ) ( spare_g02_flop D ) ( spare_g02_flop SE ) ( spare_g02_flop SI ) ( spare_g02_icg CLK ) ( spare_g02_icg ENA ) ( spare_g02_icg SE ) ( spare_g02_tielo L ) ;
END NETS
END DESIGN
