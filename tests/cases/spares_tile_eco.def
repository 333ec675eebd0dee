# Written by tests/cases/spare_eco_cases.py from spares_tile_good.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 32400 32400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 29970 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30240 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 30510 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 30780 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 31050 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 31320 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 31590 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 31860 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 32130 FS DO 600 BY 1 STEP 54 0 ;
COMPONENTS 35 ;
    - source_q SDFHx1_ASAP7_75t_L + PLACED ( 5400 10800 ) N ;
    - sink_q SDFHx1_ASAP7_75t_L + PLACED ( 10800 13500 ) N ;
    - u_forward_acs.alpha_q SDFHx1_ASAP7_75t_L + PLACED ( 21600 5400 ) N ;
    - _forward_0_ NAND2x1_ASAP7_75t_L + PLACED ( 21600 5670 ) FS ;
    - _forward_1_ NAND2x1_ASAP7_75t_L + PLACED ( 21924 5670 ) FS ;
    - _forward_2_ NAND2x1_ASAP7_75t_L + PLACED ( 22248 5670 ) FS ;
    - _forward_3_ NAND2x1_ASAP7_75t_L + PLACED ( 22572 5670 ) FS ;
    - spare_g01_inv INVx1_ASAP7_75t_L + FIXED ( 5400 5400 ) N ;
    - spare_g01_buf BUFx2_ASAP7_75t_L + FIXED ( 5562 5400 ) N ;
    - spare_g01_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 5832 5400 ) N ;
    - spare_g01_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 6156 5400 ) N ;
    - spare_g01_ao21 AO21x1_ASAP7_75t_L + FIXED ( 6480 5400 ) N ;
    - spare_g01_oa21 OA21x2_ASAP7_75t_L + FIXED ( 6804 5400 ) N ;
    - spare_g01_ao22 AO22x1_ASAP7_75t_L + FIXED ( 7182 5400 ) N ;
    - spare_g01_xor2 XOR2x1_ASAP7_75t_L + FIXED ( 5400 5670 ) FS ;
    - spare_g01_xnor2 XNOR2x1_ASAP7_75t_L + FIXED ( 6048 5670 ) FS ;
    - spare_g01_maj MAJx2_ASAP7_75t_L + FIXED ( 6696 5670 ) FS ;
    - spare_g01_flop SDFHx1_ASAP7_75t_L + FIXED ( 5400 5940 ) N ;
    - spare_g01_icg ICGx1_ASAP7_75t_L + FIXED ( 6750 5940 ) N ;
    - spare_g01_tielo TIELOx1_ASAP7_75t_L + FIXED ( 7722 5940 ) N ;
    - spare_g01_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 7884 5940 ) N ;
    - spare_g02_inv INVx2_ASAP7_75t_L + FIXED ( 5400 21600 ) N ;
    - spare_g02_buf BUFx4_ASAP7_75t_L + FIXED ( 5616 21600 ) N ;
    - spare_g02_nand2 NAND2x2_ASAP7_75t_L + FIXED ( 5994 21600 ) N ;
    - spare_g02_nor2 NOR2x2_ASAP7_75t_L + FIXED ( 6534 21600 ) N ;
    - spare_g02_ao21 AO21x2_ASAP7_75t_L + FIXED ( 7074 21600 ) N ;
    - spare_g02_oa21 OA21x2_ASAP7_75t_L + FIXED ( 7452 21600 ) N ;
    - spare_g02_ao22 AO22x2_ASAP7_75t_L + FIXED ( 5400 21870 ) FS ;
    - spare_g02_xor2 XOR2x2_ASAP7_75t_L + FIXED ( 5940 21870 ) FS ;
    - spare_g02_xnor2 XNOR2x2_ASAP7_75t_L + FIXED ( 6534 21870 ) FS ;
    - spare_g02_maj MAJx3_ASAP7_75t_L + FIXED ( 7128 21870 ) FS ;
    - spare_g02_flop SDFHx1_ASAP7_75t_L + FIXED ( 5400 22140 ) N ;
    - spare_g02_icg ICGx1_ASAP7_75t_L + FIXED ( 6750 22140 ) N ;
    - spare_g02_tielo TIELOx1_ASAP7_75t_L + FIXED ( 7722 22140 ) N ;
    - spare_g02_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 7884 22140 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 300 ) + FIXED ( 16200 0 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 300 ) + FIXED ( 0 10800 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 300 ) + FIXED ( 32100 10800 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( source_q CLK ) ( sink_q CLK ) ( u_forward_acs.alpha_q CLK ) ;
    - data_in ( PIN data_in ) ( source_q D ) ;
    - data_out ( PIN data_out ) ( sink_q QN ) ;
    - source_q_n ( source_q QN ) ( _forward_0_ A ) ( _forward_0_ B ) ( _forward_1_ A ) ( _forward_2_ A ) ( _forward_3_ A ) ( spare_g01_oa21 A1 ) ;
    - forward_1 ( _forward_0_ Y ) ( _forward_1_ B ) ;
    - forward_2 ( _forward_1_ Y ) ( _forward_2_ B ) ;
    - forward_3 ( _forward_2_ Y ) ( _forward_3_ B ) ;
    - forward_d ( _forward_3_ Y ) ( u_forward_acs.alpha_q D ) ;
    - alpha_q_n ( u_forward_acs.alpha_q QN ) ( spare_g01_oa21 B ) ;
    - spare_g01_low ( spare_g01_inv A ) ( spare_g01_buf A ) ( spare_g01_nand2 A ) ( spare_g01_nand2 B ) ( spare_g01_nor2 A ) ( spare_g01_nor2 B ) ( spare_g01_ao21 A1 ) ( spare_g01_ao21 A2 ) ( spare_g01_ao21 B ) ( spare_g01_oa21 A2 ) ( spare_g01_ao22 A1 ) ( spare_g01_ao22 A2 ) ( spare_g01_ao22 B1 ) ( spare_g01_ao22 B2 ) ( spare_g01_xor2 A ) ( spare_g01_xor2 B ) ( spare_g01_xnor2 A ) ( spare_g01_xnor2 B ) ( spare_g01_maj A ) ( spare_g01_maj B ) ( spare_g01_maj C ) ( spare_g01_flop CLK ) ( spare_g01_flop D ) ( spare_g01_flop SE ) ( spare_g01_flop SI ) ( spare_g01_icg CLK ) ( spare_g01_icg ENA ) ( spare_g01_icg SE ) ( spare_g01_tielo L ) ;
    - spare_g02_low ( spare_g02_inv A ) ( spare_g02_nand2 A ) ( spare_g02_nand2 B ) ( spare_g02_nor2 A ) ( spare_g02_nor2 B ) ( spare_g02_ao21 A1 ) ( spare_g02_ao21 A2 ) ( spare_g02_ao21 B ) ( spare_g02_oa21 A1 ) ( spare_g02_oa21 A2 ) ( spare_g02_oa21 B ) ( spare_g02_ao22 A1 ) ( spare_g02_ao22 A2 ) ( spare_g02_ao22 B1 ) ( spare_g02_ao22 B2 ) ( spare_g02_xor2 A ) ( spare_g02_xor2 B ) ( spare_g02_xnor2 A ) ( spare_g02_xnor2 B ) ( spare_g02_maj A ) ( spare_g02_maj B ) ( spare_g02_maj C ) ( spare_g02_flop CLK ) ( spare_g02_flop D ) ( spare_g02_flop SE ) ( spare_g02_flop SI ) ( spare_g02_icg CLK ) ( spare_g02_icg ENA ) ( spare_g02_icg SE ) ( spare_g02_tielo L ) ;
    - eco_hold ( spare_g01_oa21 Y ) ( spare_g02_buf A ) ;
    - eco_hold_buffered ( spare_g02_buf Y ) ( sink_q D ) ;
END NETS
END DESIGN
