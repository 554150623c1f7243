VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre_partition ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 108000 88020 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 29970 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30240 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 30510 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 30780 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 31050 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 31320 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 31590 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 31860 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 32130 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 32400 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 0 32670 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 0 32940 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 0 33210 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 0 33480 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 0 33750 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 0 34020 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 0 34290 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 0 34560 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 0 34830 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 0 35100 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 0 35370 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 0 35640 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 0 35910 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 0 36180 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 0 36450 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 0 36720 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 0 36990 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 0 37260 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 0 37530 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 0 37800 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 0 38070 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 0 38340 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 0 38610 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 0 38880 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 0 39150 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 0 39420 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 0 39690 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 0 39960 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 0 40230 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 0 40500 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 0 40770 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 0 41040 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 0 41310 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 0 41580 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 0 41850 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 0 42120 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 0 42390 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 0 42660 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 0 42930 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 0 43200 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 0 43470 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 0 43740 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 0 44010 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 0 44280 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 0 44550 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 0 44820 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 0 45090 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 0 45360 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 0 45630 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 0 45900 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 0 46170 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 0 46440 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 0 46710 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 0 46980 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 0 47250 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 0 47520 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 0 47790 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 0 48060 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 0 48330 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 0 48600 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 0 48870 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 0 49140 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 0 49410 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 0 49680 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 0 49950 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 0 50220 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 0 50490 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 0 50760 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 0 51030 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 0 51300 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 0 51570 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 0 51840 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 0 52110 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 0 52380 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 0 52650 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 0 52920 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 0 53190 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 0 53460 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 0 53730 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 0 54000 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 0 54270 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 0 54540 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 0 54810 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 0 55080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 0 55350 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 0 55620 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 0 55890 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 0 56160 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 0 56430 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 0 56700 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 0 56970 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 0 57240 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 0 57510 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 0 57780 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 0 58050 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 0 58320 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 0 58590 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 0 58860 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 0 59130 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 0 59400 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 0 59670 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 0 59940 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 0 60210 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 0 60480 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 0 60750 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 0 61020 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 0 61290 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 0 61560 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 0 61830 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 0 62100 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 0 62370 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 0 62640 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 0 62910 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 0 63180 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 0 63450 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 0 63720 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 0 63990 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 0 64260 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 0 64530 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 0 64800 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 0 65070 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 0 65340 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 0 65610 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 0 65880 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 0 66150 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 0 66420 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 0 66690 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 0 66960 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 0 67230 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 0 67500 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 0 67770 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 0 68040 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 0 68310 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 0 68580 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 0 68850 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 0 69120 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 0 69390 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 0 69660 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 0 69930 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 0 70200 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 0 70470 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 0 70740 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 0 71010 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 0 71280 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 0 71550 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 0 71820 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 0 72090 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 0 72360 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 0 72630 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 0 72900 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 0 73170 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 0 73440 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 0 73710 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 0 73980 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 0 74250 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 0 74520 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 0 74790 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 0 75060 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 0 75330 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 0 75600 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 0 75870 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 0 76140 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 0 76410 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 0 76680 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 0 76950 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 0 77220 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 0 77490 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 0 77760 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 0 78030 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 0 78300 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 0 78570 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 0 78840 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 0 79110 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 0 79380 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 0 79650 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 0 79920 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 0 80190 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 0 80460 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 0 80730 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 0 81000 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 0 81270 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 0 81540 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 0 81810 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 0 82080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 0 82350 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 0 82620 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 0 82890 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 0 83160 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 0 83430 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 0 83700 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 0 83970 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 0 84240 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 0 84510 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 0 84780 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 0 85050 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 0 85320 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 0 85590 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 0 85860 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 0 86130 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 0 86400 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 0 86670 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 0 86940 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 0 87210 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 0 87480 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 0 87750 FS DO 2000 BY 1 STEP 54 0 ;

