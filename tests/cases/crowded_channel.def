VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 2430 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2052 2700 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2052 2970 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2052 3240 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2052 3510 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2052 3780 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2052 4050 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2052 4320 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2052 4590 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2052 4860 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2052 5130 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2052 5400 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2052 5670 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2052 5940 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2052 6210 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2052 6480 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2052 6750 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2052 7020 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2052 7290 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2052 7560 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2052 7830 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2052 8100 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2052 8370 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2052 8640 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2052 8910 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2052 9180 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2052 9450 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2052 9720 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2052 9990 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2052 10260 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2052 10530 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2052 10800 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2052 11070 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2052 11340 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2052 11610 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2052 11880 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2052 12150 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2052 12420 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2052 12690 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2052 12960 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2052 13230 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2052 13500 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2052 13770 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2052 14040 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2052 14310 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2052 14580 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2052 14850 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2052 15120 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2052 15390 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2052 15660 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2052 15930 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2052 16200 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2052 16470 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2052 16740 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2052 17010 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2052 17280 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2052 17550 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2052 17820 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2052 18090 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2052 18360 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2052 18630 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2052 18900 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2052 19170 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2052 19440 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2052 19710 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2052 19980 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2052 20250 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2052 20520 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2052 20790 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2052 21060 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2052 21330 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2052 21600 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2052 21870 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2052 22140 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2052 22410 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2052 22680 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2052 22950 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2052 23220 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2052 23490 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2052 23760 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2052 24030 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2052 24300 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2052 24570 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2052 24840 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2052 25110 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2052 25380 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2052 25650 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2052 25920 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2052 26190 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2052 26460 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2052 26730 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2052 27000 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2052 27270 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2052 27540 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2052 27810 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2052 28080 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2052 28350 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2052 28620 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2052 28890 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2052 29160 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2052 29430 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2052 29700 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2052 29970 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2052 30240 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2052 30510 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2052 30780 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2052 31050 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2052 31320 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2052 31590 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2052 31860 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2052 32130 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2052 32400 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2052 32670 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2052 32940 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2052 33210 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2052 33480 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2052 33750 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2052 34020 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2052 34290 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2052 34560 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2052 34830 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2052 35100 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2052 35370 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2052 35640 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2052 35910 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 2052 36180 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 2052 36450 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2052 36720 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 2052 36990 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 2052 37260 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 2052 37530 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 2052 37800 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 2052 38070 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 2052 38340 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 2052 38610 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 2052 38880 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 2052 39150 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 2052 39420 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 2052 39690 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 2052 39960 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 2052 40230 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 2052 40500 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 2052 40770 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 2052 41040 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 2052 41310 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 2052 41580 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 2052 41850 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 2052 42120 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 2052 42390 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 2052 42660 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 2052 42930 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 2052 43200 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 2052 43470 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 2052 43740 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 2052 44010 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 2052 44280 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 2052 44550 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 2052 44820 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 2052 45090 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 2052 45360 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 2052 45630 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 2052 45900 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 2052 46170 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 2052 46440 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 2052 46710 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 2052 46980 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 2052 47250 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 2052 47520 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 2052 47790 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 2052 48060 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 2052 48330 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 2052 48600 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 2052 48870 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 2052 49140 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 2052 49410 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 2052 49680 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 2052 49950 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 2052 50220 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 2052 50490 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 2052 50760 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 2052 51030 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 2052 51300 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 2052 51570 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 2052 51840 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 2052 52110 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 2052 52380 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 2052 52650 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 2052 52920 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 2052 53190 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 2052 53460 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 2052 53730 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 2052 54000 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 2052 54270 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 2052 54540 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 2052 54810 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 2052 55080 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 2052 55350 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 2052 55620 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 2052 55890 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 2052 56160 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 2052 56430 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 2052 56700 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 2052 56970 FS DO 1036 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 2052 57240 N DO 1036 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 2052 57510 FS DO 1036 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - store_slice_0 ( 36000 24400 ) ( 38920 58000 ) ;
END REGIONS
COMPONENTS 251 ;
    - south_0 INVx1_ASAP7_75t_R + PLACED ( 3000 3000 ) N ;
    - south_1 INVx1_ASAP7_75t_R + PLACED ( 3500 3000 ) N ;
    - south_2 INVx1_ASAP7_75t_R + PLACED ( 4000 3000 ) N ;
    - south_3 INVx1_ASAP7_75t_R + PLACED ( 4500 3000 ) N ;
    - south_4 INVx1_ASAP7_75t_R + PLACED ( 5000 3000 ) N ;
    - south_5 INVx1_ASAP7_75t_R + PLACED ( 5500 3000 ) N ;
    - south_6 INVx1_ASAP7_75t_R + PLACED ( 6000 3000 ) N ;
    - south_7 INVx1_ASAP7_75t_R + PLACED ( 6500 3000 ) N ;
    - south_8 INVx1_ASAP7_75t_R + PLACED ( 7000 3000 ) N ;
    - south_9 INVx1_ASAP7_75t_R + PLACED ( 7500 3000 ) N ;
    - store[0].flop_0 SDFHx4_ASAP7_75t_R + PLACED ( 36000 24400 ) N ;
    - store[0].flop_1 SDFHx4_ASAP7_75t_R + PLACED ( 37000 24400 ) N ;
    - store[0].flop_10 SDFHx4_ASAP7_75t_R + PLACED ( 36000 25750 ) N ;
    - store[0].flop_100 SDFHx4_ASAP7_75t_R + PLACED ( 36000 37900 ) N ;
    - store[0].flop_101 SDFHx4_ASAP7_75t_R + PLACED ( 37000 37900 ) N ;
    - store[0].flop_102 SDFHx4_ASAP7_75t_R + PLACED ( 36000 38170 ) N ;
    - store[0].flop_103 SDFHx4_ASAP7_75t_R + PLACED ( 37000 38170 ) N ;
    - store[0].flop_104 SDFHx4_ASAP7_75t_R + PLACED ( 36000 38440 ) N ;
    - store[0].flop_105 SDFHx4_ASAP7_75t_R + PLACED ( 37000 38440 ) N ;
    - store[0].flop_106 SDFHx4_ASAP7_75t_R + PLACED ( 36000 38710 ) N ;
    - store[0].flop_107 SDFHx4_ASAP7_75t_R + PLACED ( 37000 38710 ) N ;
    - store[0].flop_108 SDFHx4_ASAP7_75t_R + PLACED ( 36000 38980 ) N ;
    - store[0].flop_109 SDFHx4_ASAP7_75t_R + PLACED ( 37000 38980 ) N ;
    - store[0].flop_11 SDFHx4_ASAP7_75t_R + PLACED ( 37000 25750 ) N ;
    - store[0].flop_110 SDFHx4_ASAP7_75t_R + PLACED ( 36000 39250 ) N ;
    - store[0].flop_111 SDFHx4_ASAP7_75t_R + PLACED ( 37000 39250 ) N ;
    - store[0].flop_112 SDFHx4_ASAP7_75t_R + PLACED ( 36000 39520 ) N ;
    - store[0].flop_113 SDFHx4_ASAP7_75t_R + PLACED ( 37000 39520 ) N ;
    - store[0].flop_114 SDFHx4_ASAP7_75t_R + PLACED ( 36000 39790 ) N ;
    - store[0].flop_115 SDFHx4_ASAP7_75t_R + PLACED ( 37000 39790 ) N ;
    - store[0].flop_116 SDFHx4_ASAP7_75t_R + PLACED ( 36000 40060 ) N ;
    - store[0].flop_117 SDFHx4_ASAP7_75t_R + PLACED ( 37000 40060 ) N ;
    - store[0].flop_118 SDFHx4_ASAP7_75t_R + PLACED ( 36000 40330 ) N ;
    - store[0].flop_119 SDFHx4_ASAP7_75t_R + PLACED ( 37000 40330 ) N ;
    - store[0].flop_12 SDFHx4_ASAP7_75t_R + PLACED ( 36000 26020 ) N ;
    - store[0].flop_120 SDFHx4_ASAP7_75t_R + PLACED ( 36000 40600 ) N ;
    - store[0].flop_121 SDFHx4_ASAP7_75t_R + PLACED ( 37000 40600 ) N ;
    - store[0].flop_122 SDFHx4_ASAP7_75t_R + PLACED ( 36000 40870 ) N ;
    - store[0].flop_123 SDFHx4_ASAP7_75t_R + PLACED ( 37000 40870 ) N ;
    - store[0].flop_124 SDFHx4_ASAP7_75t_R + PLACED ( 36000 41140 ) N ;
    - store[0].flop_125 SDFHx4_ASAP7_75t_R + PLACED ( 37000 41140 ) N ;
    - store[0].flop_126 SDFHx4_ASAP7_75t_R + PLACED ( 36000 41410 ) N ;
    - store[0].flop_127 SDFHx4_ASAP7_75t_R + PLACED ( 37000 41410 ) N ;
    - store[0].flop_128 SDFHx4_ASAP7_75t_R + PLACED ( 36000 41680 ) N ;
    - store[0].flop_129 SDFHx4_ASAP7_75t_R + PLACED ( 37000 41680 ) N ;
    - store[0].flop_13 SDFHx4_ASAP7_75t_R + PLACED ( 37000 26020 ) N ;
    - store[0].flop_130 SDFHx4_ASAP7_75t_R + PLACED ( 36000 41950 ) N ;
    - store[0].flop_131 SDFHx4_ASAP7_75t_R + PLACED ( 37000 41950 ) N ;
    - store[0].flop_132 SDFHx4_ASAP7_75t_R + PLACED ( 36000 42220 ) N ;
    - store[0].flop_133 SDFHx4_ASAP7_75t_R + PLACED ( 37000 42220 ) N ;
    - store[0].flop_134 SDFHx4_ASAP7_75t_R + PLACED ( 36000 42490 ) N ;
    - store[0].flop_135 SDFHx4_ASAP7_75t_R + PLACED ( 37000 42490 ) N ;
    - store[0].flop_136 SDFHx4_ASAP7_75t_R + PLACED ( 36000 42760 ) N ;
    - store[0].flop_137 SDFHx4_ASAP7_75t_R + PLACED ( 37000 42760 ) N ;
    - store[0].flop_138 SDFHx4_ASAP7_75t_R + PLACED ( 36000 43030 ) N ;
    - store[0].flop_139 SDFHx4_ASAP7_75t_R + PLACED ( 37000 43030 ) N ;
    - store[0].flop_14 SDFHx4_ASAP7_75t_R + PLACED ( 36000 26290 ) N ;
    - store[0].flop_140 SDFHx4_ASAP7_75t_R + PLACED ( 36000 43300 ) N ;
    - store[0].flop_141 SDFHx4_ASAP7_75t_R + PLACED ( 37000 43300 ) N ;
    - store[0].flop_142 SDFHx4_ASAP7_75t_R + PLACED ( 36000 43570 ) N ;
    - store[0].flop_143 SDFHx4_ASAP7_75t_R + PLACED ( 37000 43570 ) N ;
    - store[0].flop_144 SDFHx4_ASAP7_75t_R + PLACED ( 36000 43840 ) N ;
    - store[0].flop_145 SDFHx4_ASAP7_75t_R + PLACED ( 37000 43840 ) N ;
    - store[0].flop_146 SDFHx4_ASAP7_75t_R + PLACED ( 36000 44110 ) N ;
    - store[0].flop_147 SDFHx4_ASAP7_75t_R + PLACED ( 37000 44110 ) N ;
    - store[0].flop_148 SDFHx4_ASAP7_75t_R + PLACED ( 36000 44380 ) N ;
    - store[0].flop_149 SDFHx4_ASAP7_75t_R + PLACED ( 37000 44380 ) N ;
    - store[0].flop_15 SDFHx4_ASAP7_75t_R + PLACED ( 37000 26290 ) N ;
    - store[0].flop_150 SDFHx4_ASAP7_75t_R + PLACED ( 36000 44650 ) N ;
    - store[0].flop_151 SDFHx4_ASAP7_75t_R + PLACED ( 37000 44650 ) N ;
    - store[0].flop_152 SDFHx4_ASAP7_75t_R + PLACED ( 36000 44920 ) N ;
    - store[0].flop_153 SDFHx4_ASAP7_75t_R + PLACED ( 37000 44920 ) N ;
    - store[0].flop_154 SDFHx4_ASAP7_75t_R + PLACED ( 36000 45190 ) N ;
    - store[0].flop_155 SDFHx4_ASAP7_75t_R + PLACED ( 37000 45190 ) N ;
    - store[0].flop_156 SDFHx4_ASAP7_75t_R + PLACED ( 36000 45460 ) N ;
    - store[0].flop_157 SDFHx4_ASAP7_75t_R + PLACED ( 37000 45460 ) N ;
    - store[0].flop_158 SDFHx4_ASAP7_75t_R + PLACED ( 36000 45730 ) N ;
    - store[0].flop_159 SDFHx4_ASAP7_75t_R + PLACED ( 37000 45730 ) N ;
    - store[0].flop_16 SDFHx4_ASAP7_75t_R + PLACED ( 36000 26560 ) N ;
    - store[0].flop_160 SDFHx4_ASAP7_75t_R + PLACED ( 36000 46000 ) N ;
    - store[0].flop_161 SDFHx4_ASAP7_75t_R + PLACED ( 37000 46000 ) N ;
    - store[0].flop_162 SDFHx4_ASAP7_75t_R + PLACED ( 36000 46270 ) N ;
    - store[0].flop_163 SDFHx4_ASAP7_75t_R + PLACED ( 37000 46270 ) N ;
    - store[0].flop_164 SDFHx4_ASAP7_75t_R + PLACED ( 36000 46540 ) N ;
    - store[0].flop_165 SDFHx4_ASAP7_75t_R + PLACED ( 37000 46540 ) N ;
    - store[0].flop_166 SDFHx4_ASAP7_75t_R + PLACED ( 36000 46810 ) N ;
    - store[0].flop_167 SDFHx4_ASAP7_75t_R + PLACED ( 37000 46810 ) N ;
    - store[0].flop_168 SDFHx4_ASAP7_75t_R + PLACED ( 36000 47080 ) N ;
    - store[0].flop_169 SDFHx4_ASAP7_75t_R + PLACED ( 37000 47080 ) N ;
    - store[0].flop_17 SDFHx4_ASAP7_75t_R + PLACED ( 37000 26560 ) N ;
    - store[0].flop_170 SDFHx4_ASAP7_75t_R + PLACED ( 36000 47350 ) N ;
    - store[0].flop_171 SDFHx4_ASAP7_75t_R + PLACED ( 37000 47350 ) N ;
    - store[0].flop_172 SDFHx4_ASAP7_75t_R + PLACED ( 36000 47620 ) N ;
    - store[0].flop_173 SDFHx4_ASAP7_75t_R + PLACED ( 37000 47620 ) N ;
    - store[0].flop_174 SDFHx4_ASAP7_75t_R + PLACED ( 36000 47890 ) N ;
    - store[0].flop_175 SDFHx4_ASAP7_75t_R + PLACED ( 37000 47890 ) N ;
    - store[0].flop_176 SDFHx4_ASAP7_75t_R + PLACED ( 36000 48160 ) N ;
    - store[0].flop_177 SDFHx4_ASAP7_75t_R + PLACED ( 37000 48160 ) N ;
    - store[0].flop_178 SDFHx4_ASAP7_75t_R + PLACED ( 36000 48430 ) N ;
    - store[0].flop_179 SDFHx4_ASAP7_75t_R + PLACED ( 37000 48430 ) N ;
    - store[0].flop_18 SDFHx4_ASAP7_75t_R + PLACED ( 36000 26830 ) N ;
    - store[0].flop_180 SDFHx4_ASAP7_75t_R + PLACED ( 36000 48700 ) N ;
    - store[0].flop_181 SDFHx4_ASAP7_75t_R + PLACED ( 37000 48700 ) N ;
    - store[0].flop_182 SDFHx4_ASAP7_75t_R + PLACED ( 36000 48970 ) N ;
    - store[0].flop_183 SDFHx4_ASAP7_75t_R + PLACED ( 37000 48970 ) N ;
    - store[0].flop_184 SDFHx4_ASAP7_75t_R + PLACED ( 36000 49240 ) N ;
    - store[0].flop_185 SDFHx4_ASAP7_75t_R + PLACED ( 37000 49240 ) N ;
    - store[0].flop_186 SDFHx4_ASAP7_75t_R + PLACED ( 36000 49510 ) N ;
    - store[0].flop_187 SDFHx4_ASAP7_75t_R + PLACED ( 37000 49510 ) N ;
    - store[0].flop_188 SDFHx4_ASAP7_75t_R + PLACED ( 36000 49780 ) N ;
    - store[0].flop_189 SDFHx4_ASAP7_75t_R + PLACED ( 37000 49780 ) N ;
    - store[0].flop_19 SDFHx4_ASAP7_75t_R + PLACED ( 37000 26830 ) N ;
    - store[0].flop_190 SDFHx4_ASAP7_75t_R + PLACED ( 36000 50050 ) N ;
    - store[0].flop_191 SDFHx4_ASAP7_75t_R + PLACED ( 37000 50050 ) N ;
    - store[0].flop_192 SDFHx4_ASAP7_75t_R + PLACED ( 36000 50320 ) N ;
    - store[0].flop_193 SDFHx4_ASAP7_75t_R + PLACED ( 37000 50320 ) N ;
    - store[0].flop_194 SDFHx4_ASAP7_75t_R + PLACED ( 36000 50590 ) N ;
    - store[0].flop_195 SDFHx4_ASAP7_75t_R + PLACED ( 37000 50590 ) N ;
    - store[0].flop_196 SDFHx4_ASAP7_75t_R + PLACED ( 36000 50860 ) N ;
    - store[0].flop_197 SDFHx4_ASAP7_75t_R + PLACED ( 37000 50860 ) N ;
    - store[0].flop_198 SDFHx4_ASAP7_75t_R + PLACED ( 36000 51130 ) N ;
    - store[0].flop_199 SDFHx4_ASAP7_75t_R + PLACED ( 37000 51130 ) N ;
    - store[0].flop_2 SDFHx4_ASAP7_75t_R + PLACED ( 36000 24670 ) N ;
    - store[0].flop_20 SDFHx4_ASAP7_75t_R + PLACED ( 36000 27100 ) N ;
    - store[0].flop_200 SDFHx4_ASAP7_75t_R + PLACED ( 36000 51400 ) N ;
    - store[0].flop_201 SDFHx4_ASAP7_75t_R + PLACED ( 37000 51400 ) N ;
    - store[0].flop_202 SDFHx4_ASAP7_75t_R + PLACED ( 36000 51670 ) N ;
    - store[0].flop_203 SDFHx4_ASAP7_75t_R + PLACED ( 37000 51670 ) N ;
    - store[0].flop_204 SDFHx4_ASAP7_75t_R + PLACED ( 36000 51940 ) N ;
    - store[0].flop_205 SDFHx4_ASAP7_75t_R + PLACED ( 37000 51940 ) N ;
    - store[0].flop_206 SDFHx4_ASAP7_75t_R + PLACED ( 36000 52210 ) N ;
    - store[0].flop_207 SDFHx4_ASAP7_75t_R + PLACED ( 37000 52210 ) N ;
    - store[0].flop_208 SDFHx4_ASAP7_75t_R + PLACED ( 36000 52480 ) N ;
    - store[0].flop_209 SDFHx4_ASAP7_75t_R + PLACED ( 37000 52480 ) N ;
    - store[0].flop_21 SDFHx4_ASAP7_75t_R + PLACED ( 37000 27100 ) N ;
    - store[0].flop_210 SDFHx4_ASAP7_75t_R + PLACED ( 36000 52750 ) N ;
    - store[0].flop_211 SDFHx4_ASAP7_75t_R + PLACED ( 37000 52750 ) N ;
    - store[0].flop_212 SDFHx4_ASAP7_75t_R + PLACED ( 36000 53020 ) N ;
    - store[0].flop_213 SDFHx4_ASAP7_75t_R + PLACED ( 37000 53020 ) N ;
    - store[0].flop_214 SDFHx4_ASAP7_75t_R + PLACED ( 36000 53290 ) N ;
    - store[0].flop_215 SDFHx4_ASAP7_75t_R + PLACED ( 37000 53290 ) N ;
    - store[0].flop_216 SDFHx4_ASAP7_75t_R + PLACED ( 36000 53560 ) N ;
    - store[0].flop_217 SDFHx4_ASAP7_75t_R + PLACED ( 37000 53560 ) N ;
    - store[0].flop_218 SDFHx4_ASAP7_75t_R + PLACED ( 36000 53830 ) N ;
    - store[0].flop_219 SDFHx4_ASAP7_75t_R + PLACED ( 37000 53830 ) N ;
    - store[0].flop_22 SDFHx4_ASAP7_75t_R + PLACED ( 36000 27370 ) N ;
    - store[0].flop_220 SDFHx4_ASAP7_75t_R + PLACED ( 36000 54100 ) N ;
    - store[0].flop_221 SDFHx4_ASAP7_75t_R + PLACED ( 37000 54100 ) N ;
    - store[0].flop_222 SDFHx4_ASAP7_75t_R + PLACED ( 36000 54370 ) N ;
    - store[0].flop_223 SDFHx4_ASAP7_75t_R + PLACED ( 37000 54370 ) N ;
    - store[0].flop_224 SDFHx4_ASAP7_75t_R + PLACED ( 36000 54640 ) N ;
    - store[0].flop_225 SDFHx4_ASAP7_75t_R + PLACED ( 37000 54640 ) N ;
    - store[0].flop_226 SDFHx4_ASAP7_75t_R + PLACED ( 36000 54910 ) N ;
    - store[0].flop_227 SDFHx4_ASAP7_75t_R + PLACED ( 37000 54910 ) N ;
    - store[0].flop_228 SDFHx4_ASAP7_75t_R + PLACED ( 36000 55180 ) N ;
    - store[0].flop_229 SDFHx4_ASAP7_75t_R + PLACED ( 37000 55180 ) N ;
    - store[0].flop_23 SDFHx4_ASAP7_75t_R + PLACED ( 37000 27370 ) N ;
    - store[0].flop_230 SDFHx4_ASAP7_75t_R + PLACED ( 36000 55450 ) N ;
    - store[0].flop_231 SDFHx4_ASAP7_75t_R + PLACED ( 37000 55450 ) N ;
    - store[0].flop_232 SDFHx4_ASAP7_75t_R + PLACED ( 36000 55720 ) N ;
    - store[0].flop_233 SDFHx4_ASAP7_75t_R + PLACED ( 37000 55720 ) N ;
    - store[0].flop_234 SDFHx4_ASAP7_75t_R + PLACED ( 36000 55990 ) N ;
    - store[0].flop_235 SDFHx4_ASAP7_75t_R + PLACED ( 37000 55990 ) N ;
    - store[0].flop_236 SDFHx4_ASAP7_75t_R + PLACED ( 36000 56260 ) N ;
    - store[0].flop_237 SDFHx4_ASAP7_75t_R + PLACED ( 37000 56260 ) N ;
    - store[0].flop_238 SDFHx4_ASAP7_75t_R + PLACED ( 36000 56530 ) N ;
    - store[0].flop_239 SDFHx4_ASAP7_75t_R + PLACED ( 37000 56530 ) N ;
    - store[0].flop_24 SDFHx4_ASAP7_75t_R + PLACED ( 36000 27640 ) N ;
    - store[0].flop_25 SDFHx4_ASAP7_75t_R + PLACED ( 37000 27640 ) N ;
    - store[0].flop_26 SDFHx4_ASAP7_75t_R + PLACED ( 36000 27910 ) N ;
    - store[0].flop_27 SDFHx4_ASAP7_75t_R + PLACED ( 37000 27910 ) N ;
    - store[0].flop_28 SDFHx4_ASAP7_75t_R + PLACED ( 36000 28180 ) N ;
    - store[0].flop_29 SDFHx4_ASAP7_75t_R + PLACED ( 37000 28180 ) N ;
    - store[0].flop_3 SDFHx4_ASAP7_75t_R + PLACED ( 37000 24670 ) N ;
    - store[0].flop_30 SDFHx4_ASAP7_75t_R + PLACED ( 36000 28450 ) N ;
    - store[0].flop_31 SDFHx4_ASAP7_75t_R + PLACED ( 37000 28450 ) N ;
    - store[0].flop_32 SDFHx4_ASAP7_75t_R + PLACED ( 36000 28720 ) N ;
    - store[0].flop_33 SDFHx4_ASAP7_75t_R + PLACED ( 37000 28720 ) N ;
    - store[0].flop_34 SDFHx4_ASAP7_75t_R + PLACED ( 36000 28990 ) N ;
    - store[0].flop_35 SDFHx4_ASAP7_75t_R + PLACED ( 37000 28990 ) N ;
    - store[0].flop_36 SDFHx4_ASAP7_75t_R + PLACED ( 36000 29260 ) N ;
    - store[0].flop_37 SDFHx4_ASAP7_75t_R + PLACED ( 37000 29260 ) N ;
    - store[0].flop_38 SDFHx4_ASAP7_75t_R + PLACED ( 36000 29530 ) N ;
    - store[0].flop_39 SDFHx4_ASAP7_75t_R + PLACED ( 37000 29530 ) N ;
    - store[0].flop_4 SDFHx4_ASAP7_75t_R + PLACED ( 36000 24940 ) N ;
    - store[0].flop_40 SDFHx4_ASAP7_75t_R + PLACED ( 36000 29800 ) N ;
    - store[0].flop_41 SDFHx4_ASAP7_75t_R + PLACED ( 37000 29800 ) N ;
    - store[0].flop_42 SDFHx4_ASAP7_75t_R + PLACED ( 36000 30070 ) N ;
    - store[0].flop_43 SDFHx4_ASAP7_75t_R + PLACED ( 37000 30070 ) N ;
    - store[0].flop_44 SDFHx4_ASAP7_75t_R + PLACED ( 36000 30340 ) N ;
    - store[0].flop_45 SDFHx4_ASAP7_75t_R + PLACED ( 37000 30340 ) N ;
    - store[0].flop_46 SDFHx4_ASAP7_75t_R + PLACED ( 36000 30610 ) N ;
    - store[0].flop_47 SDFHx4_ASAP7_75t_R + PLACED ( 37000 30610 ) N ;
    - store[0].flop_48 SDFHx4_ASAP7_75t_R + PLACED ( 36000 30880 ) N ;
    - store[0].flop_49 SDFHx4_ASAP7_75t_R + PLACED ( 37000 30880 ) N ;
    - store[0].flop_5 SDFHx4_ASAP7_75t_R + PLACED ( 37000 24940 ) N ;
    - store[0].flop_50 SDFHx4_ASAP7_75t_R + PLACED ( 36000 31150 ) N ;
    - store[0].flop_51 SDFHx4_ASAP7_75t_R + PLACED ( 37000 31150 ) N ;
    - store[0].flop_52 SDFHx4_ASAP7_75t_R + PLACED ( 36000 31420 ) N ;
    - store[0].flop_53 SDFHx4_ASAP7_75t_R + PLACED ( 37000 31420 ) N ;
    - store[0].flop_54 SDFHx4_ASAP7_75t_R + PLACED ( 36000 31690 ) N ;
    - store[0].flop_55 SDFHx4_ASAP7_75t_R + PLACED ( 37000 31690 ) N ;
    - store[0].flop_56 SDFHx4_ASAP7_75t_R + PLACED ( 36000 31960 ) N ;
    - store[0].flop_57 SDFHx4_ASAP7_75t_R + PLACED ( 37000 31960 ) N ;
    - store[0].flop_58 SDFHx4_ASAP7_75t_R + PLACED ( 36000 32230 ) N ;
    - store[0].flop_59 SDFHx4_ASAP7_75t_R + PLACED ( 37000 32230 ) N ;
    - store[0].flop_6 SDFHx4_ASAP7_75t_R + PLACED ( 36000 25210 ) N ;
    - store[0].flop_60 SDFHx4_ASAP7_75t_R + PLACED ( 36000 32500 ) N ;
    - store[0].flop_61 SDFHx4_ASAP7_75t_R + PLACED ( 37000 32500 ) N ;
    - store[0].flop_62 SDFHx4_ASAP7_75t_R + PLACED ( 36000 32770 ) N ;
    - store[0].flop_63 SDFHx4_ASAP7_75t_R + PLACED ( 37000 32770 ) N ;
    - store[0].flop_64 SDFHx4_ASAP7_75t_R + PLACED ( 36000 33040 ) N ;
    - store[0].flop_65 SDFHx4_ASAP7_75t_R + PLACED ( 37000 33040 ) N ;
    - store[0].flop_66 SDFHx4_ASAP7_75t_R + PLACED ( 36000 33310 ) N ;
    - store[0].flop_67 SDFHx4_ASAP7_75t_R + PLACED ( 37000 33310 ) N ;
    - store[0].flop_68 SDFHx4_ASAP7_75t_R + PLACED ( 36000 33580 ) N ;
    - store[0].flop_69 SDFHx4_ASAP7_75t_R + PLACED ( 37000 33580 ) N ;
    - store[0].flop_7 SDFHx4_ASAP7_75t_R + PLACED ( 37000 25210 ) N ;
    - store[0].flop_70 SDFHx4_ASAP7_75t_R + PLACED ( 36000 33850 ) N ;
    - store[0].flop_71 SDFHx4_ASAP7_75t_R + PLACED ( 37000 33850 ) N ;
    - store[0].flop_72 SDFHx4_ASAP7_75t_R + PLACED ( 36000 34120 ) N ;
    - store[0].flop_73 SDFHx4_ASAP7_75t_R + PLACED ( 37000 34120 ) N ;
    - store[0].flop_74 SDFHx4_ASAP7_75t_R + PLACED ( 36000 34390 ) N ;
    - store[0].flop_75 SDFHx4_ASAP7_75t_R + PLACED ( 37000 34390 ) N ;
    - store[0].flop_76 SDFHx4_ASAP7_75t_R + PLACED ( 36000 34660 ) N ;
    - store[0].flop_77 SDFHx4_ASAP7_75t_R + PLACED ( 37000 34660 ) N ;
    - store[0].flop_78 SDFHx4_ASAP7_75t_R + PLACED ( 36000 34930 ) N ;
    - store[0].flop_79 SDFHx4_ASAP7_75t_R + PLACED ( 37000 34930 ) N ;
    - store[0].flop_8 SDFHx4_ASAP7_75t_R + PLACED ( 36000 25480 ) N ;
    - store[0].flop_80 SDFHx4_ASAP7_75t_R + PLACED ( 36000 35200 ) N ;
    - store[0].flop_81 SDFHx4_ASAP7_75t_R + PLACED ( 37000 35200 ) N ;
    - store[0].flop_82 SDFHx4_ASAP7_75t_R + PLACED ( 36000 35470 ) N ;
    - store[0].flop_83 SDFHx4_ASAP7_75t_R + PLACED ( 37000 35470 ) N ;
    - store[0].flop_84 SDFHx4_ASAP7_75t_R + PLACED ( 36000 35740 ) N ;
    - store[0].flop_85 SDFHx4_ASAP7_75t_R + PLACED ( 37000 35740 ) N ;
    - store[0].flop_86 SDFHx4_ASAP7_75t_R + PLACED ( 36000 36010 ) N ;
    - store[0].flop_87 SDFHx4_ASAP7_75t_R + PLACED ( 37000 36010 ) N ;
    - store[0].flop_88 SDFHx4_ASAP7_75t_R + PLACED ( 36000 36280 ) N ;
    - store[0].flop_89 SDFHx4_ASAP7_75t_R + PLACED ( 37000 36280 ) N ;
    - store[0].flop_9 SDFHx4_ASAP7_75t_R + PLACED ( 37000 25480 ) N ;
    - store[0].flop_90 SDFHx4_ASAP7_75t_R + PLACED ( 36000 36550 ) N ;
    - store[0].flop_91 SDFHx4_ASAP7_75t_R + PLACED ( 37000 36550 ) N ;
    - store[0].flop_92 SDFHx4_ASAP7_75t_R + PLACED ( 36000 36820 ) N ;
    - store[0].flop_93 SDFHx4_ASAP7_75t_R + PLACED ( 37000 36820 ) N ;
    - store[0].flop_94 SDFHx4_ASAP7_75t_R + PLACED ( 36000 37090 ) N ;
    - store[0].flop_95 SDFHx4_ASAP7_75t_R + PLACED ( 37000 37090 ) N ;
    - store[0].flop_96 SDFHx4_ASAP7_75t_R + PLACED ( 36000 37360 ) N ;
    - store[0].flop_97 SDFHx4_ASAP7_75t_R + PLACED ( 37000 37360 ) N ;
    - store[0].flop_98 SDFHx4_ASAP7_75t_R + PLACED ( 36000 37630 ) N ;
    - store[0].flop_99 SDFHx4_ASAP7_75t_R + PLACED ( 37000 37630 ) N ;
    - store[0].ram fakeregfile_128x64 + FIXED ( 40000 24400 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - a ( PIN a ) + USE SIGNAL ;
    - y ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
