VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pekan_sce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 212960 252160 ) ;
COMPONENTS 244 ;
    - u_partition0 sce_partition + FIXED ( 1080 171080 ) N ;
    - u_partition1 sce_partition + FIXED ( 111880 171080 ) FN ;
    - u_partition2 sce_partition + FIXED ( 1080 1080 ) FS ;
    - u_partition3 sce_partition + FIXED ( 111880 1080 ) S ;
    - band_0_0 DECAPx10_ASAP7_75t_R + PLACED ( 3000 83000 ) N ;
    - band_0_1 DECAPx10_ASAP7_75t_R + PLACED ( 3000 103000 ) N ;
    - band_0_2 DECAPx10_ASAP7_75t_R + PLACED ( 3000 123000 ) N ;
    - band_0_3 DECAPx10_ASAP7_75t_R + PLACED ( 3000 143000 ) N ;
    - band_1_0 DECAPx10_ASAP7_75t_R + PLACED ( 6000 83000 ) N ;
    - band_1_1 DECAPx10_ASAP7_75t_R + PLACED ( 6000 103000 ) N ;
    - band_1_2 DECAPx10_ASAP7_75t_R + PLACED ( 6000 123000 ) N ;
    - band_1_3 DECAPx10_ASAP7_75t_R + PLACED ( 6000 143000 ) N ;
    - band_2_0 DECAPx10_ASAP7_75t_R + PLACED ( 9000 83000 ) N ;
    - band_2_1 DECAPx10_ASAP7_75t_R + PLACED ( 9000 103000 ) N ;
    - band_2_2 DECAPx10_ASAP7_75t_R + PLACED ( 9000 123000 ) N ;
    - band_2_3 DECAPx10_ASAP7_75t_R + PLACED ( 9000 143000 ) N ;
    - band_3_0 DECAPx10_ASAP7_75t_R + PLACED ( 12000 83000 ) N ;
    - band_3_1 DECAPx10_ASAP7_75t_R + PLACED ( 12000 103000 ) N ;
    - band_3_2 DECAPx10_ASAP7_75t_R + PLACED ( 12000 123000 ) N ;
    - band_3_3 DECAPx10_ASAP7_75t_R + PLACED ( 12000 143000 ) N ;
    - band_4_0 DECAPx10_ASAP7_75t_R + PLACED ( 15000 83000 ) N ;
    - band_4_1 DECAPx10_ASAP7_75t_R + PLACED ( 15000 103000 ) N ;
    - band_4_2 DECAPx10_ASAP7_75t_R + PLACED ( 15000 123000 ) N ;
    - band_4_3 DECAPx10_ASAP7_75t_R + PLACED ( 15000 143000 ) N ;
    - band_5_0 DECAPx10_ASAP7_75t_R + PLACED ( 18000 83000 ) N ;
    - band_5_1 DECAPx10_ASAP7_75t_R + PLACED ( 18000 103000 ) N ;
    - band_5_2 DECAPx10_ASAP7_75t_R + PLACED ( 18000 123000 ) N ;
    - band_5_3 DECAPx10_ASAP7_75t_R + PLACED ( 18000 143000 ) N ;
    - band_6_0 DECAPx10_ASAP7_75t_R + PLACED ( 21000 83000 ) N ;
    - band_6_1 DECAPx10_ASAP7_75t_R + PLACED ( 21000 103000 ) N ;
    - band_6_2 DECAPx10_ASAP7_75t_R + PLACED ( 21000 123000 ) N ;
    - band_6_3 DECAPx10_ASAP7_75t_R + PLACED ( 21000 143000 ) N ;
    - band_7_0 DECAPx10_ASAP7_75t_R + PLACED ( 24000 83000 ) N ;
    - band_7_1 DECAPx10_ASAP7_75t_R + PLACED ( 24000 103000 ) N ;
    - band_7_2 DECAPx10_ASAP7_75t_R + PLACED ( 24000 123000 ) N ;
    - band_7_3 DECAPx10_ASAP7_75t_R + PLACED ( 24000 143000 ) N ;
    - band_8_0 DECAPx10_ASAP7_75t_R + PLACED ( 27000 83000 ) N ;
    - band_8_1 DECAPx10_ASAP7_75t_R + PLACED ( 27000 103000 ) N ;
    - band_8_2 DECAPx10_ASAP7_75t_R + PLACED ( 27000 123000 ) N ;
    - band_8_3 DECAPx10_ASAP7_75t_R + PLACED ( 27000 143000 ) N ;
    - band_9_0 DECAPx10_ASAP7_75t_R + PLACED ( 30000 83000 ) N ;
    - band_9_1 DECAPx10_ASAP7_75t_R + PLACED ( 30000 103000 ) N ;
    - band_9_2 DECAPx10_ASAP7_75t_R + PLACED ( 30000 123000 ) N ;
    - band_9_3 DECAPx10_ASAP7_75t_R + PLACED ( 30000 143000 ) N ;
    - band_10_0 DECAPx10_ASAP7_75t_R + PLACED ( 33000 83000 ) N ;
    - band_10_1 DECAPx10_ASAP7_75t_R + PLACED ( 33000 103000 ) N ;
    - band_10_2 DECAPx10_ASAP7_75t_R + PLACED ( 33000 123000 ) N ;
    - band_10_3 DECAPx10_ASAP7_75t_R + PLACED ( 33000 143000 ) N ;
    - band_11_0 DECAPx10_ASAP7_75t_R + PLACED ( 36000 83000 ) N ;
    - band_11_1 DECAPx10_ASAP7_75t_R + PLACED ( 36000 103000 ) N ;
    - band_11_2 DECAPx10_ASAP7_75t_R + PLACED ( 36000 123000 ) N ;
    - band_11_3 DECAPx10_ASAP7_75t_R + PLACED ( 36000 143000 ) N ;
    - band_12_0 DECAPx10_ASAP7_75t_R + PLACED ( 39000 83000 ) N ;
    - band_12_1 DECAPx10_ASAP7_75t_R + PLACED ( 39000 103000 ) N ;
    - band_12_2 DECAPx10_ASAP7_75t_R + PLACED ( 39000 123000 ) N ;
    - band_12_3 DECAPx10_ASAP7_75t_R + PLACED ( 39000 143000 ) N ;
    - band_13_0 DECAPx10_ASAP7_75t_R + PLACED ( 42000 83000 ) N ;
    - band_13_1 DECAPx10_ASAP7_75t_R + PLACED ( 42000 103000 ) N ;
    - band_13_2 DECAPx10_ASAP7_75t_R + PLACED ( 42000 123000 ) N ;
    - band_13_3 DECAPx10_ASAP7_75t_R + PLACED ( 42000 143000 ) N ;
    - band_14_0 DECAPx10_ASAP7_75t_R + PLACED ( 45000 83000 ) N ;
    - band_14_1 DECAPx10_ASAP7_75t_R + PLACED ( 45000 103000 ) N ;
    - band_14_2 DECAPx10_ASAP7_75t_R + PLACED ( 45000 123000 ) N ;
    - band_14_3 DECAPx10_ASAP7_75t_R + PLACED ( 45000 143000 ) N ;
    - band_15_0 DECAPx10_ASAP7_75t_R + PLACED ( 48000 83000 ) N ;
    - band_15_1 DECAPx10_ASAP7_75t_R + PLACED ( 48000 103000 ) N ;
    - band_15_2 DECAPx10_ASAP7_75t_R + PLACED ( 48000 123000 ) N ;
    - band_15_3 DECAPx10_ASAP7_75t_R + PLACED ( 48000 143000 ) N ;
    - band_16_0 DECAPx10_ASAP7_75t_R + PLACED ( 51000 83000 ) N ;
    - band_16_1 DECAPx10_ASAP7_75t_R + PLACED ( 51000 103000 ) N ;
    - band_16_2 DECAPx10_ASAP7_75t_R + PLACED ( 51000 123000 ) N ;
    - band_16_3 DECAPx10_ASAP7_75t_R + PLACED ( 51000 143000 ) N ;
    - band_17_0 DECAPx10_ASAP7_75t_R + PLACED ( 54000 83000 ) N ;
    - band_17_1 DECAPx10_ASAP7_75t_R + PLACED ( 54000 103000 ) N ;
    - band_17_2 DECAPx10_ASAP7_75t_R + PLACED ( 54000 123000 ) N ;
    - band_17_3 DECAPx10_ASAP7_75t_R + PLACED ( 54000 143000 ) N ;
    - band_18_0 DECAPx10_ASAP7_75t_R + PLACED ( 57000 83000 ) N ;
    - band_18_1 DECAPx10_ASAP7_75t_R + PLACED ( 57000 103000 ) N ;
    - band_18_2 DECAPx10_ASAP7_75t_R + PLACED ( 57000 123000 ) N ;
    - band_18_3 DECAPx10_ASAP7_75t_R + PLACED ( 57000 143000 ) N ;
    - band_19_0 DECAPx10_ASAP7_75t_R + PLACED ( 60000 83000 ) N ;
    - band_19_1 DECAPx10_ASAP7_75t_R + PLACED ( 60000 103000 ) N ;
    - band_19_2 DECAPx10_ASAP7_75t_R + PLACED ( 60000 123000 ) N ;
    - band_19_3 DECAPx10_ASAP7_75t_R + PLACED ( 60000 143000 ) N ;
    - band_20_0 DECAPx10_ASAP7_75t_R + PLACED ( 63000 83000 ) N ;
    - band_20_1 DECAPx10_ASAP7_75t_R + PLACED ( 63000 103000 ) N ;
    - band_20_2 DECAPx10_ASAP7_75t_R + PLACED ( 63000 123000 ) N ;
    - band_20_3 DECAPx10_ASAP7_75t_R + PLACED ( 63000 143000 ) N ;
    - band_21_0 DECAPx10_ASAP7_75t_R + PLACED ( 66000 83000 ) N ;
    - band_21_1 DECAPx10_ASAP7_75t_R + PLACED ( 66000 103000 ) N ;
    - band_21_2 DECAPx10_ASAP7_75t_R + PLACED ( 66000 123000 ) N ;
    - band_21_3 DECAPx10_ASAP7_75t_R + PLACED ( 66000 143000 ) N ;
    - band_22_0 DECAPx10_ASAP7_75t_R + PLACED ( 69000 83000 ) N ;
    - band_22_1 DECAPx10_ASAP7_75t_R + PLACED ( 69000 103000 ) N ;
    - band_22_2 DECAPx10_ASAP7_75t_R + PLACED ( 69000 123000 ) N ;
    - band_22_3 DECAPx10_ASAP7_75t_R + PLACED ( 69000 143000 ) N ;
    - band_23_0 DECAPx10_ASAP7_75t_R + PLACED ( 72000 83000 ) N ;
    - band_23_1 DECAPx10_ASAP7_75t_R + PLACED ( 72000 103000 ) N ;
    - band_23_2 DECAPx10_ASAP7_75t_R + PLACED ( 72000 123000 ) N ;
    - band_23_3 DECAPx10_ASAP7_75t_R + PLACED ( 72000 143000 ) N ;
    - band_24_0 DECAPx10_ASAP7_75t_R + PLACED ( 75000 83000 ) N ;
    - band_24_1 DECAPx10_ASAP7_75t_R + PLACED ( 75000 103000 ) N ;
    - band_24_2 DECAPx10_ASAP7_75t_R + PLACED ( 75000 123000 ) N ;
    - band_24_3 DECAPx10_ASAP7_75t_R + PLACED ( 75000 143000 ) N ;
    - band_25_0 DECAPx10_ASAP7_75t_R + PLACED ( 78000 83000 ) N ;
    - band_25_1 DECAPx10_ASAP7_75t_R + PLACED ( 78000 103000 ) N ;
    - band_25_2 DECAPx10_ASAP7_75t_R + PLACED ( 78000 123000 ) N ;
    - band_25_3 DECAPx10_ASAP7_75t_R + PLACED ( 78000 143000 ) N ;
    - band_26_0 DECAPx10_ASAP7_75t_R + PLACED ( 81000 83000 ) N ;
    - band_26_1 DECAPx10_ASAP7_75t_R + PLACED ( 81000 103000 ) N ;
    - band_26_2 DECAPx10_ASAP7_75t_R + PLACED ( 81000 123000 ) N ;
    - band_26_3 DECAPx10_ASAP7_75t_R + PLACED ( 81000 143000 ) N ;
    - band_27_0 DECAPx10_ASAP7_75t_R + PLACED ( 84000 83000 ) N ;
    - band_27_1 DECAPx10_ASAP7_75t_R + PLACED ( 84000 103000 ) N ;
    - band_27_2 DECAPx10_ASAP7_75t_R + PLACED ( 84000 123000 ) N ;
    - band_27_3 DECAPx10_ASAP7_75t_R + PLACED ( 84000 143000 ) N ;
    - band_28_0 DECAPx10_ASAP7_75t_R + PLACED ( 87000 83000 ) N ;
    - band_28_1 DECAPx10_ASAP7_75t_R + PLACED ( 87000 103000 ) N ;
    - band_28_2 DECAPx10_ASAP7_75t_R + PLACED ( 87000 123000 ) N ;
    - band_28_3 DECAPx10_ASAP7_75t_R + PLACED ( 87000 143000 ) N ;
    - band_29_0 DECAPx10_ASAP7_75t_R + PLACED ( 90000 83000 ) N ;
    - band_29_1 DECAPx10_ASAP7_75t_R + PLACED ( 90000 103000 ) N ;
    - band_29_2 DECAPx10_ASAP7_75t_R + PLACED ( 90000 123000 ) N ;
    - band_29_3 DECAPx10_ASAP7_75t_R + PLACED ( 90000 143000 ) N ;
    - band_30_0 DECAPx10_ASAP7_75t_R + PLACED ( 93000 83000 ) N ;
    - band_30_1 DECAPx10_ASAP7_75t_R + PLACED ( 93000 103000 ) N ;
    - band_30_2 DECAPx10_ASAP7_75t_R + PLACED ( 93000 123000 ) N ;
    - band_30_3 DECAPx10_ASAP7_75t_R + PLACED ( 93000 143000 ) N ;
    - band_31_0 DECAPx10_ASAP7_75t_R + PLACED ( 96000 83000 ) N ;
    - band_31_1 DECAPx10_ASAP7_75t_R + PLACED ( 96000 103000 ) N ;
    - band_31_2 DECAPx10_ASAP7_75t_R + PLACED ( 96000 123000 ) N ;
    - band_31_3 DECAPx10_ASAP7_75t_R + PLACED ( 96000 143000 ) N ;
    - band_32_0 DECAPx10_ASAP7_75t_R + PLACED ( 99000 83000 ) N ;
    - band_32_1 DECAPx10_ASAP7_75t_R + PLACED ( 99000 103000 ) N ;
    - band_32_2 DECAPx10_ASAP7_75t_R + PLACED ( 99000 123000 ) N ;
    - band_32_3 DECAPx10_ASAP7_75t_R + PLACED ( 99000 143000 ) N ;
    - band_33_0 DECAPx10_ASAP7_75t_R + PLACED ( 102000 83000 ) N ;
    - band_33_1 DECAPx10_ASAP7_75t_R + PLACED ( 102000 103000 ) N ;
    - band_33_2 DECAPx10_ASAP7_75t_R + PLACED ( 102000 123000 ) N ;
    - band_33_3 DECAPx10_ASAP7_75t_R + PLACED ( 102000 143000 ) N ;
    - band_34_0 DECAPx10_ASAP7_75t_R + PLACED ( 105000 83000 ) N ;
    - band_34_1 DECAPx10_ASAP7_75t_R + PLACED ( 105000 103000 ) N ;
    - band_34_2 DECAPx10_ASAP7_75t_R + PLACED ( 105000 123000 ) N ;
    - band_34_3 DECAPx10_ASAP7_75t_R + PLACED ( 105000 143000 ) N ;
    - band_35_0 DECAPx10_ASAP7_75t_R + PLACED ( 108000 83000 ) N ;
    - band_35_1 DECAPx10_ASAP7_75t_R + PLACED ( 108000 103000 ) N ;
    - band_35_2 DECAPx10_ASAP7_75t_R + PLACED ( 108000 123000 ) N ;
    - band_35_3 DECAPx10_ASAP7_75t_R + PLACED ( 108000 143000 ) N ;
    - band_36_0 DECAPx10_ASAP7_75t_R + PLACED ( 111000 83000 ) N ;
    - band_36_1 DECAPx10_ASAP7_75t_R + PLACED ( 111000 103000 ) N ;
    - band_36_2 DECAPx10_ASAP7_75t_R + PLACED ( 111000 123000 ) N ;
    - band_36_3 DECAPx10_ASAP7_75t_R + PLACED ( 111000 143000 ) N ;
    - band_37_0 DECAPx10_ASAP7_75t_R + PLACED ( 114000 83000 ) N ;
    - band_37_1 DECAPx10_ASAP7_75t_R + PLACED ( 114000 103000 ) N ;
    - band_37_2 DECAPx10_ASAP7_75t_R + PLACED ( 114000 123000 ) N ;
    - band_37_3 DECAPx10_ASAP7_75t_R + PLACED ( 114000 143000 ) N ;
    - band_38_0 DECAPx10_ASAP7_75t_R + PLACED ( 117000 83000 ) N ;
    - band_38_1 DECAPx10_ASAP7_75t_R + PLACED ( 117000 103000 ) N ;
    - band_38_2 DECAPx10_ASAP7_75t_R + PLACED ( 117000 123000 ) N ;
    - band_38_3 DECAPx10_ASAP7_75t_R + PLACED ( 117000 143000 ) N ;
    - band_39_0 DECAPx10_ASAP7_75t_R + PLACED ( 120000 83000 ) N ;
    - band_39_1 DECAPx10_ASAP7_75t_R + PLACED ( 120000 103000 ) N ;
    - band_39_2 DECAPx10_ASAP7_75t_R + PLACED ( 120000 123000 ) N ;
    - band_39_3 DECAPx10_ASAP7_75t_R + PLACED ( 120000 143000 ) N ;
    - band_40_0 DECAPx10_ASAP7_75t_R + PLACED ( 123000 83000 ) N ;
    - band_40_1 DECAPx10_ASAP7_75t_R + PLACED ( 123000 103000 ) N ;
    - band_40_2 DECAPx10_ASAP7_75t_R + PLACED ( 123000 123000 ) N ;
    - band_40_3 DECAPx10_ASAP7_75t_R + PLACED ( 123000 143000 ) N ;
    - band_41_0 DECAPx10_ASAP7_75t_R + PLACED ( 126000 83000 ) N ;
    - band_41_1 DECAPx10_ASAP7_75t_R + PLACED ( 126000 103000 ) N ;
    - band_41_2 DECAPx10_ASAP7_75t_R + PLACED ( 126000 123000 ) N ;
    - band_41_3 DECAPx10_ASAP7_75t_R + PLACED ( 126000 143000 ) N ;
    - band_42_0 DECAPx10_ASAP7_75t_R + PLACED ( 129000 83000 ) N ;
    - band_42_1 DECAPx10_ASAP7_75t_R + PLACED ( 129000 103000 ) N ;
    - band_42_2 DECAPx10_ASAP7_75t_R + PLACED ( 129000 123000 ) N ;
    - band_42_3 DECAPx10_ASAP7_75t_R + PLACED ( 129000 143000 ) N ;
    - band_43_0 DECAPx10_ASAP7_75t_R + PLACED ( 132000 83000 ) N ;
    - band_43_1 DECAPx10_ASAP7_75t_R + PLACED ( 132000 103000 ) N ;
    - band_43_2 DECAPx10_ASAP7_75t_R + PLACED ( 132000 123000 ) N ;
    - band_43_3 DECAPx10_ASAP7_75t_R + PLACED ( 132000 143000 ) N ;
    - band_44_0 DECAPx10_ASAP7_75t_R + PLACED ( 135000 83000 ) N ;
    - band_44_1 DECAPx10_ASAP7_75t_R + PLACED ( 135000 103000 ) N ;
    - band_44_2 DECAPx10_ASAP7_75t_R + PLACED ( 135000 123000 ) N ;
    - band_44_3 DECAPx10_ASAP7_75t_R + PLACED ( 135000 143000 ) N ;
    - band_45_0 DECAPx10_ASAP7_75t_R + PLACED ( 138000 83000 ) N ;
    - band_45_1 DECAPx10_ASAP7_75t_R + PLACED ( 138000 103000 ) N ;
    - band_45_2 DECAPx10_ASAP7_75t_R + PLACED ( 138000 123000 ) N ;
    - band_45_3 DECAPx10_ASAP7_75t_R + PLACED ( 138000 143000 ) N ;
    - band_46_0 DECAPx10_ASAP7_75t_R + PLACED ( 141000 83000 ) N ;
    - band_46_1 DECAPx10_ASAP7_75t_R + PLACED ( 141000 103000 ) N ;
    - band_46_2 DECAPx10_ASAP7_75t_R + PLACED ( 141000 123000 ) N ;
    - band_46_3 DECAPx10_ASAP7_75t_R + PLACED ( 141000 143000 ) N ;
    - band_47_0 DECAPx10_ASAP7_75t_R + PLACED ( 144000 83000 ) N ;
    - band_47_1 DECAPx10_ASAP7_75t_R + PLACED ( 144000 103000 ) N ;
    - band_47_2 DECAPx10_ASAP7_75t_R + PLACED ( 144000 123000 ) N ;
    - band_47_3 DECAPx10_ASAP7_75t_R + PLACED ( 144000 143000 ) N ;
    - band_48_0 DECAPx10_ASAP7_75t_R + PLACED ( 147000 83000 ) N ;
    - band_48_1 DECAPx10_ASAP7_75t_R + PLACED ( 147000 103000 ) N ;
    - band_48_2 DECAPx10_ASAP7_75t_R + PLACED ( 147000 123000 ) N ;
    - band_48_3 DECAPx10_ASAP7_75t_R + PLACED ( 147000 143000 ) N ;
    - band_49_0 DECAPx10_ASAP7_75t_R + PLACED ( 150000 83000 ) N ;
    - band_49_1 DECAPx10_ASAP7_75t_R + PLACED ( 150000 103000 ) N ;
    - band_49_2 DECAPx10_ASAP7_75t_R + PLACED ( 150000 123000 ) N ;
    - band_49_3 DECAPx10_ASAP7_75t_R + PLACED ( 150000 143000 ) N ;
    - band_50_0 DECAPx10_ASAP7_75t_R + PLACED ( 153000 83000 ) N ;
    - band_50_1 DECAPx10_ASAP7_75t_R + PLACED ( 153000 103000 ) N ;
    - band_50_2 DECAPx10_ASAP7_75t_R + PLACED ( 153000 123000 ) N ;
    - band_50_3 DECAPx10_ASAP7_75t_R + PLACED ( 153000 143000 ) N ;
    - band_51_0 DECAPx10_ASAP7_75t_R + PLACED ( 156000 83000 ) N ;
    - band_51_1 DECAPx10_ASAP7_75t_R + PLACED ( 156000 103000 ) N ;
    - band_51_2 DECAPx10_ASAP7_75t_R + PLACED ( 156000 123000 ) N ;
    - band_51_3 DECAPx10_ASAP7_75t_R + PLACED ( 156000 143000 ) N ;
    - band_52_0 DECAPx10_ASAP7_75t_R + PLACED ( 159000 83000 ) N ;
    - band_52_1 DECAPx10_ASAP7_75t_R + PLACED ( 159000 103000 ) N ;
    - band_52_2 DECAPx10_ASAP7_75t_R + PLACED ( 159000 123000 ) N ;
    - band_52_3 DECAPx10_ASAP7_75t_R + PLACED ( 159000 143000 ) N ;
    - band_53_0 DECAPx10_ASAP7_75t_R + PLACED ( 162000 83000 ) N ;
    - band_53_1 DECAPx10_ASAP7_75t_R + PLACED ( 162000 103000 ) N ;
    - band_53_2 DECAPx10_ASAP7_75t_R + PLACED ( 162000 123000 ) N ;
    - band_53_3 DECAPx10_ASAP7_75t_R + PLACED ( 162000 143000 ) N ;
    - band_54_0 DECAPx10_ASAP7_75t_R + PLACED ( 165000 83000 ) N ;
    - band_54_1 DECAPx10_ASAP7_75t_R + PLACED ( 165000 103000 ) N ;
    - band_54_2 DECAPx10_ASAP7_75t_R + PLACED ( 165000 123000 ) N ;
    - band_54_3 DECAPx10_ASAP7_75t_R + PLACED ( 165000 143000 ) N ;
    - band_55_0 DECAPx10_ASAP7_75t_R + PLACED ( 168000 83000 ) N ;
    - band_55_1 DECAPx10_ASAP7_75t_R + PLACED ( 168000 103000 ) N ;
    - band_55_2 DECAPx10_ASAP7_75t_R + PLACED ( 168000 123000 ) N ;
    - band_55_3 DECAPx10_ASAP7_75t_R + PLACED ( 168000 143000 ) N ;
    - band_56_0 DECAPx10_ASAP7_75t_R + PLACED ( 171000 83000 ) N ;
    - band_56_1 DECAPx10_ASAP7_75t_R + PLACED ( 171000 103000 ) N ;
    - band_56_2 DECAPx10_ASAP7_75t_R + PLACED ( 171000 123000 ) N ;
    - band_56_3 DECAPx10_ASAP7_75t_R + PLACED ( 171000 143000 ) N ;
    - band_57_0 DECAPx10_ASAP7_75t_R + PLACED ( 174000 83000 ) N ;
    - band_57_1 DECAPx10_ASAP7_75t_R + PLACED ( 174000 103000 ) N ;
    - band_57_2 DECAPx10_ASAP7_75t_R + PLACED ( 174000 123000 ) N ;
    - band_57_3 DECAPx10_ASAP7_75t_R + PLACED ( 174000 143000 ) N ;
    - band_58_0 DECAPx10_ASAP7_75t_R + PLACED ( 177000 83000 ) N ;
    - band_58_1 DECAPx10_ASAP7_75t_R + PLACED ( 177000 103000 ) N ;
    - band_58_2 DECAPx10_ASAP7_75t_R + PLACED ( 177000 123000 ) N ;
    - band_58_3 DECAPx10_ASAP7_75t_R + PLACED ( 177000 143000 ) N ;
    - band_59_0 DECAPx10_ASAP7_75t_R + PLACED ( 180000 83000 ) N ;
    - band_59_1 DECAPx10_ASAP7_75t_R + PLACED ( 180000 103000 ) N ;
    - band_59_2 DECAPx10_ASAP7_75t_R + PLACED ( 180000 123000 ) N ;
    - band_59_3 DECAPx10_ASAP7_75t_R + PLACED ( 180000 143000 ) N ;
END COMPONENTS
PINS 1 ;
    - vox_in_valid + NET vox_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 212710 125000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 2000 ) ( 1000 2000 )
      NEW M9 1600 + SHAPE STRIPE ( 2000 0 ) ( 2000 1000 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
