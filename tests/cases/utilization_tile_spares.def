# Written by tests/cases/spare_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 32400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 29970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 30510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 30780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 31050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 31320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 31590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 31860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 32130 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 651 ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_9 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_10 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_11 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_12 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_13 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_14 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_15 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_16 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_17 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_18 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_19 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_20 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_21 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_22 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_23 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_24 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_25 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_26 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_27 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_28 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_29 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_30 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_31 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_32 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_33 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_34 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_35 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_36 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_37 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_38 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_39 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_40 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_41 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_42 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_43 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_44 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_45 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_46 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_47 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_48 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_49 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_50 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_51 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_52 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_53 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_54 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_55 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_56 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_57 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_58 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_59 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_60 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_61 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_62 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_63 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_64 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_65 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_66 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_67 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_68 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_69 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_70 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_71 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_72 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_73 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_74 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_75 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_76 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_77 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_78 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_79 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_80 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_81 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_82 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_83 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_84 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_85 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_86 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_87 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_88 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_89 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_90 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_91 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_92 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_93 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_94 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_95 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_96 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_97 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_98 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_99 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_100 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_101 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_102 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_103 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_104 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_105 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_106 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_107 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_108 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_109 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_110 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_111 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_112 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_113 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_114 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_115 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_116 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_117 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_118 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_119 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_120 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_121 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_122 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_123 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_124 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_125 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_126 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_127 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_128 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_129 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_130 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_131 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_132 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_133 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_134 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_135 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_136 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_137 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_138 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_139 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_140 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_141 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_142 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_143 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_144 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_145 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_146 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_147 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_148 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_149 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_150 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_151 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_152 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_153 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_154 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_155 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_156 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_157 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_158 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_159 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_160 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_161 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_162 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_163 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_164 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_165 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_166 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_167 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_168 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_169 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_170 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_171 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_172 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_173 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_174 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_175 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_176 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_177 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_178 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_179 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_180 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_181 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_182 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_183 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_184 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_185 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_186 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_187 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_188 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_189 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_190 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_191 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_192 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_193 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_194 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_195 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_196 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_197 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_198 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_199 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_200 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_201 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_202 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_203 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_204 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_205 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_206 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_207 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_208 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_209 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_210 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_211 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_212 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_213 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_214 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_215 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_216 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_217 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_218 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_219 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_220 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_221 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_222 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_223 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_224 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_225 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_226 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_227 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_228 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_229 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_230 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_231 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_232 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_233 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_234 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_235 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_236 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_237 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_238 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_239 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_240 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_241 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_242 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_243 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_244 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_245 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_246 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_247 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_248 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_249 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_250 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_251 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_252 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_253 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_254 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_255 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_256 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_257 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_258 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_259 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_260 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_261 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_262 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_263 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_264 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_265 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_266 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_267 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_268 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_269 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_270 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_271 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_272 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_273 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_274 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_275 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_276 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_277 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_278 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_279 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_280 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_281 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_282 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_283 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_284 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_285 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_286 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_287 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_288 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_289 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_290 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_291 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_292 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_293 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_294 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_295 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_296 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_297 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_298 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_299 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_300 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_301 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_302 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_303 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_304 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_305 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_306 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_307 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_308 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_309 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_310 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_311 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_312 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_313 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_314 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_315 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_316 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_317 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_318 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_319 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_320 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_321 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_322 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_323 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_324 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_325 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_326 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_327 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_328 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_329 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_330 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_331 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_332 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_333 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_334 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_335 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_336 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_337 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_338 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_339 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_340 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_341 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_342 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_343 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_344 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_345 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_346 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_347 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_348 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_349 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_350 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_351 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_352 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_353 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_354 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_355 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_356 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_357 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_358 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_359 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_360 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_361 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_362 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_363 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_364 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_365 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_366 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_367 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_368 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_369 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_370 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_371 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_372 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_373 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_374 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_375 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_376 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_377 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_378 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_379 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_380 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_381 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_382 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_383 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_384 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_385 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_386 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_387 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_388 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_389 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_390 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_391 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_392 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_393 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_394 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_395 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_396 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_397 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_398 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_399 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_400 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_401 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_402 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_403 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_404 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_405 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_406 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_407 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_408 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_409 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_410 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_411 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_412 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_413 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_414 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_415 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_416 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_417 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_418 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_419 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_420 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_421 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_422 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_423 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_424 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_425 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_426 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_427 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_428 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_429 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_430 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_431 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_432 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_433 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_434 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_435 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_436 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_437 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_438 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_439 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_440 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_441 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_442 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_443 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_444 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_445 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_446 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_447 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_448 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_449 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_450 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_451 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_452 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_453 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_454 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_455 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_456 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_457 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_458 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_459 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_460 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_461 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_462 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_463 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_464 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_465 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_466 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_467 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_468 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_469 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_470 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_471 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_472 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_473 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_474 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_475 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_476 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_477 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_478 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_479 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_480 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_481 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_482 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_483 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_484 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_485 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_486 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_487 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_488 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_489 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_490 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_491 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_492 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_493 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_494 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_495 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_496 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_497 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_498 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_499 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_500 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_501 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_502 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_503 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_504 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_505 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_506 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_507 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_508 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_509 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_510 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_511 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_512 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_513 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_514 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_515 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_516 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_517 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_518 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_519 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_520 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_521 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_522 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_523 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_524 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_525 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_526 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_527 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_528 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_529 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_530 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_531 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_532 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_533 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_534 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_535 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_536 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_537 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_538 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_539 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_540 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_541 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_542 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_543 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_544 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_545 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_546 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_547 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_548 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_549 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_550 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_551 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_552 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_553 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_554 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_555 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_556 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_557 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_558 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_559 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_560 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_561 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_562 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_563 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_564 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_565 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_566 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_567 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_568 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_569 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_570 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_571 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_572 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_573 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_574 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_575 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_576 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_577 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_578 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_579 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_580 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - spare_g01_inv INVx1_ASAP7_75t_L + FIXED ( 1080 5400 ) N ;
    - spare_g01_buf BUFx2_ASAP7_75t_L + FIXED ( 1242 5400 ) N ;
    - spare_g01_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 1512 5400 ) N ;
    - spare_g01_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 1836 5400 ) N ;
    - spare_g01_ao21 AO21x1_ASAP7_75t_L + FIXED ( 2160 5400 ) N ;
    - spare_g01_oa21 OA21x2_ASAP7_75t_L + FIXED ( 2484 5400 ) N ;
    - spare_g01_ao22 AO22x1_ASAP7_75t_L + FIXED ( 2862 5400 ) N ;
    - spare_g01_xor2 XOR2x1_ASAP7_75t_L + FIXED ( 1080 5670 ) FS ;
    - spare_g01_xnor2 XNOR2x1_ASAP7_75t_L + FIXED ( 1728 5670 ) FS ;
    - spare_g01_maj MAJx2_ASAP7_75t_L + FIXED ( 2376 5670 ) FS ;
    - spare_g01_flop SDFHx1_ASAP7_75t_L + FIXED ( 1080 5940 ) N ;
    - spare_g01_icg ICGx1_ASAP7_75t_L + FIXED ( 2430 5940 ) N ;
    - spare_g01_tielo TIELOx1_ASAP7_75t_L + FIXED ( 3402 5940 ) N ;
    - spare_g01_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 3564 5940 ) N ;
    - spare_g02_inv INVx2_ASAP7_75t_L + FIXED ( 1080 10800 ) N ;
    - spare_g02_buf BUFx4_ASAP7_75t_L + FIXED ( 1296 10800 ) N ;
    - spare_g02_nand2 NAND2x2_ASAP7_75t_L + FIXED ( 1674 10800 ) N ;
    - spare_g02_nor2 NOR2x2_ASAP7_75t_L + FIXED ( 2214 10800 ) N ;
    - spare_g02_ao21 AO21x2_ASAP7_75t_L + FIXED ( 2754 10800 ) N ;
    - spare_g02_oa21 OA21x2_ASAP7_75t_L + FIXED ( 3132 10800 ) N ;
    - spare_g02_ao22 AO22x2_ASAP7_75t_L + FIXED ( 1080 11070 ) FS ;
    - spare_g02_xor2 XOR2x2_ASAP7_75t_L + FIXED ( 1620 11070 ) FS ;
    - spare_g02_xnor2 XNOR2x2_ASAP7_75t_L + FIXED ( 2214 11070 ) FS ;
    - spare_g02_maj MAJx3_ASAP7_75t_L + FIXED ( 2808 11070 ) FS ;
    - spare_g02_flop SDFHx1_ASAP7_75t_L + FIXED ( 1080 11340 ) N ;
    - spare_g02_icg ICGx1_ASAP7_75t_L + FIXED ( 2430 11340 ) N ;
    - spare_g02_tielo TIELOx1_ASAP7_75t_L + FIXED ( 3402 11340 ) N ;
    - spare_g02_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 3564 11340 ) N ;
    - spare_g03_inv INVx1_ASAP7_75t_L + FIXED ( 1080 16200 ) N ;
    - spare_g03_buf BUFx2_ASAP7_75t_L + FIXED ( 1242 16200 ) N ;
    - spare_g03_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 1512 16200 ) N ;
    - spare_g03_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 1836 16200 ) N ;
    - spare_g03_ao21 AO21x1_ASAP7_75t_L + FIXED ( 2160 16200 ) N ;
    - spare_g03_oa21 OA21x2_ASAP7_75t_L + FIXED ( 2484 16200 ) N ;
    - spare_g03_ao22 AO22x1_ASAP7_75t_L + FIXED ( 2862 16200 ) N ;
    - spare_g03_xor2 XOR2x1_ASAP7_75t_L + FIXED ( 1080 16470 ) FS ;
    - spare_g03_xnor2 XNOR2x1_ASAP7_75t_L + FIXED ( 1728 16470 ) FS ;
    - spare_g03_maj MAJx2_ASAP7_75t_L + FIXED ( 2376 16470 ) FS ;
    - spare_g03_flop SDFHx1_ASAP7_75t_L + FIXED ( 1080 16740 ) N ;
    - spare_g03_icg ICGx1_ASAP7_75t_L + FIXED ( 2430 16740 ) N ;
    - spare_g03_tielo TIELOx1_ASAP7_75t_L + FIXED ( 3402 16740 ) N ;
    - spare_g03_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 3564 16740 ) N ;
    - spare_g04_inv INVx2_ASAP7_75t_L + FIXED ( 1080 21600 ) N ;
    - spare_g04_buf BUFx4_ASAP7_75t_L + FIXED ( 1296 21600 ) N ;
    - spare_g04_nand2 NAND2x2_ASAP7_75t_L + FIXED ( 1674 21600 ) N ;
    - spare_g04_nor2 NOR2x2_ASAP7_75t_L + FIXED ( 2214 21600 ) N ;
    - spare_g04_ao21 AO21x2_ASAP7_75t_L + FIXED ( 2754 21600 ) N ;
    - spare_g04_oa21 OA21x2_ASAP7_75t_L + FIXED ( 3132 21600 ) N ;
    - spare_g04_ao22 AO22x2_ASAP7_75t_L + FIXED ( 1080 21870 ) FS ;
    - spare_g04_xor2 XOR2x2_ASAP7_75t_L + FIXED ( 1620 21870 ) FS ;
    - spare_g04_xnor2 XNOR2x2_ASAP7_75t_L + FIXED ( 2214 21870 ) FS ;
    - spare_g04_maj MAJx3_ASAP7_75t_L + FIXED ( 2808 21870 ) FS ;
    - spare_g04_flop SDFHx1_ASAP7_75t_L + FIXED ( 1080 22140 ) N ;
    - spare_g04_icg ICGx1_ASAP7_75t_L + FIXED ( 2430 22140 ) N ;
    - spare_g04_tielo TIELOx1_ASAP7_75t_L + FIXED ( 3402 22140 ) N ;
    - spare_g04_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 3564 22140 ) N ;
    - spare_g05_inv INVx1_ASAP7_75t_L + FIXED ( 1080 27000 ) N ;
    - spare_g05_buf BUFx2_ASAP7_75t_L + FIXED ( 1242 27000 ) N ;
    - spare_g05_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 1512 27000 ) N ;
    - spare_g05_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 1836 27000 ) N ;
    - spare_g05_ao21 AO21x1_ASAP7_75t_L + FIXED ( 2160 27000 ) N ;
    - spare_g05_oa21 OA21x2_ASAP7_75t_L + FIXED ( 2484 27000 ) N ;
    - spare_g05_ao22 AO22x1_ASAP7_75t_L + FIXED ( 2862 27000 ) N ;
    - spare_g05_xor2 XOR2x1_ASAP7_75t_L + FIXED ( 1080 27270 ) FS ;
    - spare_g05_xnor2 XNOR2x1_ASAP7_75t_L + FIXED ( 1728 27270 ) FS ;
    - spare_g05_maj MAJx2_ASAP7_75t_L + FIXED ( 2376 27270 ) FS ;
    - spare_g05_flop SDFHx1_ASAP7_75t_L + FIXED ( 1080 27540 ) N ;
    - spare_g05_icg ICGx1_ASAP7_75t_L + FIXED ( 2430 27540 ) N ;
    - spare_g05_tielo TIELOx1_ASAP7_75t_L + FIXED ( 3402 27540 ) N ;
    - spare_g05_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 3564 27540 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 5 ;
    - spare_g01_low ( spare_g01_inv A ) ( spare_g01_buf A ) ( spare_g01_nand2 A ) ( spare_g01_nand2 B ) ( spare_g01_nor2 A ) ( spare_g01_nor2 B ) ( spare_g01_ao21 A1 ) ( spare_g01_ao21 A2 ) ( spare_g01_ao21 B ) ( spare_g01_oa21 A1 ) ( spare_g01_oa21 A2 ) ( spare_g01_oa21 B ) ( spare_g01_ao22 A1 ) ( spare_g01_ao22 A2 ) ( spare_g01_ao22 B1 ) ( spare_g01_ao22 B2 ) ( spare_g01_xor2 A ) ( spare_g01_xor2 B ) ( spare_g01_xnor2 A ) ( spare_g01_xnor2 B ) ( spare_g01_maj A ) ( spare_g01_maj B ) ( spare_g01_maj C ) ( spare_g01_flop CLK ) ( spare_g01_flop D ) ( spare_g01_flop SE ) ( spare_g01_flop SI ) ( spare_g01_icg CLK ) ( spare_g01_icg ENA ) ( spare_g01_icg SE ) ( spare_g01_tielo L ) ;
    - spare_g02_low ( spare_g02_inv A ) ( spare_g02_buf A ) ( spare_g02_nand2 A ) ( spare_g02_nand2 B ) ( spare_g02_nor2 A ) ( spare_g02_nor2 B ) ( spare_g02_ao21 A1 ) ( spare_g02_ao21 A2 ) ( spare_g02_ao21 B ) ( spare_g02_oa21 A1 ) ( spare_g02_oa21 A2 ) ( spare_g02_oa21 B ) ( spare_g02_ao22 A1 ) ( spare_g02_ao22 A2 ) ( spare_g02_ao22 B1 ) ( spare_g02_ao22 B2 ) ( spare_g02_xor2 A ) ( spare_g02_xor2 B ) ( spare_g02_xnor2 A ) ( spare_g02_xnor2 B ) ( spare_g02_maj A ) ( spare_g02_maj B ) ( spare_g02_maj C ) ( spare_g02_flop CLK ) ( spare_g02_flop D ) ( spare_g02_flop SE ) ( spare_g02_flop SI ) ( spare_g02_icg CLK ) ( spare_g02_icg ENA ) ( spare_g02_icg SE ) ( spare_g02_tielo L ) ;
    - spare_g03_low ( spare_g03_inv A ) ( spare_g03_buf A ) ( spare_g03_nand2 A ) ( spare_g03_nand2 B ) ( spare_g03_nor2 A ) ( spare_g03_nor2 B ) ( spare_g03_ao21 A1 ) ( spare_g03_ao21 A2 ) ( spare_g03_ao21 B ) ( spare_g03_oa21 A1 ) ( spare_g03_oa21 A2 ) ( spare_g03_oa21 B ) ( spare_g03_ao22 A1 ) ( spare_g03_ao22 A2 ) ( spare_g03_ao22 B1 ) ( spare_g03_ao22 B2 ) ( spare_g03_xor2 A ) ( spare_g03_xor2 B ) ( spare_g03_xnor2 A ) ( spare_g03_xnor2 B ) ( spare_g03_maj A ) ( spare_g03_maj B ) ( spare_g03_maj C ) ( spare_g03_flop CLK ) ( spare_g03_flop D ) ( spare_g03_flop SE ) ( spare_g03_flop SI ) ( spare_g03_icg CLK ) ( spare_g03_icg ENA ) ( spare_g03_icg SE ) ( spare_g03_tielo L ) ;
    - spare_g04_low ( spare_g04_inv A ) ( spare_g04_buf A ) ( spare_g04_nand2 A ) ( spare_g04_nand2 B ) ( spare_g04_nor2 A ) ( spare_g04_nor2 B ) ( spare_g04_ao21 A1 ) ( spare_g04_ao21 A2 ) ( spare_g04_ao21 B ) ( spare_g04_oa21 A1 ) ( spare_g04_oa21 A2 ) ( spare_g04_oa21 B ) ( spare_g04_ao22 A1 ) ( spare_g04_ao22 A2 ) ( spare_g04_ao22 B1 ) ( spare_g04_ao22 B2 ) ( spare_g04_xor2 A ) ( spare_g04_xor2 B ) ( spare_g04_xnor2 A ) ( spare_g04_xnor2 B ) ( spare_g04_maj A ) ( spare_g04_maj B ) ( spare_g04_maj C ) ( spare_g04_flop CLK ) ( spare_g04_flop D ) ( spare_g04_flop SE ) ( spare_g04_flop SI ) ( spare_g04_icg CLK ) ( spare_g04_icg ENA ) ( spare_g04_icg SE ) ( spare_g04_tielo L ) ;
    - spare_g05_low ( spare_g05_inv A ) ( spare_g05_buf A ) ( spare_g05_nand2 A ) ( spare_g05_nand2 B ) ( spare_g05_nor2 A ) ( spare_g05_nor2 B ) ( spare_g05_ao21 A1 ) ( spare_g05_ao21 A2 ) ( spare_g05_ao21 B ) ( spare_g05_oa21 A1 ) ( spare_g05_oa21 A2 ) ( spare_g05_oa21 B ) ( spare_g05_ao22 A1 ) ( spare_g05_ao22 A2 ) ( spare_g05_ao22 B1 ) ( spare_g05_ao22 B2 ) ( spare_g05_xor2 A ) ( spare_g05_xor2 B ) ( spare_g05_xnor2 A ) ( spare_g05_xnor2 B ) ( spare_g05_maj A ) ( spare_g05_maj B ) ( spare_g05_maj C ) ( spare_g05_flop CLK ) ( spare_g05_flop D ) ( spare_g05_flop SE ) ( spare_g05_flop SI ) ( spare_g05_icg CLK ) ( spare_g05_icg ENA ) ( spare_g05_icg SE ) ( spare_g05_tielo L ) ;
END NETS
END DESIGN
