# spare list written by scripts/spare_list.py from build/uci_top/final.def (sha256 6b82b96ccf1c5b62)
instance,cell,x_um,y_um,orientation,region,state,reason
spare_north_crossbar_0,INVx1_ASAP7_75t_L,586.062,152.820,N,north_crossbar,free,
spare_north_crossbar_1,INVx2_ASAP7_75t_SL,596.862,152.820,N,north_crossbar,free,
spare_north_crossbar_2,BUFx2_ASAP7_75t_L,607.446,152.550,FS,north_crossbar,free,
spare_north_crossbar_3,BUFx4_ASAP7_75t_L,618.678,152.550,FS,north_crossbar,free,
spare_north_crossbar_4,NAND2x2_ASAP7_75t_SL,629.910,152.820,N,north_crossbar,free,
spare_north_crossbar_5,NOR2x2_ASAP7_75t_SL,640.548,152.820,N,north_crossbar,free,
spare_north_crossbar_6,AND2x2_ASAP7_75t_SL,651.078,152.550,FS,north_crossbar,free,
spare_north_crossbar_7,OR2x2_ASAP7_75t_L,662.310,153.090,FS,north_crossbar,free,
spare_north_crossbar_8,AO21x2_ASAP7_75t_SL,673.218,152.820,N,north_crossbar,free,
spare_north_crossbar_9,AO222x2_ASAP7_75t_L,684.018,153.090,FS,north_crossbar,free,
spare_north_crossbar_10,OA21x2_ASAP7_75t_SL,695.412,153.090,FS,north_crossbar,free,
spare_north_crossbar_11,OA222x2_ASAP7_75t_L,694.926,162.270,FS,north_crossbar,free,
spare_north_crossbar_12,SDFHx1_ASAP7_75t_L,684.234,162.540,N,north_crossbar,free,
spare_north_crossbar_13,INVx1_ASAP7_75t_L,673.218,162.540,N,north_crossbar,free,
spare_north_crossbar_14,INVx2_ASAP7_75t_SL,662.310,162.270,FS,north_crossbar,free,
spare_north_crossbar_15,BUFx2_ASAP7_75t_L,651.510,162.270,FS,north_crossbar,free,
spare_north_crossbar_16,BUFx4_ASAP7_75t_L,640.656,162.540,N,north_crossbar,free,
spare_north_crossbar_17,NAND2x2_ASAP7_75t_SL,629.478,162.540,N,north_crossbar,free,
spare_north_crossbar_18,NOR2x2_ASAP7_75t_SL,618.732,162.270,FS,north_crossbar,free,
spare_north_crossbar_19,AND2x2_ASAP7_75t_SL,607.824,162.540,N,north_crossbar,free,
spare_north_crossbar_20,OR2x2_ASAP7_75t_L,596.862,162.270,FS,north_crossbar,free,
spare_north_crossbar_21,AO21x2_ASAP7_75t_SL,585.954,162.270,FS,north_crossbar,free,
spare_north_crossbar_22,AO222x2_ASAP7_75t_L,585.954,171.990,FS,north_crossbar,free,
spare_north_crossbar_23,OA21x2_ASAP7_75t_SL,596.862,171.990,FS,north_crossbar,free,
spare_north_crossbar_24,OA222x2_ASAP7_75t_L,607.770,171.990,FS,north_crossbar,free,
spare_north_crossbar_25,SDFHx1_ASAP7_75t_L,618.354,171.990,FS,north_crossbar,free,
spare_north_crossbar_26,INVx1_ASAP7_75t_L,629.694,172.260,N,north_crossbar,free,
spare_north_crossbar_27,INVx1_ASAP7_75t_L,640.548,171.990,FS,north_crossbar,free,
spare_south_merge0_0,INVx1_ASAP7_75t_L,292.572,3.510,FS,south_merge0,free,
spare_south_merge0_1,INVx2_ASAP7_75t_SL,298.782,3.240,N,south_merge0,free,
spare_south_merge0_2,BUFx2_ASAP7_75t_L,305.856,3.240,N,south_merge0,free,
spare_south_merge0_3,NAND2x2_ASAP7_75t_SL,312.390,3.240,N,south_merge0,free,
spare_south_merge0_4,NOR2x2_ASAP7_75t_SL,319.194,3.240,N,south_merge0,free,
spare_south_merge0_5,AND2x2_ASAP7_75t_SL,325.836,3.240,N,south_merge0,free,
spare_south_merge0_6,OR2x2_ASAP7_75t_L,332.478,3.240,N,south_merge0,free,
spare_south_merge0_7,AO21x2_ASAP7_75t_SL,339.174,3.240,N,south_merge0,free,
spare_south_merge0_8,AO222x2_ASAP7_75t_L,345.870,3.240,N,south_merge0,free,
spare_south_merge0_9,OA21x2_ASAP7_75t_SL,345.816,8.100,N,south_merge0,free,
spare_south_merge0_10,SDFHx1_ASAP7_75t_L,339.120,8.370,FS,south_merge0,free,
spare_south_merge0_11,INVx1_ASAP7_75t_L,332.586,8.370,FS,south_merge0,free,
spare_south_merge1_0,INVx1_ASAP7_75t_L,908.874,3.240,N,south_merge1,free,
spare_south_merge1_1,INVx2_ASAP7_75t_SL,915.462,3.240,N,south_merge1,free,
spare_south_merge1_2,BUFx2_ASAP7_75t_L,922.158,3.240,N,south_merge1,free,
spare_south_merge1_3,NAND2x2_ASAP7_75t_SL,928.800,3.240,N,south_merge1,free,
spare_south_merge1_4,NOR2x2_ASAP7_75t_SL,935.658,3.240,N,south_merge1,free,
spare_south_merge1_5,AND2x2_ASAP7_75t_SL,942.138,3.240,N,south_merge1,free,
spare_south_merge1_6,OR2x2_ASAP7_75t_L,948.726,3.240,N,south_merge1,free,
spare_south_merge1_7,AO21x2_ASAP7_75t_SL,955.530,3.240,N,south_merge1,free,
spare_south_merge1_8,AO222x2_ASAP7_75t_L,962.010,3.510,FS,south_merge1,free,
spare_south_merge1_9,OA21x2_ASAP7_75t_SL,962.172,8.100,N,south_merge1,free,
spare_south_merge1_10,SDFHx1_ASAP7_75t_L,955.530,8.100,N,south_merge1,free,
spare_south_merge1_11,INVx1_ASAP7_75t_L,948.834,8.370,FS,south_merge1,free,
spare_south_scheduler_0,INVx1_ASAP7_75t_L,572.454,3.240,N,south_scheduler,free,
spare_south_scheduler_1,INVx2_ASAP7_75t_SL,579.042,3.240,N,south_scheduler,free,
spare_south_scheduler_2,BUFx2_ASAP7_75t_L,584.766,3.240,N,south_scheduler,free,
spare_south_scheduler_3,BUFx4_ASAP7_75t_L,590.976,3.510,FS,south_scheduler,free,
spare_south_scheduler_4,NAND2x2_ASAP7_75t_SL,598.212,3.510,FS,south_scheduler,free,
spare_south_scheduler_5,NOR2x2_ASAP7_75t_SL,603.666,3.240,N,south_scheduler,free,
spare_south_scheduler_6,AND2x2_ASAP7_75t_SL,609.930,3.240,N,south_scheduler,free,
spare_south_scheduler_7,OR2x2_ASAP7_75t_L,616.518,3.240,N,south_scheduler,free,
spare_south_scheduler_8,AO21x2_ASAP7_75t_SL,622.836,3.240,N,south_scheduler,free,
spare_south_scheduler_9,AO222x2_ASAP7_75t_L,629.154,3.240,N,south_scheduler,free,
spare_south_scheduler_10,OA21x2_ASAP7_75t_SL,635.418,3.240,N,south_scheduler,free,
spare_south_scheduler_11,OA222x2_ASAP7_75t_L,642.114,2.970,FS,south_scheduler,free,
spare_south_scheduler_12,SDFHx1_ASAP7_75t_L,648.108,3.240,N,south_scheduler,free,
spare_south_scheduler_13,INVx1_ASAP7_75t_L,654.534,3.510,FS,south_scheduler,free,
spare_south_scheduler_14,INVx2_ASAP7_75t_SL,660.744,3.240,N,south_scheduler,free,
spare_south_scheduler_15,BUFx2_ASAP7_75t_L,667.062,3.240,N,south_scheduler,free,
spare_south_scheduler_16,BUFx4_ASAP7_75t_L,673.218,3.240,N,south_scheduler,free,
spare_south_scheduler_17,NAND2x2_ASAP7_75t_SL,679.698,3.510,FS,south_scheduler,free,
spare_south_scheduler_18,NOR2x2_ASAP7_75t_SL,685.962,3.240,N,south_scheduler,free,
spare_south_scheduler_19,AND2x2_ASAP7_75t_SL,686.070,8.370,FS,south_scheduler,free,
spare_south_scheduler_20,OR2x2_ASAP7_75t_L,679.698,8.370,FS,south_scheduler,free,
spare_south_scheduler_21,AO21x2_ASAP7_75t_SL,673.218,8.370,FS,south_scheduler,free,
spare_south_scheduler_22,AO222x2_ASAP7_75t_L,667.332,8.370,FS,south_scheduler,free,
spare_south_scheduler_23,OA21x2_ASAP7_75t_SL,660.744,8.100,N,south_scheduler,free,
spare_south_scheduler_24,OA222x2_ASAP7_75t_L,654.480,8.370,FS,south_scheduler,free,
spare_south_scheduler_25,SDFHx1_ASAP7_75t_L,648.108,8.100,N,south_scheduler,free,
spare_south_scheduler_26,INVx1_ASAP7_75t_L,641.574,8.370,FS,south_scheduler,free,
spare_south_scheduler_27,INVx1_ASAP7_75t_L,635.418,8.100,N,south_scheduler,free,
spare_west_apb_0,INVx1_ASAP7_75t_L,3.780,28.350,FS,west_apb,free,
spare_west_apb_1,BUFx2_ASAP7_75t_L,3.240,40.500,N,west_apb,free,
spare_west_apb_2,NAND2x2_ASAP7_75t_SL,2.916,52.380,N,west_apb,free,
spare_west_apb_3,NOR2x2_ASAP7_75t_SL,3.132,65.070,FS,west_apb,free,
spare_west_apb_4,AND2x2_ASAP7_75t_SL,3.294,76.140,N,west_apb,free,
spare_west_apb_5,OR2x2_ASAP7_75t_L,2.808,88.830,FS,west_apb,free,
spare_west_apb_6,AO21x2_ASAP7_75t_SL,2.916,101.250,FS,west_apb,free,
spare_west_apb_7,AO222x2_ASAP7_75t_L,3.294,112.590,FS,west_apb,free,
spare_west_apb_8,SDFHx1_ASAP7_75t_L,2.754,125.010,FS,west_apb,free,
spare_west_apb_9,INVx1_ASAP7_75t_L,3.186,137.430,FS,west_apb,free,
