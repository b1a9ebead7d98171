# spare list written by scripts/spare_list.py from build/uci_slice/final.def (sha256 3010866931225b52)
instance,cell,x_um,y_um,orientation,region,state,reason
spare_centre_0,INVx1_ASAP7_75t_L,58.914,29.430,FS,centre,free,
spare_centre_1,INVx1_ASAP7_75t_SL,62.802,29.430,FS,centre,free,
spare_centre_2,INVx2_ASAP7_75t_SL,66.798,29.430,FS,centre,free,
spare_centre_3,INVx4_ASAP7_75t_SL,70.794,29.430,FS,centre,free,
spare_centre_4,BUFx2_ASAP7_75t_L,74.844,29.160,N,centre,free,
spare_centre_5,BUFx6f_ASAP7_75t_L,78.786,29.430,FS,centre,free,
spare_centre_6,NAND2x2_ASAP7_75t_SL,82.782,29.430,FS,centre,free,
spare_centre_7,NOR2x2_ASAP7_75t_SL,86.778,29.700,N,centre,free,
spare_centre_8,AND2x2_ASAP7_75t_SL,90.936,29.430,FS,centre,free,
spare_centre_9,AND3x2_ASAP7_75t_SL,90.882,34.290,FS,centre,free,
spare_centre_10,AND4x2_ASAP7_75t_SL,86.778,34.290,FS,centre,free,
spare_centre_11,AND5x2_ASAP7_75t_SL,82.782,34.290,FS,centre,free,
spare_centre_12,OR2x2_ASAP7_75t_L,78.894,34.290,FS,centre,free,
spare_centre_13,OR3x2_ASAP7_75t_SL,74.898,34.290,FS,centre,free,
spare_centre_14,OR4x2_ASAP7_75t_SL,70.794,34.560,N,centre,free,
spare_centre_15,AO21x2_ASAP7_75t_SL,66.744,34.290,FS,centre,free,
spare_centre_16,AO32x2_ASAP7_75t_SL,63.072,34.290,FS,centre,free,
spare_centre_17,AO222x2_ASAP7_75t_L,58.860,34.290,FS,centre,free,
spare_centre_18,AOI211x1_ASAP7_75t_L,58.806,39.150,FS,centre,free,
spare_centre_19,AO332x1_ASAP7_75t_L,62.802,38.880,N,centre,free,
spare_centre_20,AO332x1_ASAP7_75t_SL,66.960,38.880,N,centre,free,
spare_centre_21,OA21x2_ASAP7_75t_SL,70.794,39.420,N,centre,free,
spare_centre_22,OA22x2_ASAP7_75t_SL,74.898,38.880,N,centre,free,
spare_centre_23,OA33x2_ASAP7_75t_SL,78.786,39.150,FS,centre,free,
spare_centre_24,OA331x2_ASAP7_75t_SL,82.782,39.150,FS,centre,free,
spare_centre_25,OA222x2_ASAP7_75t_L,86.778,39.150,FS,centre,free,
spare_centre_26,OA222x2_ASAP7_75t_SL,90.666,39.150,FS,centre,free,
spare_centre_27,SDFHx1_ASAP7_75t_L,90.828,43.740,N,centre,free,
spare_centre_28,INVx1_ASAP7_75t_L,86.778,44.010,FS,centre,free,
spare_centre_29,INVx1_ASAP7_75t_SL,82.782,44.010,FS,centre,free,
spare_centre_30,INVx2_ASAP7_75t_SL,78.732,44.010,FS,centre,free,
spare_centre_31,INVx4_ASAP7_75t_SL,74.898,44.010,FS,centre,free,
spare_centre_32,BUFx2_ASAP7_75t_L,70.794,44.010,FS,centre,free,
spare_centre_33,BUFx6f_ASAP7_75t_L,66.798,44.010,FS,centre,free,
spare_centre_34,NAND2x2_ASAP7_75t_SL,62.802,44.010,FS,centre,free,
spare_centre_35,NOR2x2_ASAP7_75t_SL,58.752,44.280,N,centre,free,
spare_centre_36,AND2x2_ASAP7_75t_SL,58.860,48.870,FS,centre,free,
spare_centre_37,AND3x2_ASAP7_75t_SL,62.910,48.600,N,centre,free,
spare_centre_38,AND4x2_ASAP7_75t_SL,66.798,48.600,N,centre,free,
spare_centre_39,AND5x2_ASAP7_75t_SL,70.794,48.870,FS,centre,free,
spare_centre_40,OR2x2_ASAP7_75t_L,74.844,48.870,FS,centre,free,
spare_centre_41,OR3x2_ASAP7_75t_SL,78.786,48.600,N,centre,free,
spare_centre_42,OR4x2_ASAP7_75t_SL,82.782,48.870,FS,centre,free,
spare_centre_43,AO21x2_ASAP7_75t_SL,86.778,48.870,FS,centre,free,
spare_centre_44,AO32x2_ASAP7_75t_SL,90.720,48.600,N,centre,free,
spare_centre_45,AO222x2_ASAP7_75t_L,90.774,53.460,N,centre,free,
spare_centre_46,AOI211x1_ASAP7_75t_L,86.778,53.460,N,centre,free,
spare_centre_47,AO332x1_ASAP7_75t_L,82.728,53.730,FS,centre,free,
spare_centre_48,AO332x1_ASAP7_75t_SL,78.786,53.460,N,centre,free,
spare_centre_49,OA21x2_ASAP7_75t_SL,74.844,53.460,N,centre,free,
spare_centre_50,OA22x2_ASAP7_75t_SL,71.064,53.460,N,centre,free,
spare_centre_51,OA33x2_ASAP7_75t_SL,66.798,53.460,N,centre,free,
spare_centre_52,OA331x2_ASAP7_75t_SL,62.802,53.460,N,centre,free,
spare_centre_53,OA222x2_ASAP7_75t_L,58.806,53.730,FS,centre,free,
spare_centre_54,OA222x2_ASAP7_75t_SL,58.860,58.050,FS,centre,free,
spare_centre_55,SDFHx1_ASAP7_75t_L,62.532,58.320,N,centre,free,
spare_centre_56,INVx1_ASAP7_75t_L,66.798,58.320,N,centre,free,
spare_centre_57,INVx1_ASAP7_75t_SL,70.902,58.320,N,centre,free,
spare_centre_58,INVx2_ASAP7_75t_SL,74.898,58.590,FS,centre,free,
spare_centre_59,INVx4_ASAP7_75t_SL,78.786,58.590,FS,centre,free,
spare_centre_60,NOR2x2_ASAP7_75t_SL,82.782,58.320,N,centre,free,
spare_centre_61,AND2x2_ASAP7_75t_SL,86.778,58.320,N,centre,free,
spare_centre_62,AND3x2_ASAP7_75t_SL,90.450,58.590,FS,centre,free,
spare_centre_63,AND4x2_ASAP7_75t_SL,90.774,63.180,N,centre,free,
spare_centre_64,OR2x2_ASAP7_75t_L,86.778,63.180,N,centre,free,
spare_centre_65,OR3x2_ASAP7_75t_SL,83.106,63.180,N,centre,free,
spare_centre_66,OR4x2_ASAP7_75t_SL,78.786,63.180,N,centre,free,
spare_centre_67,AO21x2_ASAP7_75t_SL,75.060,63.180,N,centre,free,
spare_centre_68,AO32x2_ASAP7_75t_SL,70.956,62.910,FS,centre,free,
spare_centre_69,AO332x1_ASAP7_75t_L,66.798,62.910,FS,centre,free,
spare_centre_70,AO332x1_ASAP7_75t_SL,62.910,63.450,FS,centre,free,
spare_centre_71,OA22x2_ASAP7_75t_SL,58.806,63.450,FS,centre,free,
spare_centre_72,OA222x2_ASAP7_75t_L,58.860,67.770,FS,centre,free,
spare_centre_73,SDFHx1_ASAP7_75t_L,62.910,68.310,FS,centre,free,
spare_centre_74,INVx1_ASAP7_75t_L,66.798,68.040,N,centre,free,
spare_centre_75,INVx1_ASAP7_75t_SL,70.794,68.310,FS,centre,free,
spare_centre_76,INVx2_ASAP7_75t_SL,74.844,68.040,N,centre,free,
spare_centre_77,AND2x2_ASAP7_75t_SL,78.786,68.310,FS,centre,free,
spare_centre_78,AND3x2_ASAP7_75t_SL,82.836,68.040,N,centre,free,
spare_centre_79,OR2x2_ASAP7_75t_L,86.778,68.040,N,centre,free,
spare_centre_80,OR3x2_ASAP7_75t_SL,90.774,68.310,FS,centre,free,
spare_centre_81,AO21x2_ASAP7_75t_SL,90.774,72.900,N,centre,free,
spare_centre_82,AO32x2_ASAP7_75t_SL,86.778,72.900,N,centre,free,
spare_centre_83,AO332x1_ASAP7_75t_L,82.782,72.630,FS,centre,free,
spare_centre_84,AO332x1_ASAP7_75t_SL,78.624,72.900,N,centre,free,
spare_centre_85,OA222x2_ASAP7_75t_L,74.736,72.900,N,centre,free,
spare_centre_86,SDFHx1_ASAP7_75t_L,70.794,72.900,N,centre,free,
spare_centre_87,INVx1_ASAP7_75t_L,66.798,72.900,N,centre,free,
spare_centre_88,INVx1_ASAP7_75t_SL,62.802,72.900,N,centre,free,
spare_centre_89,INVx2_ASAP7_75t_SL,58.968,72.900,N,centre,free,
spare_centre_90,AND2x2_ASAP7_75t_SL,58.698,77.490,FS,centre,free,
spare_centre_91,AND3x2_ASAP7_75t_SL,62.802,77.760,N,centre,free,
spare_centre_92,OR2x2_ASAP7_75t_L,66.798,77.760,N,centre,free,
spare_centre_93,OR3x2_ASAP7_75t_SL,70.794,77.760,N,centre,free,
spare_centre_94,AO21x2_ASAP7_75t_SL,74.790,78.030,FS,centre,free,
spare_centre_95,AO32x2_ASAP7_75t_SL,78.786,78.030,FS,centre,free,
spare_centre_96,AO332x1_ASAP7_75t_L,82.782,77.760,N,centre,free,
spare_centre_97,AO332x1_ASAP7_75t_SL,86.724,77.490,FS,centre,free,
spare_centre_98,OA222x2_ASAP7_75t_L,90.774,78.030,FS,centre,free,
spare_centre_99,INVx1_ASAP7_75t_L,90.774,82.620,N,centre,free,
spare_centre_100,INVx1_ASAP7_75t_SL,86.778,82.620,N,centre,free,
spare_centre_101,INVx2_ASAP7_75t_SL,82.728,82.350,FS,centre,free,
spare_centre_102,AND2x2_ASAP7_75t_SL,78.786,82.620,N,centre,free,
spare_centre_103,AND3x2_ASAP7_75t_SL,74.844,82.620,N,centre,free,
spare_centre_104,OR3x2_ASAP7_75t_SL,70.524,82.620,N,centre,free,
spare_centre_105,AO21x2_ASAP7_75t_SL,66.798,82.350,FS,centre,free,
spare_centre_106,AO332x1_ASAP7_75t_L,62.694,82.620,N,centre,free,
spare_centre_107,AO332x1_ASAP7_75t_SL,58.860,82.620,N,centre,free,
spare_centre_108,OA222x2_ASAP7_75t_L,58.860,87.210,FS,centre,free,
spare_centre_109,INVx1_ASAP7_75t_L,62.802,87.480,N,centre,free,
spare_centre_110,INVx1_ASAP7_75t_SL,66.798,87.480,N,centre,free,
spare_centre_111,AND3x2_ASAP7_75t_SL,70.794,87.480,N,centre,free,
spare_centre_112,OR3x2_ASAP7_75t_SL,74.790,87.210,FS,centre,free,
spare_centre_113,AO21x2_ASAP7_75t_SL,78.786,87.480,N,centre,free,
spare_centre_114,AO332x1_ASAP7_75t_L,82.890,87.480,N,centre,free,
spare_centre_115,AO332x1_ASAP7_75t_SL,86.778,87.480,N,centre,free,
spare_centre_116,OA222x2_ASAP7_75t_L,90.774,87.480,N,centre,free,
spare_centre_117,INVx1_ASAP7_75t_L,90.828,92.340,N,centre,free,
spare_centre_118,INVx1_ASAP7_75t_SL,86.778,92.340,N,centre,free,
spare_centre_119,AND3x2_ASAP7_75t_SL,82.620,92.340,N,centre,free,
spare_centre_120,OR3x2_ASAP7_75t_SL,78.948,92.340,N,centre,free,
spare_centre_121,AO21x2_ASAP7_75t_SL,74.898,92.340,N,centre,free,
spare_centre_122,AO332x1_ASAP7_75t_L,70.794,92.070,FS,centre,free,
spare_centre_123,AO332x1_ASAP7_75t_SL,66.798,92.340,N,centre,free,
spare_centre_124,OA222x2_ASAP7_75t_L,62.802,92.340,N,centre,free,
spare_centre_125,INVx1_ASAP7_75t_L,58.914,92.340,N,centre,free,
spare_centre_126,INVx1_ASAP7_75t_SL,58.914,97.200,N,centre,free,
spare_centre_127,AND3x2_ASAP7_75t_SL,62.802,97.200,N,centre,free,
spare_centre_128,AO21x2_ASAP7_75t_SL,67.014,96.930,FS,centre,free,
spare_centre_129,AO332x1_ASAP7_75t_L,70.794,96.930,FS,centre,free,
spare_centre_130,OA222x2_ASAP7_75t_L,74.790,96.930,FS,centre,free,
spare_centre_131,INVx1_ASAP7_75t_L,78.786,96.930,FS,centre,free,
spare_centre_132,INVx1_ASAP7_75t_SL,82.782,96.930,FS,centre,free,
spare_centre_133,AND3x2_ASAP7_75t_SL,86.778,96.930,FS,centre,free,
spare_centre_134,AO21x2_ASAP7_75t_SL,90.774,96.930,FS,centre,free,
spare_centre_135,AO332x1_ASAP7_75t_L,90.774,101.790,FS,centre,free,
spare_centre_136,INVx1_ASAP7_75t_L,86.778,101.790,FS,centre,free,
spare_centre_137,AO332x1_ASAP7_75t_L,82.782,101.790,FS,centre,free,
spare_centre_138,INVx1_ASAP7_75t_L,78.894,102.060,N,centre,free,
spare_centre_139,AO332x1_ASAP7_75t_L,74.790,101.790,FS,centre,free,
spare_centre_140,INVx1_ASAP7_75t_L,70.902,101.790,FS,centre,free,
spare_centre_141,AO332x1_ASAP7_75t_L,66.852,101.790,FS,centre,free,
spare_centre_142,INVx1_ASAP7_75t_L,62.802,101.790,FS,centre,free,
spare_centre_143,AO332x1_ASAP7_75t_L,58.860,102.060,N,centre,free,
spare_centre_144,INVx1_ASAP7_75t_L,58.914,106.650,FS,centre,free,
spare_centre_145,AO332x1_ASAP7_75t_L,62.802,106.650,FS,centre,free,
spare_centre_146,AO332x1_ASAP7_75t_L,66.744,106.650,FS,centre,free,
spare_centre_147,AO332x1_ASAP7_75t_L,70.848,106.650,FS,centre,free,
spare_centre_148,AO332x1_ASAP7_75t_L,74.790,106.920,N,centre,free,
spare_centre_149,AO332x1_ASAP7_75t_L,78.786,106.650,FS,centre,free,
spare_east_0,AO332x1_ASAP7_75t_L,115.992,30.240,N,east,free,
spare_east_1,INVx1_ASAP7_75t_L,119.718,30.240,N,east,free,
spare_east_2,INVx1_ASAP7_75t_SL,123.768,30.240,N,east,free,
spare_east_3,INVx2_ASAP7_75t_SL,127.656,30.240,N,east,free,
spare_east_4,OR2x2_ASAP7_75t_L,127.710,36.450,FS,east,free,
spare_east_5,NOR2x2_ASAP7_75t_SL,123.660,36.720,N,east,free,
spare_east_6,AND2x2_ASAP7_75t_SL,119.718,36.450,FS,east,free,
spare_east_7,AND3x2_ASAP7_75t_SL,115.776,36.450,FS,east,free,
spare_east_8,SDFHx1_ASAP7_75t_L,115.722,42.660,N,east,free,
spare_east_9,AO332x1_ASAP7_75t_L,119.718,42.660,N,east,free,
spare_east_10,INVx1_ASAP7_75t_L,123.768,42.660,N,east,free,
spare_east_11,INVx1_ASAP7_75t_SL,127.656,42.660,N,east,free,
spare_east_12,INVx2_ASAP7_75t_SL,127.710,48.870,FS,east,free,
spare_east_13,OR2x2_ASAP7_75t_L,123.660,49.140,N,east,free,
spare_east_14,NOR2x2_ASAP7_75t_SL,119.718,48.870,FS,east,free,
spare_east_15,AND2x2_ASAP7_75t_SL,115.668,49.140,N,east,free,
spare_east_16,AND3x2_ASAP7_75t_SL,115.776,55.620,N,east,free,
spare_east_17,AO332x1_ASAP7_75t_L,119.448,55.350,FS,east,free,
spare_east_18,INVx1_ASAP7_75t_L,123.660,55.350,FS,east,free,
spare_east_19,INVx1_ASAP7_75t_SL,127.656,55.350,FS,east,free,
spare_east_20,OR2x2_ASAP7_75t_L,127.710,61.830,FS,east,free,
spare_east_21,AO332x1_ASAP7_75t_L,123.714,61.830,FS,east,free,
spare_east_22,INVx1_ASAP7_75t_L,119.718,61.830,FS,east,free,
spare_east_23,INVx1_ASAP7_75t_SL,115.776,61.830,FS,east,free,
spare_east_24,OR2x2_ASAP7_75t_L,115.938,68.040,N,east,free,
spare_east_25,AO332x1_ASAP7_75t_L,119.718,68.310,FS,east,free,
spare_east_26,INVx1_ASAP7_75t_L,123.660,68.040,N,east,free,
spare_east_27,AO332x1_ASAP7_75t_L,127.764,68.040,N,east,free,
spare_east_28,INVx1_ASAP7_75t_L,127.710,74.250,FS,east,free,
spare_east_29,AO332x1_ASAP7_75t_L,123.660,74.250,FS,east,free,
spare_east_30,INVx1_ASAP7_75t_L,119.772,74.250,FS,east,free,
spare_east_31,AO332x1_ASAP7_75t_L,115.776,74.520,N,east,free,
spare_east_32,INVx1_ASAP7_75t_L,115.830,80.730,FS,east,free,
spare_east_33,AO332x1_ASAP7_75t_L,119.880,80.730,FS,east,free,
spare_east_34,INVx1_ASAP7_75t_L,123.660,80.730,FS,east,free,
spare_east_35,AO332x1_ASAP7_75t_L,127.656,80.730,FS,east,free,
spare_east_36,INVx1_ASAP7_75t_L,127.710,86.940,N,east,free,
spare_east_37,AO332x1_ASAP7_75t_L,123.660,86.940,N,east,free,
spare_east_38,AO332x1_ASAP7_75t_L,119.718,87.210,FS,east,free,
spare_east_39,AO332x1_ASAP7_75t_L,115.776,87.210,FS,east,free,
spare_east_40,AO332x1_ASAP7_75t_L,115.776,93.150,FS,east,free,
spare_east_41,AO332x1_ASAP7_75t_L,119.718,93.150,FS,east,free,
spare_east_42,AO332x1_ASAP7_75t_L,123.660,93.420,N,east,free,
spare_east_43,AO332x1_ASAP7_75t_L,127.656,93.420,N,east,free,
spare_east_44,AO332x1_ASAP7_75t_L,127.656,99.900,N,east,free,
spare_east_45,AO332x1_ASAP7_75t_L,123.714,99.900,N,east,free,
spare_east_46,AO332x1_ASAP7_75t_L,119.718,99.630,FS,east,free,
spare_east_47,AO332x1_ASAP7_75t_L,115.776,99.630,FS,east,free,
spare_east_48,AO332x1_ASAP7_75t_L,115.776,105.840,N,east,free,
spare_north_0,INVx1_ASAP7_75t_L,6.804,117.180,N,north,free,
spare_north_1,INVx1_ASAP7_75t_SL,17.982,117.180,N,north,free,
spare_north_2,BUFx2_ASAP7_75t_L,29.322,117.180,N,north,free,
spare_north_3,NAND2x2_ASAP7_75t_SL,41.148,116.910,FS,north,free,
spare_north_4,NOR2x2_ASAP7_75t_SL,52.218,117.450,FS,north,free,
spare_north_5,AO21x2_ASAP7_75t_SL,63.504,117.180,N,north,free,
spare_north_6,AO222x2_ASAP7_75t_L,74.952,116.910,FS,north,free,
spare_north_7,AO332x1_ASAP7_75t_L,86.292,117.450,FS,north,free,
spare_north_8,OA21x2_ASAP7_75t_SL,97.524,117.180,N,north,free,
spare_north_9,SDFHx1_ASAP7_75t_L,108.540,117.180,N,north,free,
spare_north_10,INVx1_ASAP7_75t_L,120.150,117.180,N,north,free,
spare_north_11,INVx1_ASAP7_75t_SL,131.490,117.180,N,north,free,
spare_north_12,BUFx2_ASAP7_75t_L,142.884,117.180,N,north,free,
spare_north_13,NAND2x2_ASAP7_75t_SL,142.884,129.060,N,north,free,
spare_north_14,NOR2x2_ASAP7_75t_SL,131.490,129.060,N,north,free,
spare_north_15,AO21x2_ASAP7_75t_SL,120.042,128.790,FS,north,free,
spare_north_16,AO222x2_ASAP7_75t_L,108.864,129.060,N,north,free,
spare_north_17,AO332x1_ASAP7_75t_L,97.470,129.330,FS,north,free,
spare_north_18,OA21x2_ASAP7_75t_SL,86.184,128.790,FS,north,free,
spare_north_19,SDFHx1_ASAP7_75t_L,74.574,129.060,N,north,free,
spare_north_20,INVx1_ASAP7_75t_L,63.450,129.060,N,north,free,
spare_north_21,AO332x1_ASAP7_75t_L,52.164,129.060,N,north,free,
spare_north_22,INVx1_ASAP7_75t_L,40.608,129.060,N,north,free,
spare_north_23,AO332x1_ASAP7_75t_L,29.376,129.060,N,north,free,
spare_south_0,INVx1_ASAP7_75t_L,6.804,7.020,N,south,free,
spare_south_1,INVx1_ASAP7_75t_SL,18.198,6.750,FS,south,free,
spare_south_2,BUFx2_ASAP7_75t_L,29.430,7.020,N,south,free,
spare_south_3,NAND2x2_ASAP7_75t_SL,40.770,7.020,N,south,free,
spare_south_4,NOR2x2_ASAP7_75t_SL,52.110,6.750,FS,south,free,
spare_south_5,AO21x2_ASAP7_75t_SL,63.450,7.290,FS,south,free,
spare_south_6,AO222x2_ASAP7_75t_L,74.844,7.020,N,south,free,
spare_south_7,AO332x1_ASAP7_75t_L,86.130,7.020,N,south,free,
spare_south_8,OA21x2_ASAP7_75t_SL,97.524,7.020,N,south,free,
spare_south_9,SDFHx1_ASAP7_75t_L,108.810,7.020,N,south,free,
spare_south_10,INVx1_ASAP7_75t_L,120.150,7.020,N,south,free,
spare_south_11,INVx1_ASAP7_75t_SL,131.490,7.290,FS,south,free,
spare_south_12,BUFx2_ASAP7_75t_L,142.884,7.020,N,south,free,
spare_south_13,NAND2x2_ASAP7_75t_SL,142.884,18.900,N,south,free,
spare_south_14,NOR2x2_ASAP7_75t_SL,131.598,18.630,FS,south,free,
spare_south_15,AO21x2_ASAP7_75t_SL,119.988,18.900,N,south,free,
spare_south_16,AO222x2_ASAP7_75t_L,108.756,18.900,N,south,free,
spare_south_17,AO332x1_ASAP7_75t_L,97.470,18.900,N,south,free,
spare_south_18,OA21x2_ASAP7_75t_SL,86.130,18.900,N,south,free,
spare_south_19,SDFHx1_ASAP7_75t_L,74.844,18.630,FS,south,free,
spare_south_20,INVx1_ASAP7_75t_L,63.450,18.900,N,south,free,
spare_south_21,AO332x1_ASAP7_75t_L,52.218,18.900,N,south,free,
spare_south_22,INVx1_ASAP7_75t_L,40.770,19.170,FS,south,free,
spare_south_23,AO332x1_ASAP7_75t_L,29.430,18.900,N,south,free,
spare_west_0,AO332x1_ASAP7_75t_L,22.032,30.240,N,west,free,
spare_west_1,INVx1_ASAP7_75t_L,25.920,30.240,N,west,free,
spare_west_2,INVx1_ASAP7_75t_SL,29.862,30.240,N,west,free,
spare_west_3,INVx2_ASAP7_75t_SL,33.804,30.240,N,west,free,
spare_west_4,OR2x2_ASAP7_75t_L,33.858,36.450,FS,west,free,
spare_west_5,NOR2x2_ASAP7_75t_SL,29.808,36.450,FS,west,free,
spare_west_6,AND2x2_ASAP7_75t_SL,25.920,36.450,FS,west,free,
spare_west_7,AND3x2_ASAP7_75t_SL,21.924,36.450,FS,west,free,
spare_west_8,SDFHx1_ASAP7_75t_L,21.924,42.660,N,west,free,
spare_west_9,AO332x1_ASAP7_75t_L,25.920,42.660,N,west,free,
spare_west_10,INVx1_ASAP7_75t_L,29.862,42.660,N,west,free,
spare_west_11,INVx1_ASAP7_75t_SL,33.318,42.660,N,west,free,
spare_west_12,INVx2_ASAP7_75t_SL,33.912,48.870,FS,west,free,
spare_west_13,OR2x2_ASAP7_75t_L,29.862,49.140,N,west,free,
spare_west_14,NOR2x2_ASAP7_75t_SL,25.920,49.140,N,west,free,
spare_west_15,AND2x2_ASAP7_75t_SL,22.086,49.140,N,west,free,
spare_west_16,AND3x2_ASAP7_75t_SL,22.194,55.620,N,west,free,
spare_west_17,AO332x1_ASAP7_75t_L,26.028,55.350,FS,west,free,
spare_west_18,INVx1_ASAP7_75t_L,29.862,55.350,FS,west,free,
spare_west_19,INVx1_ASAP7_75t_SL,33.804,55.350,FS,west,free,
spare_west_20,OR2x2_ASAP7_75t_L,33.858,61.830,FS,west,free,
spare_west_21,AO332x1_ASAP7_75t_L,29.862,61.560,N,west,free,
spare_west_22,INVx1_ASAP7_75t_L,25.920,61.830,FS,west,free,
spare_west_23,INVx1_ASAP7_75t_SL,21.816,61.830,FS,west,free,
spare_west_24,OR2x2_ASAP7_75t_L,21.978,68.040,N,west,free,
spare_west_25,AO332x1_ASAP7_75t_L,25.920,68.040,N,west,free,
spare_west_26,INVx1_ASAP7_75t_L,29.862,68.310,FS,west,free,
spare_west_27,AO332x1_ASAP7_75t_L,33.804,68.040,N,west,free,
spare_west_28,INVx1_ASAP7_75t_L,33.912,74.250,FS,west,free,
spare_west_29,AO332x1_ASAP7_75t_L,29.862,74.520,N,west,free,
spare_west_30,INVx1_ASAP7_75t_L,25.920,74.250,FS,west,free,
spare_west_31,AO332x1_ASAP7_75t_L,21.978,74.520,N,west,free,
spare_west_32,INVx1_ASAP7_75t_L,22.032,80.730,FS,west,free,
spare_west_33,AO332x1_ASAP7_75t_L,25.920,80.730,FS,west,free,
spare_west_34,INVx1_ASAP7_75t_L,29.862,80.730,FS,west,free,
spare_west_35,AO332x1_ASAP7_75t_L,33.804,81.000,N,west,free,
spare_west_36,INVx1_ASAP7_75t_L,33.912,87.210,FS,west,free,
spare_west_37,AO332x1_ASAP7_75t_L,29.862,87.210,FS,west,free,
spare_west_38,AO332x1_ASAP7_75t_L,25.920,87.210,FS,west,free,
spare_west_39,AO332x1_ASAP7_75t_L,21.924,86.940,N,west,free,
spare_west_40,AO332x1_ASAP7_75t_L,21.978,93.150,FS,west,free,
spare_west_41,AO332x1_ASAP7_75t_L,25.920,93.150,FS,west,free,
spare_west_42,AO332x1_ASAP7_75t_L,29.862,93.420,N,west,free,
spare_west_43,AO332x1_ASAP7_75t_L,33.804,93.150,FS,west,free,
spare_west_44,AO332x1_ASAP7_75t_L,33.858,99.630,FS,west,free,
spare_west_45,AO332x1_ASAP7_75t_L,29.862,99.360,N,west,free,
spare_west_46,AO332x1_ASAP7_75t_L,26.028,99.900,N,west,free,
spare_west_47,AO332x1_ASAP7_75t_L,21.924,99.630,FS,west,free,
spare_west_48,AO332x1_ASAP7_75t_L,21.978,105.840,N,west,free,
