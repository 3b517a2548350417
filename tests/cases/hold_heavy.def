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
COMPONENTS 29 ;
    - delay_0 HB1xp67_ASAP7_75t_R + PLACED ( 3500 2430 ) N ;
    - delay_1 HB1xp67_ASAP7_75t_R + PLACED ( 5000 2430 ) N ;
    - delay_2 HB1xp67_ASAP7_75t_R + PLACED ( 6500 2430 ) N ;
    - delay_3 HB1xp67_ASAP7_75t_R + PLACED ( 8000 2430 ) N ;
    - hold0 BUFx2_ASAP7_75t_R + PLACED ( 9500 2430 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 11000 2430 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 12500 2430 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 14000 2430 ) N ;
    - logic_0 NAND2x1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - logic_1 NAND2x1_ASAP7_75t_R + PLACED ( 3500 2160 ) N ;
    - logic_10 NAND2x1_ASAP7_75t_R + PLACED ( 17000 2160 ) N ;
    - logic_11 NAND2x1_ASAP7_75t_R + PLACED ( 18500 2160 ) N ;
    - logic_12 NAND2x1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - logic_13 NAND2x1_ASAP7_75t_R + PLACED ( 21500 2160 ) N ;
    - logic_14 NAND2x1_ASAP7_75t_R + PLACED ( 23000 2160 ) N ;
    - logic_15 NAND2x1_ASAP7_75t_R + PLACED ( 24500 2160 ) N ;
    - logic_16 NAND2x1_ASAP7_75t_R + PLACED ( 26000 2160 ) N ;
    - logic_17 NAND2x1_ASAP7_75t_R + PLACED ( 27500 2160 ) N ;
    - logic_18 NAND2x1_ASAP7_75t_R + PLACED ( 29000 2160 ) N ;
    - logic_19 NAND2x1_ASAP7_75t_R + PLACED ( 2000 2430 ) N ;
    - logic_2 NAND2x1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - logic_3 NAND2x1_ASAP7_75t_R + PLACED ( 6500 2160 ) N ;
    - logic_4 NAND2x1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - logic_5 NAND2x1_ASAP7_75t_R + PLACED ( 9500 2160 ) N ;
    - logic_6 NAND2x1_ASAP7_75t_R + PLACED ( 11000 2160 ) N ;
    - logic_7 NAND2x1_ASAP7_75t_R + PLACED ( 12500 2160 ) N ;
    - logic_8 NAND2x1_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
    - logic_9 NAND2x1_ASAP7_75t_R + PLACED ( 15500 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 15500 2430 ) N ;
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
