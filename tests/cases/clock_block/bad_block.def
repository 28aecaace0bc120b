# Written by make_case.tcl from bad_block.v
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 64800 ) ;
ROW ROW_0 asap7sc7p5t 5400 5400 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 5400 5670 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 5400 5940 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 5400 6210 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 5400 6480 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 5400 6750 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 5400 7020 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 5400 7290 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 5400 7560 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 5400 7830 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 5400 8100 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 5400 8370 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 5400 8640 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 5400 8910 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 5400 9180 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 5400 9450 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 5400 9720 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 5400 9990 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 5400 10260 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 5400 10530 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 5400 10800 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 5400 11070 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 5400 11340 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 5400 11610 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 5400 11880 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 5400 12150 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 5400 12420 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 5400 12690 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 5400 12960 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 5400 13230 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 5400 13500 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 5400 13770 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 5400 14040 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 5400 14310 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 5400 14580 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 5400 14850 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 5400 15120 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 5400 15390 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 5400 15660 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 5400 15930 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 5400 16200 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 5400 16470 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 5400 16740 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 5400 17010 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 5400 17280 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 5400 17550 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 5400 17820 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 5400 18090 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 5400 18360 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 5400 18630 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 5400 18900 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 5400 19170 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 5400 19440 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 5400 19710 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 5400 19980 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 5400 20250 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 5400 20520 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 5400 20790 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 5400 21060 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 5400 21330 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 5400 21600 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 5400 21870 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 5400 22140 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 5400 22410 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 5400 22680 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 5400 22950 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 5400 23220 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 5400 23490 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 5400 23760 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 5400 24030 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 5400 24300 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 5400 24570 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 5400 24840 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 5400 25110 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 5400 25380 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 5400 25650 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 5400 25920 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 5400 26190 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 5400 26460 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 5400 26730 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 5400 27000 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 5400 27270 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 5400 27540 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 5400 27810 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 5400 28080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 5400 28350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 5400 28620 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 5400 28890 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 5400 29160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 5400 29430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 5400 29700 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 5400 29970 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 5400 30240 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 5400 30510 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 5400 30780 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 5400 31050 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 5400 31320 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 5400 31590 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 5400 31860 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 5400 32130 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 5400 32400 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 5400 32670 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 5400 32940 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 5400 33210 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 5400 33480 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 5400 33750 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 5400 34020 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 5400 34290 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 5400 34560 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 5400 34830 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 5400 35100 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 5400 35370 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 5400 35640 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 5400 35910 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 5400 36180 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 5400 36450 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 5400 36720 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 5400 36990 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 5400 37260 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 5400 37530 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 5400 37800 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 5400 38070 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 5400 38340 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 5400 38610 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 5400 38880 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 5400 39150 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 5400 39420 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 5400 39690 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 5400 39960 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 5400 40230 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 5400 40500 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 5400 40770 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 5400 41040 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 5400 41310 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 5400 41580 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 5400 41850 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 5400 42120 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 5400 42390 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 5400 42660 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 5400 42930 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 5400 43200 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 5400 43470 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 5400 43740 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 5400 44010 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 5400 44280 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 5400 44550 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 5400 44820 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 5400 45090 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 5400 45360 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 5400 45630 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 5400 45900 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 5400 46170 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 5400 46440 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 5400 46710 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 5400 46980 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 5400 47250 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 5400 47520 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 5400 47790 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 5400 48060 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 5400 48330 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 5400 48600 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 5400 48870 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 5400 49140 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 5400 49410 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 5400 49680 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 5400 49950 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 5400 50220 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 5400 50490 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 5400 50760 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 5400 51030 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 5400 51300 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 5400 51570 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 5400 51840 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 5400 52110 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 5400 52380 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 5400 52650 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 5400 52920 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 5400 53190 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 5400 53460 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 5400 53730 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 5400 54000 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 5400 54270 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 5400 54540 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 5400 54810 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 5400 55080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 5400 55350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 5400 55620 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 5400 55890 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 5400 56160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 5400 56430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 5400 56700 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 5400 56970 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 5400 57240 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 5400 57510 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 5400 57780 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 5400 58050 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 5400 58320 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 5400 58590 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 5400 58860 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 5400 59130 FS DO 1000 BY 1 STEP 54 0 ;
TRACKS X 116 DO 809 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 809 STEP 80 LAYER Pad ;
TRACKS X 116 DO 809 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 809 STEP 80 LAYER M9 ;
TRACKS X 116 DO 809 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 809 STEP 80 LAYER M8 ;
TRACKS X 16 DO 1013 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 1013 STEP 64 LAYER M7 ;
TRACKS X 60 DO 1349 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 1013 STEP 64 LAYER M6 ;
TRACKS X 12 DO 1350 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1350 STEP 48 LAYER M5 ;
TRACKS X 45 DO 1799 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 1350 STEP 48 LAYER M4 ;
TRACKS X 9 DO 1800 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 1800 STEP 36 LAYER M3 ;
TRACKS X 9 DO 1800 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1800 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1800 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1800 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1800 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1800 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1800 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 240 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 240 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 240 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 240 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 240 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 240 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 239 STEP 270 LAYER M2 ;
TRACKS X 9 DO 1800 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 1800 STEP 36 LAYER M1 ;
COMPONENTS 20 ;
    - delay_0 BUFx2_ASAP7_75t_SL + PLACED ( 5400 29700 ) N ;
    - delay_1 BUFx2_ASAP7_75t_SL + PLACED ( 8640 29700 ) N ;
    - delay_10 BUFx2_ASAP7_75t_SL + PLACED ( 37800 29700 ) N ;
    - delay_11 BUFx2_ASAP7_75t_SL + PLACED ( 41040 29700 ) N ;
    - delay_12 BUFx2_ASAP7_75t_SL + PLACED ( 44280 29700 ) N ;
    - delay_13 BUFx2_ASAP7_75t_SL + PLACED ( 47520 29700 ) N ;
    - delay_14 BUFx2_ASAP7_75t_SL + PLACED ( 50760 29700 ) N ;
    - delay_15 BUFx2_ASAP7_75t_SL + PLACED ( 54000 29700 ) N ;
    - delay_2 BUFx2_ASAP7_75t_SL + PLACED ( 11880 29700 ) N ;
    - delay_3 BUFx2_ASAP7_75t_SL + PLACED ( 15120 29700 ) N ;
    - delay_4 BUFx2_ASAP7_75t_SL + PLACED ( 18360 29700 ) N ;
    - delay_5 BUFx2_ASAP7_75t_SL + PLACED ( 21600 29700 ) N ;
    - delay_6 BUFx2_ASAP7_75t_SL + PLACED ( 24840 29700 ) N ;
    - delay_7 BUFx2_ASAP7_75t_SL + PLACED ( 28080 29700 ) N ;
    - delay_8 BUFx2_ASAP7_75t_SL + PLACED ( 31320 29700 ) N ;
    - delay_9 BUFx2_ASAP7_75t_SL + PLACED ( 34560 29700 ) N ;
    - far_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 54000 56700 ) N ;
    - late_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 56160 29700 ) N ;
    - near_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 5400 5400 ) N ;
    - output_inverter INVx1_ASAP7_75t_SL + PLACED ( 30240 56700 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 32364 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 32460 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 64758 32364 ) N ;