COMPONENTS 114 ;
    - u_engine/u_node_bank0/u_macro fakeram_256x64 + FIXED ( 0 46020 ) FN ;
    - u_engine/u_node_bank1/u_macro fakeram_256x64 + FIXED ( 31536 46020 ) N ;
    - u_engine/u_group_table/u_macro fakeram7_256x32 + FIXED ( 0 0 ) FN ;
    - u_window/u_window_ram0/u_macro fakeregfile_128x64 + FIXED ( 69768 54420 ) N ;
    - u_window/u_window_ram1/u_macro fakeregfile_128x64 + FIXED ( 78128 54420 ) FN ;
    - bulk_0 BULKx40 + PLACED ( 18000 2700 ) N ;
    - bulk_1 BULKx40 + PLACED ( 28800 2700 ) N ;
    - bulk_2 BULKx40 + PLACED ( 39600 2700 ) N ;
    - bulk_3 BULKx40 + PLACED ( 50400 2700 ) N ;
    - bulk_4 BULKx40 + PLACED ( 61200 2700 ) N ;
    - bulk_5 BULKx40 + PLACED ( 72000 2700 ) N ;
    - bulk_6 BULKx40 + PLACED ( 82800 2700 ) N ;
    - bulk_7 BULKx40 + PLACED ( 18000 5400 ) N ;
    - bulk_8 BULKx40 + PLACED ( 28800 5400 ) N ;
    - bulk_9 BULKx40 + PLACED ( 39600 5400 ) N ;
    - bulk_10 BULKx40 + PLACED ( 50400 5400 ) N ;
    - bulk_11 BULKx40 + PLACED ( 61200 5400 ) N ;
    - bulk_12 BULKx40 + PLACED ( 72000 5400 ) N ;
    - bulk_13 BULKx40 + PLACED ( 82800 5400 ) N ;
    - bulk_14 BULKx40 + PLACED ( 18000 8100 ) N ;
    - bulk_15 BULKx40 + PLACED ( 28800 8100 ) N ;
    - bulk_16 BULKx40 + PLACED ( 39600 8100 ) N ;
    - bulk_17 BULKx40 + PLACED ( 50400 8100 ) N ;
    - bulk_18 BULKx40 + PLACED ( 61200 8100 ) N ;
    - bulk_19 BULKx40 + PLACED ( 72000 8100 ) N ;
    - bulk_20 BULKx40 + PLACED ( 82800 8100 ) N ;
    - bulk_21 BULKx40 + PLACED ( 18000 10800 ) N ;
    - bulk_22 BULKx40 + PLACED ( 28800 10800 ) N ;
    - bulk_23 BULKx40 + PLACED ( 39600 10800 ) N ;
    - bulk_24 BULKx40 + PLACED ( 50400 10800 ) N ;
    - bulk_25 BULKx40 + PLACED ( 61200 10800 ) N ;
    - bulk_26 BULKx40 + PLACED ( 72000 10800 ) N ;
    - bulk_27 BULKx40 + PLACED ( 82800 10800 ) N ;
    - bulk_28 BULKx40 + PLACED ( 18000 13500 ) N ;
    - bulk_29 BULKx40 + PLACED ( 28800 13500 ) N ;
    - bulk_30 BULKx40 + PLACED ( 39600 13500 ) N ;
    - bulk_31 BULKx40 + PLACED ( 50400 13500 ) N ;
    - bulk_32 BULKx40 + PLACED ( 61200 13500 ) N ;
    - bulk_33 BULKx40 + PLACED ( 72000 13500 ) N ;
    - bulk_34 BULKx40 + PLACED ( 82800 13500 ) N ;
    - bulk_35 BULKx40 + PLACED ( 18000 16200 ) N ;
    - bulk_36 BULKx40 + PLACED ( 28800 16200 ) N ;
    - bulk_37 BULKx40 + PLACED ( 39600 16200 ) N ;
    - bulk_38 BULKx40 + PLACED ( 50400 16200 ) N ;
    - bulk_39 BULKx40 + PLACED ( 61200 16200 ) N ;
    - bulk_40 BULKx40 + PLACED ( 72000 16200 ) N ;
    - bulk_41 BULKx40 + PLACED ( 82800 16200 ) N ;
    - bulk_42 BULKx40 + PLACED ( 18000 18900 ) N ;
    - bulk_43 BULKx40 + PLACED ( 28800 18900 ) N ;
    - bulk_44 BULKx40 + PLACED ( 39600 18900 ) N ;
    - bulk_45 BULKx40 + PLACED ( 50400 18900 ) N ;
    - bulk_46 BULKx40 + PLACED ( 61200 18900 ) N ;
    - bulk_47 BULKx40 + PLACED ( 72000 18900 ) N ;
    - bulk_48 BULKx40 + PLACED ( 82800 18900 ) N ;
    - bulk_49 BULKx40 + PLACED ( 18000 21600 ) N ;
    - bulk_50 BULKx40 + PLACED ( 28800 21600 ) N ;
    - bulk_51 BULKx40 + PLACED ( 39600 21600 ) N ;
    - bulk_52 BULKx40 + PLACED ( 50400 21600 ) N ;
    - bulk_53 BULKx40 + PLACED ( 61200 21600 ) N ;
    - bulk_54 BULKx40 + PLACED ( 72000 21600 ) N ;
    - bulk_55 BULKx40 + PLACED ( 82800 21600 ) N ;
    - bulk_56 BULKx40 + PLACED ( 18000 24300 ) N ;
    - bulk_57 BULKx40 + PLACED ( 28800 24300 ) N ;
    - bulk_58 BULKx40 + PLACED ( 39600 24300 ) N ;
    - bulk_59 BULKx40 + PLACED ( 50400 24300 ) N ;
    - bulk_60 BULKx40 + PLACED ( 61200 24300 ) N ;
    - bulk_61 BULKx40 + PLACED ( 72000 24300 ) N ;
    - bulk_62 BULKx40 + PLACED ( 82800 24300 ) N ;
    - bulk_63 BULKx40 + PLACED ( 18000 27000 ) N ;
    - bulk_64 BULKx40 + PLACED ( 28800 27000 ) N ;
    - bulk_65 BULKx40 + PLACED ( 39600 27000 ) N ;
    - bulk_66 BULKx40 + PLACED ( 50400 27000 ) N ;
    - bulk_67 BULKx40 + PLACED ( 61200 27000 ) N ;
    - bulk_68 BULKx40 + PLACED ( 72000 27000 ) N ;
    - bulk_69 BULKx40 + PLACED ( 82800 27000 ) N ;
    - bulk_70 BULKx40 + PLACED ( 18000 29700 ) N ;
    - bulk_71 BULKx40 + PLACED ( 28800 29700 ) N ;
    - bulk_72 BULKx40 + PLACED ( 39600 29700 ) N ;
    - bulk_73 BULKx40 + PLACED ( 50400 29700 ) N ;
    - bulk_74 BULKx40 + PLACED ( 61200 29700 ) N ;
    - bulk_75 BULKx40 + PLACED ( 72000 29700 ) N ;
    - bulk_76 BULKx40 + PLACED ( 82800 29700 ) N ;
    - bulk_77 BULKx40 + PLACED ( 18000 32400 ) N ;
    - bulk_78 BULKx40 + PLACED ( 28800 32400 ) N ;
    - bulk_79 BULKx40 + PLACED ( 39600 32400 ) N ;
    - bulk_80 BULKx40 + PLACED ( 50400 32400 ) N ;
    - bulk_81 BULKx40 + PLACED ( 61200 32400 ) N ;
    - bulk_82 BULKx40 + PLACED ( 72000 32400 ) N ;
    - bulk_83 BULKx40 + PLACED ( 82800 32400 ) N ;
    - bulk_84 BULKx40 + PLACED ( 18000 35100 ) N ;
    - bulk_85 BULKx40 + PLACED ( 28800 35100 ) N ;
    - bulk_86 BULKx40 + PLACED ( 39600 35100 ) N ;
    - bulk_87 BULKx40 + PLACED ( 50400 35100 ) N ;
    - bulk_88 BULKx40 + PLACED ( 61200 35100 ) N ;
    - bulk_89 BULKx40 + PLACED ( 72000 35100 ) N ;
    - bulk_90 BULKx40 + PLACED ( 82800 35100 ) N ;
    - bulk_91 BULKx40 + PLACED ( 18000 37800 ) N ;
    - bulk_92 BULKx40 + PLACED ( 28800 37800 ) N ;
    - u_voq/queue_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 48000 ) N ;
    - u_voq/queue_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 30000 49080 ) N ;
    - u_voq/queue_0_2 SDFHx1_ASAP7_75t_R + PLACED ( 30000 50160 ) N ;
    - u_voq/queue_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 42000 48000 ) N ;
    - u_voq/queue_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 42000 49080 ) N ;
    - u_voq/queue_1_2 SDFHx1_ASAP7_75t_R + PLACED ( 42000 50160 ) N ;
    - u_voq/queue_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 54000 48000 ) N ;
    - u_voq/queue_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 54000 49080 ) N ;
    - u_voq/queue_2_2 SDFHx1_ASAP7_75t_R + PLACED ( 54000 50160 ) N ;
    - u_voq/queue_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 66000 48000 ) N ;
    - u_voq/queue_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 66000 49080 ) N ;
    - u_voq/queue_3_2 SDFHx1_ASAP7_75t_R + PLACED ( 66000 50160 ) N ;
    - u_scan_buffer BUFx2_ASAP7_75t_R + PLACED ( 40000 50000 ) N ;
    - u_scan_invert INVx1_ASAP7_75t_R + PLACED ( 41000 50000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 20000 270 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 20500 270 ) N ;
