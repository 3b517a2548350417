VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN broken_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 2430 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2052 2700 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2052 2970 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2052 3240 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2052 3510 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2052 3780 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2052 4050 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2052 4320 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2052 4590 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2052 4860 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2052 5130 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2052 5400 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2052 5670 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2052 5940 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2052 6210 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2052 6480 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2052 6750 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2052 7020 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2052 7290 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2052 7560 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2052 7830 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2052 8100 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2052 8370 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2052 8640 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2052 8910 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2052 9180 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2052 9450 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2052 9720 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2052 9990 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2052 10260 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2052 10530 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2052 10800 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2052 11070 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2052 11340 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2052 11610 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2052 11880 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2052 12150 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2052 12420 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2052 12690 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2052 12960 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2052 13230 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2052 13500 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2052 13770 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2052 14040 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2052 14310 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2052 14580 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2052 14850 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2052 15120 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2052 15390 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2052 15660 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2052 15930 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2052 16200 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2052 16470 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2052 16740 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2052 17010 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2052 17280 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2052 17550 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2052 17820 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2052 18090 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2052 18360 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2052 18630 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2052 18900 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2052 19170 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2052 19440 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2052 19710 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2052 19980 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2052 20250 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2052 20520 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2052 20790 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2052 21060 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2052 21330 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2052 21600 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2052 21870 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2052 22140 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2052 22410 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2052 22680 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2052 22950 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2052 23220 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2052 23490 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2052 23760 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2052 24030 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2052 24300 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2052 24570 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2052 24840 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2052 25110 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2052 25380 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2052 25650 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2052 25920 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2052 26190 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2052 26460 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2052 26730 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2052 27000 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2052 27270 FS DO 480 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2052 27540 N DO 480 BY 1 STEP 54 0 ;
TRACKS X 116 DO 374 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 374 STEP 80 LAYER Pad ;
TRACKS X 116 DO 374 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 374 STEP 80 LAYER M9 ;
TRACKS X 116 DO 374 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 374 STEP 80 LAYER M8 ;
TRACKS X 16 DO 469 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 469 STEP 64 LAYER M7 ;
TRACKS X 60 DO 624 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 469 STEP 64 LAYER M6 ;
TRACKS X 12 DO 625 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 625 STEP 48 LAYER M5 ;
TRACKS X 45 DO 832 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 625 STEP 48 LAYER M4 ;
TRACKS X 9 DO 833 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 833 STEP 36 LAYER M3 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 111 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 111 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 111 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 111 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 111 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 111 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 111 STEP 270 LAYER M2 ;
TRACKS X 9 DO 833 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 833 STEP 36 LAYER M1 ;
COMPONENTS 5 ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 3500 2160 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 6500 2160 ) N ;
    - tie TIELOx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
END COMPONENTS
PINS 7 ;
    - clk_scan + NET clk_scan + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15276 29958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14988 29958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14796 29958 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15084 29958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15180 29958 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14892 29958 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 780 42 ) N ;
END PINS
NETS 10 ;
    - clk_scan ( PIN clk_scan ) ( f3 CLK ) ( f2 CLK ) ( f1 CLK ) ( f0 CLK ) + USE SIGNAL ;
    - q0 ( f1 SI ) ( f0 QN ) + USE SIGNAL ;
    - q2 ( f3 SI ) ( f2 QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f2 SE ) ( f1 SE ) ( f0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f2 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( f1 QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( f3 QN ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - zero ( tie L ) ( f3 SE ) ( f3 D ) ( f2 D ) ( f1 D ) ( f0 D ) + USE SIGNAL ;
END NETS
END DESIGN