END PINS
NETS 22 ;
    - clk ( PIN clk ) ( near_flop CLK ) ( far_flop CLK ) ( delay_0 A ) + USE SIGNAL ;
    - clk_1 ( delay_1 A ) ( delay_0 Y ) + USE SIGNAL ;
    - clk_10 ( delay_9 Y ) ( delay_10 A ) + USE SIGNAL ;
    - clk_11 ( delay_11 A ) ( delay_10 Y ) + USE SIGNAL ;
    - clk_12 ( delay_12 A ) ( delay_11 Y ) + USE SIGNAL ;
    - clk_13 ( delay_13 A ) ( delay_12 Y ) + USE SIGNAL ;
    - clk_14 ( delay_14 A ) ( delay_13 Y ) + USE SIGNAL ;
    - clk_15 ( delay_15 A ) ( delay_14 Y ) + USE SIGNAL ;
    - clk_16 ( late_flop CLK ) ( delay_15 Y ) + USE SIGNAL ;
    - clk_2 ( delay_2 A ) ( delay_1 Y ) + USE SIGNAL ;
    - clk_3 ( delay_3 A ) ( delay_2 Y ) + USE SIGNAL ;
    - clk_4 ( delay_4 A ) ( delay_3 Y ) + USE SIGNAL ;
    - clk_5 ( delay_5 A ) ( delay_4 Y ) + USE SIGNAL ;
    - clk_6 ( delay_6 A ) ( delay_5 Y ) + USE SIGNAL ;
    - clk_7 ( delay_7 A ) ( delay_6 Y ) + USE SIGNAL ;
    - clk_8 ( delay_8 A ) ( delay_7 Y ) + USE SIGNAL ;
    - clk_9 ( delay_9 A ) ( delay_8 Y ) + USE SIGNAL ;
    - d ( PIN d ) ( late_flop D ) + USE SIGNAL ;
    - q ( PIN q ) ( output_inverter Y ) + USE SIGNAL ;
    - q0 ( near_flop D ) ( late_flop QN ) + USE SIGNAL ;
    - q1 ( near_flop QN ) ( far_flop D ) + USE SIGNAL ;
    - q2 ( output_inverter A ) ( far_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