END COMPONENTS

PINS 30 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 24000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 26000 0 ) N ;
    - deal_valid + NET deal_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 28000 0 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 30000 0 ) N ;
    - cfg_rdata[0] + NET cfg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 32000 0 ) N ;
    - push_valid + NET push_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 34000 0 ) N ;
    - grant_valid + NET grant_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 36000 0 ) N ;
    - xo_valid + NET xo_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 38000 0 ) N ;
    - xi_valid + NET xi_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 40000 0 ) N ;
    - note_out_valid + NET note_out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 42000 0 ) N ;
    - note_in_valid[0] + NET note_in_valid[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 44000 0 ) N ;
    - retire_ptr[0] + NET retire_ptr[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 46000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 48000 0 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 50000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 52000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 54000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 56000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 58000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 60000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 62000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 64000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 66000 0 ) N ;
    - rel0_valid + NET rel0_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 26000 88020 ) N ;
    - rel0_ready + NET rel0_ready + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 28000 88020 ) N ;
    - rel0_data[0] + NET rel0_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 30000 88020 ) N ;
    - rel1_valid + NET rel1_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 90000 88020 ) N ;
    - rel1_ready + NET rel1_ready + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 92000 88020 ) N ;
    - rel1_data[0] + NET rel1_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 72 )
    + PLACED ( 94000 88020 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS

NETS 20 ;
    - core_clk ( PIN core_clk ) ( u_voq/queue_0_0 CLK ) ( u_voq/queue_0_1 CLK ) ( u_voq/queue_0_2 CLK ) ( u_voq/queue_1_0 CLK ) ( u_voq/queue_1_1 CLK ) ( u_voq/queue_1_2 CLK ) ( u_voq/queue_2_0 CLK ) ( u_voq/queue_2_1 CLK ) ( u_voq/queue_2_2 CLK ) ( u_voq/queue_3_0 CLK ) ( u_voq/queue_3_1 CLK ) ( u_voq/queue_3_2 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_voq/queue_0_0 SE ) ( u_voq/queue_0_1 SE ) ( u_voq/queue_0_2 SE ) ( u_voq/queue_1_0 SE ) ( u_voq/queue_1_1 SE ) ( u_voq/queue_1_2 SE ) ( u_voq/queue_2_0 SE ) ( u_voq/queue_2_1 SE ) ( u_voq/queue_2_2 SE ) ( u_voq/queue_3_0 SE ) ( u_voq/queue_3_1 SE ) ( u_voq/queue_3_2 SE ) ;
    - scan_0_0 ( PIN scan_in[0] ) ( u_voq/queue_0_0 SI ) + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;
    - scan_0_1_a ( u_voq/queue_0_0 QN ) ( u_scan_buffer A ) ;
    - scan_0_1 ( u_scan_buffer Y ) ( u_voq/queue_0_1 SI ) + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;
    - scan_0_2 ( u_voq/queue_0_1 QN ) ( u_voq/queue_0_2 SI ) + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;
    - scan_out_0 ( u_voq/queue_0_2 QN ) ( PIN scan_out[0] ) ;
    - scan_1_0 ( PIN scan_in[1] ) ( u_voq/queue_1_0 SI ) + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;
    - scan_1_1 ( u_voq/queue_1_0 QN ) ( u_voq/queue_1_1 SI ) + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;
    - scan_1_2 ( u_voq/queue_1_1 QN ) ( u_voq/queue_1_2 SI ) + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;
    - scan_out_1 ( u_voq/queue_1_2 QN ) ( PIN scan_out[1] ) ;
    - scan_2_0 ( PIN scan_in[2] ) ( u_voq/queue_2_0 SI ) + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;
    - scan_2_1 ( u_voq/queue_2_0 QN ) ( u_voq/queue_2_1 SI ) + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;
    - scan_2_2 ( u_voq/queue_2_1 QN ) ( u_voq/queue_2_2 SI ) + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;
    - scan_out_2 ( u_voq/queue_2_2 QN ) ( PIN scan_out[2] ) ;
    - scan_3_0 ( PIN scan_in[3] ) ( u_voq/queue_3_0 SI ) + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;
    - scan_3_1 ( u_voq/queue_3_0 QN ) ( u_voq/queue_3_1 SI ) + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;
    - scan_3_2_a ( u_voq/queue_3_1 QN ) ( u_scan_invert A ) ;
    - scan_3_2 ( u_scan_invert Y ) ( u_voq/queue_3_2 SI ) + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;
    - scan_out_3 ( u_voq/queue_3_2 QN ) ( PIN scan_out[3] ) ;
END NETS

END DESIGN

