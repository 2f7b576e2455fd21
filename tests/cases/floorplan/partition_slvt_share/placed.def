VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sce_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140238 101520 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2557 BY 1 STEP 54 0 ;
COMPONENTS 402 ;
    - u_weight_store.u_bank0.u_macro fakeram7_64x256 + FIXED ( 1080 53352 ) FN ;
    - u_weight_store.u_bank1.u_macro fakeram7_64x256 + FIXED ( 105894 53352 ) N ;
    - logic_0_0 DECAPx10_ASAP7_75t_SL + PLACED ( 40000 2000 ) N ;
    - logic_0_1 DECAPx10_ASAP7_75t_R + PLACED ( 40000 7000 ) N ;
    - logic_0_2 DECAPx10_ASAP7_75t_R + PLACED ( 40000 12000 ) N ;
    - logic_0_3 DECAPx10_ASAP7_75t_R + PLACED ( 40000 17000 ) N ;
    - logic_0_4 DECAPx10_ASAP7_75t_SL + PLACED ( 40000 22000 ) N ;
    - logic_0_5 DECAPx10_ASAP7_75t_SL + PLACED ( 40000 27000 ) N ;
    - logic_0_6 DECAPx10_ASAP7_75t_R + PLACED ( 40000 32000 ) N ;
    - logic_0_7 DECAPx10_ASAP7_75t_R + PLACED ( 40000 37000 ) N ;
    - logic_0_8 DECAPx10_ASAP7_75t_R + PLACED ( 40000 42000 ) N ;
    - logic_0_9 DECAPx10_ASAP7_75t_SL + PLACED ( 40000 47000 ) N ;
    - logic_1_0 DECAPx10_ASAP7_75t_SL + PLACED ( 41000 2000 ) N ;
    - logic_1_1 DECAPx10_ASAP7_75t_R + PLACED ( 41000 7000 ) N ;
    - logic_1_2 DECAPx10_ASAP7_75t_R + PLACED ( 41000 12000 ) N ;
    - logic_1_3 DECAPx10_ASAP7_75t_R + PLACED ( 41000 17000 ) N ;
    - logic_1_4 DECAPx10_ASAP7_75t_SL + PLACED ( 41000 22000 ) N ;
    - logic_1_5 DECAPx10_ASAP7_75t_SL + PLACED ( 41000 27000 ) N ;
    - logic_1_6 DECAPx10_ASAP7_75t_R + PLACED ( 41000 32000 ) N ;
    - logic_1_7 DECAPx10_ASAP7_75t_R + PLACED ( 41000 37000 ) N ;
    - logic_1_8 DECAPx10_ASAP7_75t_R + PLACED ( 41000 42000 ) N ;
    - logic_1_9 DECAPx10_ASAP7_75t_SL + PLACED ( 41000 47000 ) N ;
    - logic_2_0 DECAPx10_ASAP7_75t_SL + PLACED ( 42000 2000 ) N ;
    - logic_2_1 DECAPx10_ASAP7_75t_R + PLACED ( 42000 7000 ) N ;
    - logic_2_2 DECAPx10_ASAP7_75t_R + PLACED ( 42000 12000 ) N ;
    - logic_2_3 DECAPx10_ASAP7_75t_R + PLACED ( 42000 17000 ) N ;
    - logic_2_4 DECAPx10_ASAP7_75t_SL + PLACED ( 42000 22000 ) N ;
    - logic_2_5 DECAPx10_ASAP7_75t_SL + PLACED ( 42000 27000 ) N ;
    - logic_2_6 DECAPx10_ASAP7_75t_R + PLACED ( 42000 32000 ) N ;
    - logic_2_7 DECAPx10_ASAP7_75t_R + PLACED ( 42000 37000 ) N ;
    - logic_2_8 DECAPx10_ASAP7_75t_R + PLACED ( 42000 42000 ) N ;
    - logic_2_9 DECAPx10_ASAP7_75t_SL + PLACED ( 42000 47000 ) N ;
    - logic_3_0 DECAPx10_ASAP7_75t_SL + PLACED ( 43000 2000 ) N ;
    - logic_3_1 DECAPx10_ASAP7_75t_R + PLACED ( 43000 7000 ) N ;
    - logic_3_2 DECAPx10_ASAP7_75t_R + PLACED ( 43000 12000 ) N ;
    - logic_3_3 DECAPx10_ASAP7_75t_R + PLACED ( 43000 17000 ) N ;
    - logic_3_4 DECAPx10_ASAP7_75t_SL + PLACED ( 43000 22000 ) N ;
    - logic_3_5 DECAPx10_ASAP7_75t_SL + PLACED ( 43000 27000 ) N ;
    - logic_3_6 DECAPx10_ASAP7_75t_R + PLACED ( 43000 32000 ) N ;
    - logic_3_7 DECAPx10_ASAP7_75t_R + PLACED ( 43000 37000 ) N ;
    - logic_3_8 DECAPx10_ASAP7_75t_R + PLACED ( 43000 42000 ) N ;
    - logic_3_9 DECAPx10_ASAP7_75t_SL + PLACED ( 43000 47000 ) N ;
    - logic_4_0 DECAPx10_ASAP7_75t_SL + PLACED ( 44000 2000 ) N ;
    - logic_4_1 DECAPx10_ASAP7_75t_R + PLACED ( 44000 7000 ) N ;
    - logic_4_2 DECAPx10_ASAP7_75t_R + PLACED ( 44000 12000 ) N ;
    - logic_4_3 DECAPx10_ASAP7_75t_R + PLACED ( 44000 17000 ) N ;
    - logic_4_4 DECAPx10_ASAP7_75t_SL + PLACED ( 44000 22000 ) N ;
    - logic_4_5 DECAPx10_ASAP7_75t_SL + PLACED ( 44000 27000 ) N ;
    - logic_4_6 DECAPx10_ASAP7_75t_R + PLACED ( 44000 32000 ) N ;
    - logic_4_7 DECAPx10_ASAP7_75t_R + PLACED ( 44000 37000 ) N ;
    - logic_4_8 DECAPx10_ASAP7_75t_R + PLACED ( 44000 42000 ) N ;
    - logic_4_9 DECAPx10_ASAP7_75t_SL + PLACED ( 44000 47000 ) N ;
    - logic_5_0 DECAPx10_ASAP7_75t_SL + PLACED ( 45000 2000 ) N ;
    - logic_5_1 DECAPx10_ASAP7_75t_R + PLACED ( 45000 7000 ) N ;
    - logic_5_2 DECAPx10_ASAP7_75t_R + PLACED ( 45000 12000 ) N ;
    - logic_5_3 DECAPx10_ASAP7_75t_R + PLACED ( 45000 17000 ) N ;
    - logic_5_4 DECAPx10_ASAP7_75t_SL + PLACED ( 45000 22000 ) N ;
    - logic_5_5 DECAPx10_ASAP7_75t_SL + PLACED ( 45000 27000 ) N ;
    - logic_5_6 DECAPx10_ASAP7_75t_R + PLACED ( 45000 32000 ) N ;
    - logic_5_7 DECAPx10_ASAP7_75t_R + PLACED ( 45000 37000 ) N ;
    - logic_5_8 DECAPx10_ASAP7_75t_R + PLACED ( 45000 42000 ) N ;
    - logic_5_9 DECAPx10_ASAP7_75t_SL + PLACED ( 45000 47000 ) N ;
    - logic_6_0 DECAPx10_ASAP7_75t_SL + PLACED ( 46000 2000 ) N ;
    - logic_6_1 DECAPx10_ASAP7_75t_R + PLACED ( 46000 7000 ) N ;
    - logic_6_2 DECAPx10_ASAP7_75t_R + PLACED ( 46000 12000 ) N ;
    - logic_6_3 DECAPx10_ASAP7_75t_R + PLACED ( 46000 17000 ) N ;
    - logic_6_4 DECAPx10_ASAP7_75t_SL + PLACED ( 46000 22000 ) N ;
    - logic_6_5 DECAPx10_ASAP7_75t_SL + PLACED ( 46000 27000 ) N ;
    - logic_6_6 DECAPx10_ASAP7_75t_R + PLACED ( 46000 32000 ) N ;
    - logic_6_7 DECAPx10_ASAP7_75t_R + PLACED ( 46000 37000 ) N ;
    - logic_6_8 DECAPx10_ASAP7_75t_R + PLACED ( 46000 42000 ) N ;
    - logic_6_9 DECAPx10_ASAP7_75t_SL + PLACED ( 46000 47000 ) N ;
    - logic_7_0 DECAPx10_ASAP7_75t_SL + PLACED ( 47000 2000 ) N ;
    - logic_7_1 DECAPx10_ASAP7_75t_R + PLACED ( 47000 7000 ) N ;
    - logic_7_2 DECAPx10_ASAP7_75t_R + PLACED ( 47000 12000 ) N ;
    - logic_7_3 DECAPx10_ASAP7_75t_R + PLACED ( 47000 17000 ) N ;
    - logic_7_4 DECAPx10_ASAP7_75t_SL + PLACED ( 47000 22000 ) N ;
    - logic_7_5 DECAPx10_ASAP7_75t_SL + PLACED ( 47000 27000 ) N ;
    - logic_7_6 DECAPx10_ASAP7_75t_R + PLACED ( 47000 32000 ) N ;
    - logic_7_7 DECAPx10_ASAP7_75t_R + PLACED ( 47000 37000 ) N ;
    - logic_7_8 DECAPx10_ASAP7_75t_R + PLACED ( 47000 42000 ) N ;
    - logic_7_9 DECAPx10_ASAP7_75t_SL + PLACED ( 47000 47000 ) N ;
    - logic_8_0 DECAPx10_ASAP7_75t_SL + PLACED ( 48000 2000 ) N ;
    - logic_8_1 DECAPx10_ASAP7_75t_R + PLACED ( 48000 7000 ) N ;
    - logic_8_2 DECAPx10_ASAP7_75t_R + PLACED ( 48000 12000 ) N ;
    - logic_8_3 DECAPx10_ASAP7_75t_R + PLACED ( 48000 17000 ) N ;
    - logic_8_4 DECAPx10_ASAP7_75t_SL + PLACED ( 48000 22000 ) N ;
    - logic_8_5 DECAPx10_ASAP7_75t_SL + PLACED ( 48000 27000 ) N ;
    - logic_8_6 DECAPx10_ASAP7_75t_R + PLACED ( 48000 32000 ) N ;
    - logic_8_7 DECAPx10_ASAP7_75t_R + PLACED ( 48000 37000 ) N ;
    - logic_8_8 DECAPx10_ASAP7_75t_R + PLACED ( 48000 42000 ) N ;
    - logic_8_9 DECAPx10_ASAP7_75t_SL + PLACED ( 48000 47000 ) N ;
    - logic_9_0 DECAPx10_ASAP7_75t_SL + PLACED ( 49000 2000 ) N ;
    - logic_9_1 DECAPx10_ASAP7_75t_R + PLACED ( 49000 7000 ) N ;
    - logic_9_2 DECAPx10_ASAP7_75t_R + PLACED ( 49000 12000 ) N ;
    - logic_9_3 DECAPx10_ASAP7_75t_R + PLACED ( 49000 17000 ) N ;
    - logic_9_4 DECAPx10_ASAP7_75t_SL + PLACED ( 49000 22000 ) N ;
    - logic_9_5 DECAPx10_ASAP7_75t_SL + PLACED ( 49000 27000 ) N ;
    - logic_9_6 DECAPx10_ASAP7_75t_R + PLACED ( 49000 32000 ) N ;
    - logic_9_7 DECAPx10_ASAP7_75t_R + PLACED ( 49000 37000 ) N ;
    - logic_9_8 DECAPx10_ASAP7_75t_R + PLACED ( 49000 42000 ) N ;
    - logic_9_9 DECAPx10_ASAP7_75t_SL + PLACED ( 49000 47000 ) N ;
    - logic_10_0 DECAPx10_ASAP7_75t_SL + PLACED ( 50000 2000 ) N ;
    - logic_10_1 DECAPx10_ASAP7_75t_R + PLACED ( 50000 7000 ) N ;
    - logic_10_2 DECAPx10_ASAP7_75t_R + PLACED ( 50000 12000 ) N ;
    - logic_10_3 DECAPx10_ASAP7_75t_R + PLACED ( 50000 17000 ) N ;
    - logic_10_4 DECAPx10_ASAP7_75t_SL + PLACED ( 50000 22000 ) N ;
    - logic_10_5 DECAPx10_ASAP7_75t_SL + PLACED ( 50000 27000 ) N ;
    - logic_10_6 DECAPx10_ASAP7_75t_R + PLACED ( 50000 32000 ) N ;
    - logic_10_7 DECAPx10_ASAP7_75t_R + PLACED ( 50000 37000 ) N ;
    - logic_10_8 DECAPx10_ASAP7_75t_R + PLACED ( 50000 42000 ) N ;
    - logic_10_9 DECAPx10_ASAP7_75t_SL + PLACED ( 50000 47000 ) N ;
    - logic_11_0 DECAPx10_ASAP7_75t_SL + PLACED ( 51000 2000 ) N ;
    - logic_11_1 DECAPx10_ASAP7_75t_R + PLACED ( 51000 7000 ) N ;
    - logic_11_2 DECAPx10_ASAP7_75t_R + PLACED ( 51000 12000 ) N ;
    - logic_11_3 DECAPx10_ASAP7_75t_R + PLACED ( 51000 17000 ) N ;
    - logic_11_4 DECAPx10_ASAP7_75t_SL + PLACED ( 51000 22000 ) N ;
    - logic_11_5 DECAPx10_ASAP7_75t_SL + PLACED ( 51000 27000 ) N ;
    - logic_11_6 DECAPx10_ASAP7_75t_R + PLACED ( 51000 32000 ) N ;
    - logic_11_7 DECAPx10_ASAP7_75t_R + PLACED ( 51000 37000 ) N ;
    - logic_11_8 DECAPx10_ASAP7_75t_R + PLACED ( 51000 42000 ) N ;
    - logic_11_9 DECAPx10_ASAP7_75t_SL + PLACED ( 51000 47000 ) N ;
    - logic_12_0 DECAPx10_ASAP7_75t_SL + PLACED ( 52000 2000 ) N ;
    - logic_12_1 DECAPx10_ASAP7_75t_R + PLACED ( 52000 7000 ) N ;
    - logic_12_2 DECAPx10_ASAP7_75t_R + PLACED ( 52000 12000 ) N ;
    - logic_12_3 DECAPx10_ASAP7_75t_R + PLACED ( 52000 17000 ) N ;
    - logic_12_4 DECAPx10_ASAP7_75t_SL + PLACED ( 52000 22000 ) N ;
    - logic_12_5 DECAPx10_ASAP7_75t_SL + PLACED ( 52000 27000 ) N ;
    - logic_12_6 DECAPx10_ASAP7_75t_R + PLACED ( 52000 32000 ) N ;
    - logic_12_7 DECAPx10_ASAP7_75t_R + PLACED ( 52000 37000 ) N ;
    - logic_12_8 DECAPx10_ASAP7_75t_R + PLACED ( 52000 42000 ) N ;
    - logic_12_9 DECAPx10_ASAP7_75t_SL + PLACED ( 52000 47000 ) N ;
    - logic_13_0 DECAPx10_ASAP7_75t_SL + PLACED ( 53000 2000 ) N ;
    - logic_13_1 DECAPx10_ASAP7_75t_R + PLACED ( 53000 7000 ) N ;
    - logic_13_2 DECAPx10_ASAP7_75t_R + PLACED ( 53000 12000 ) N ;
    - logic_13_3 DECAPx10_ASAP7_75t_R + PLACED ( 53000 17000 ) N ;
    - logic_13_4 DECAPx10_ASAP7_75t_SL + PLACED ( 53000 22000 ) N ;
    - logic_13_5 DECAPx10_ASAP7_75t_SL + PLACED ( 53000 27000 ) N ;
    - logic_13_6 DECAPx10_ASAP7_75t_R + PLACED ( 53000 32000 ) N ;
    - logic_13_7 DECAPx10_ASAP7_75t_R + PLACED ( 53000 37000 ) N ;
    - logic_13_8 DECAPx10_ASAP7_75t_R + PLACED ( 53000 42000 ) N ;
    - logic_13_9 DECAPx10_ASAP7_75t_SL + PLACED ( 53000 47000 ) N ;
    - logic_14_0 DECAPx10_ASAP7_75t_SL + PLACED ( 54000 2000 ) N ;
    - logic_14_1 DECAPx10_ASAP7_75t_R + PLACED ( 54000 7000 ) N ;
    - logic_14_2 DECAPx10_ASAP7_75t_R + PLACED ( 54000 12000 ) N ;
    - logic_14_3 DECAPx10_ASAP7_75t_R + PLACED ( 54000 17000 ) N ;
    - logic_14_4 DECAPx10_ASAP7_75t_SL + PLACED ( 54000 22000 ) N ;
    - logic_14_5 DECAPx10_ASAP7_75t_SL + PLACED ( 54000 27000 ) N ;
    - logic_14_6 DECAPx10_ASAP7_75t_R + PLACED ( 54000 32000 ) N ;
    - logic_14_7 DECAPx10_ASAP7_75t_R + PLACED ( 54000 37000 ) N ;
    - logic_14_8 DECAPx10_ASAP7_75t_R + PLACED ( 54000 42000 ) N ;
    - logic_14_9 DECAPx10_ASAP7_75t_SL + PLACED ( 54000 47000 ) N ;
    - logic_15_0 DECAPx10_ASAP7_75t_SL + PLACED ( 55000 2000 ) N ;
    - logic_15_1 DECAPx10_ASAP7_75t_R + PLACED ( 55000 7000 ) N ;
    - logic_15_2 DECAPx10_ASAP7_75t_R + PLACED ( 55000 12000 ) N ;
    - logic_15_3 DECAPx10_ASAP7_75t_R + PLACED ( 55000 17000 ) N ;
    - logic_15_4 DECAPx10_ASAP7_75t_SL + PLACED ( 55000 22000 ) N ;
    - logic_15_5 DECAPx10_ASAP7_75t_SL + PLACED ( 55000 27000 ) N ;
    - logic_15_6 DECAPx10_ASAP7_75t_R + PLACED ( 55000 32000 ) N ;
    - logic_15_7 DECAPx10_ASAP7_75t_R + PLACED ( 55000 37000 ) N ;
    - logic_15_8 DECAPx10_ASAP7_75t_R + PLACED ( 55000 42000 ) N ;
    - logic_15_9 DECAPx10_ASAP7_75t_SL + PLACED ( 55000 47000 ) N ;
    - logic_16_0 DECAPx10_ASAP7_75t_SL + PLACED ( 56000 2000 ) N ;
    - logic_16_1 DECAPx10_ASAP7_75t_R + PLACED ( 56000 7000 ) N ;
    - logic_16_2 DECAPx10_ASAP7_75t_R + PLACED ( 56000 12000 ) N ;
    - logic_16_3 DECAPx10_ASAP7_75t_R + PLACED ( 56000 17000 ) N ;
    - logic_16_4 DECAPx10_ASAP7_75t_SL + PLACED ( 56000 22000 ) N ;
    - logic_16_5 DECAPx10_ASAP7_75t_SL + PLACED ( 56000 27000 ) N ;
    - logic_16_6 DECAPx10_ASAP7_75t_R + PLACED ( 56000 32000 ) N ;
    - logic_16_7 DECAPx10_ASAP7_75t_R + PLACED ( 56000 37000 ) N ;
    - logic_16_8 DECAPx10_ASAP7_75t_R + PLACED ( 56000 42000 ) N ;
    - logic_16_9 DECAPx10_ASAP7_75t_SL + PLACED ( 56000 47000 ) N ;
    - logic_17_0 DECAPx10_ASAP7_75t_SL + PLACED ( 57000 2000 ) N ;
    - logic_17_1 DECAPx10_ASAP7_75t_R + PLACED ( 57000 7000 ) N ;
    - logic_17_2 DECAPx10_ASAP7_75t_R + PLACED ( 57000 12000 ) N ;
    - logic_17_3 DECAPx10_ASAP7_75t_R + PLACED ( 57000 17000 ) N ;
    - logic_17_4 DECAPx10_ASAP7_75t_SL + PLACED ( 57000 22000 ) N ;
    - logic_17_5 DECAPx10_ASAP7_75t_SL + PLACED ( 57000 27000 ) N ;
    - logic_17_6 DECAPx10_ASAP7_75t_R + PLACED ( 57000 32000 ) N ;
    - logic_17_7 DECAPx10_ASAP7_75t_R + PLACED ( 57000 37000 ) N ;
    - logic_17_8 DECAPx10_ASAP7_75t_R + PLACED ( 57000 42000 ) N ;
    - logic_17_9 DECAPx10_ASAP7_75t_SL + PLACED ( 57000 47000 ) N ;
    - logic_18_0 DECAPx10_ASAP7_75t_SL + PLACED ( 58000 2000 ) N ;
    - logic_18_1 DECAPx10_ASAP7_75t_R + PLACED ( 58000 7000 ) N ;
    - logic_18_2 DECAPx10_ASAP7_75t_R + PLACED ( 58000 12000 ) N ;
    - logic_18_3 DECAPx10_ASAP7_75t_R + PLACED ( 58000 17000 ) N ;
    - logic_18_4 DECAPx10_ASAP7_75t_SL + PLACED ( 58000 22000 ) N ;
    - logic_18_5 DECAPx10_ASAP7_75t_SL + PLACED ( 58000 27000 ) N ;
    - logic_18_6 DECAPx10_ASAP7_75t_R + PLACED ( 58000 32000 ) N ;
    - logic_18_7 DECAPx10_ASAP7_75t_R + PLACED ( 58000 37000 ) N ;
    - logic_18_8 DECAPx10_ASAP7_75t_R + PLACED ( 58000 42000 ) N ;
    - logic_18_9 DECAPx10_ASAP7_75t_SL + PLACED ( 58000 47000 ) N ;
    - logic_19_0 DECAPx10_ASAP7_75t_SL + PLACED ( 59000 2000 ) N ;
    - logic_19_1 DECAPx10_ASAP7_75t_R + PLACED ( 59000 7000 ) N ;
    - logic_19_2 DECAPx10_ASAP7_75t_R + PLACED ( 59000 12000 ) N ;
    - logic_19_3 DECAPx10_ASAP7_75t_R + PLACED ( 59000 17000 ) N ;
    - logic_19_4 DECAPx10_ASAP7_75t_SL + PLACED ( 59000 22000 ) N ;
    - logic_19_5 DECAPx10_ASAP7_75t_SL + PLACED ( 59000 27000 ) N ;
    - logic_19_6 DECAPx10_ASAP7_75t_R + PLACED ( 59000 32000 ) N ;
    - logic_19_7 DECAPx10_ASAP7_75t_R + PLACED ( 59000 37000 ) N ;
    - logic_19_8 DECAPx10_ASAP7_75t_R + PLACED ( 59000 42000 ) N ;
    - logic_19_9 DECAPx10_ASAP7_75t_SL + PLACED ( 59000 47000 ) N ;
    - logic_20_0 DECAPx10_ASAP7_75t_SL + PLACED ( 60000 2000 ) N ;
    - logic_20_1 DECAPx10_ASAP7_75t_R + PLACED ( 60000 7000 ) N ;
    - logic_20_2 DECAPx10_ASAP7_75t_R + PLACED ( 60000 12000 ) N ;
    - logic_20_3 DECAPx10_ASAP7_75t_R + PLACED ( 60000 17000 ) N ;
    - logic_20_4 DECAPx10_ASAP7_75t_SL + PLACED ( 60000 22000 ) N ;
    - logic_20_5 DECAPx10_ASAP7_75t_SL + PLACED ( 60000 27000 ) N ;
    - logic_20_6 DECAPx10_ASAP7_75t_R + PLACED ( 60000 32000 ) N ;
    - logic_20_7 DECAPx10_ASAP7_75t_R + PLACED ( 60000 37000 ) N ;
    - logic_20_8 DECAPx10_ASAP7_75t_R + PLACED ( 60000 42000 ) N ;
    - logic_20_9 DECAPx10_ASAP7_75t_SL + PLACED ( 60000 47000 ) N ;
    - logic_21_0 DECAPx10_ASAP7_75t_SL + PLACED ( 61000 2000 ) N ;
    - logic_21_1 DECAPx10_ASAP7_75t_R + PLACED ( 61000 7000 ) N ;
    - logic_21_2 DECAPx10_ASAP7_75t_R + PLACED ( 61000 12000 ) N ;
    - logic_21_3 DECAPx10_ASAP7_75t_R + PLACED ( 61000 17000 ) N ;
    - logic_21_4 DECAPx10_ASAP7_75t_SL + PLACED ( 61000 22000 ) N ;
    - logic_21_5 DECAPx10_ASAP7_75t_SL + PLACED ( 61000 27000 ) N ;
    - logic_21_6 DECAPx10_ASAP7_75t_R + PLACED ( 61000 32000 ) N ;
    - logic_21_7 DECAPx10_ASAP7_75t_R + PLACED ( 61000 37000 ) N ;
    - logic_21_8 DECAPx10_ASAP7_75t_R + PLACED ( 61000 42000 ) N ;
    - logic_21_9 DECAPx10_ASAP7_75t_SL + PLACED ( 61000 47000 ) N ;
    - logic_22_0 DECAPx10_ASAP7_75t_SL + PLACED ( 62000 2000 ) N ;
    - logic_22_1 DECAPx10_ASAP7_75t_R + PLACED ( 62000 7000 ) N ;
    - logic_22_2 DECAPx10_ASAP7_75t_R + PLACED ( 62000 12000 ) N ;
    - logic_22_3 DECAPx10_ASAP7_75t_R + PLACED ( 62000 17000 ) N ;
    - logic_22_4 DECAPx10_ASAP7_75t_SL + PLACED ( 62000 22000 ) N ;
    - logic_22_5 DECAPx10_ASAP7_75t_SL + PLACED ( 62000 27000 ) N ;
    - logic_22_6 DECAPx10_ASAP7_75t_R + PLACED ( 62000 32000 ) N ;
    - logic_22_7 DECAPx10_ASAP7_75t_R + PLACED ( 62000 37000 ) N ;
    - logic_22_8 DECAPx10_ASAP7_75t_R + PLACED ( 62000 42000 ) N ;
    - logic_22_9 DECAPx10_ASAP7_75t_SL + PLACED ( 62000 47000 ) N ;
    - logic_23_0 DECAPx10_ASAP7_75t_SL + PLACED ( 63000 2000 ) N ;
    - logic_23_1 DECAPx10_ASAP7_75t_R + PLACED ( 63000 7000 ) N ;
    - logic_23_2 DECAPx10_ASAP7_75t_R + PLACED ( 63000 12000 ) N ;
    - logic_23_3 DECAPx10_ASAP7_75t_R + PLACED ( 63000 17000 ) N ;
    - logic_23_4 DECAPx10_ASAP7_75t_SL + PLACED ( 63000 22000 ) N ;
    - logic_23_5 DECAPx10_ASAP7_75t_SL + PLACED ( 63000 27000 ) N ;
    - logic_23_6 DECAPx10_ASAP7_75t_R + PLACED ( 63000 32000 ) N ;
    - logic_23_7 DECAPx10_ASAP7_75t_R + PLACED ( 63000 37000 ) N ;
    - logic_23_8 DECAPx10_ASAP7_75t_R + PLACED ( 63000 42000 ) N ;
    - logic_23_9 DECAPx10_ASAP7_75t_SL + PLACED ( 63000 47000 ) N ;
    - logic_24_0 DECAPx10_ASAP7_75t_SL + PLACED ( 64000 2000 ) N ;
    - logic_24_1 DECAPx10_ASAP7_75t_R + PLACED ( 64000 7000 ) N ;
    - logic_24_2 DECAPx10_ASAP7_75t_R + PLACED ( 64000 12000 ) N ;
    - logic_24_3 DECAPx10_ASAP7_75t_R + PLACED ( 64000 17000 ) N ;
    - logic_24_4 DECAPx10_ASAP7_75t_SL + PLACED ( 64000 22000 ) N ;
    - logic_24_5 DECAPx10_ASAP7_75t_SL + PLACED ( 64000 27000 ) N ;
    - logic_24_6 DECAPx10_ASAP7_75t_R + PLACED ( 64000 32000 ) N ;
    - logic_24_7 DECAPx10_ASAP7_75t_R + PLACED ( 64000 37000 ) N ;
    - logic_24_8 DECAPx10_ASAP7_75t_R + PLACED ( 64000 42000 ) N ;
    - logic_24_9 DECAPx10_ASAP7_75t_SL + PLACED ( 64000 47000 ) N ;
    - logic_25_0 DECAPx10_ASAP7_75t_SL + PLACED ( 65000 2000 ) N ;
    - logic_25_1 DECAPx10_ASAP7_75t_R + PLACED ( 65000 7000 ) N ;
    - logic_25_2 DECAPx10_ASAP7_75t_R + PLACED ( 65000 12000 ) N ;
    - logic_25_3 DECAPx10_ASAP7_75t_R + PLACED ( 65000 17000 ) N ;
    - logic_25_4 DECAPx10_ASAP7_75t_SL + PLACED ( 65000 22000 ) N ;
    - logic_25_5 DECAPx10_ASAP7_75t_SL + PLACED ( 65000 27000 ) N ;
    - logic_25_6 DECAPx10_ASAP7_75t_R + PLACED ( 65000 32000 ) N ;
    - logic_25_7 DECAPx10_ASAP7_75t_R + PLACED ( 65000 37000 ) N ;
    - logic_25_8 DECAPx10_ASAP7_75t_R + PLACED ( 65000 42000 ) N ;
    - logic_25_9 DECAPx10_ASAP7_75t_SL + PLACED ( 65000 47000 ) N ;
    - logic_26_0 DECAPx10_ASAP7_75t_SL + PLACED ( 66000 2000 ) N ;
    - logic_26_1 DECAPx10_ASAP7_75t_R + PLACED ( 66000 7000 ) N ;
    - logic_26_2 DECAPx10_ASAP7_75t_R + PLACED ( 66000 12000 ) N ;
    - logic_26_3 DECAPx10_ASAP7_75t_R + PLACED ( 66000 17000 ) N ;
    - logic_26_4 DECAPx10_ASAP7_75t_SL + PLACED ( 66000 22000 ) N ;
    - logic_26_5 DECAPx10_ASAP7_75t_SL + PLACED ( 66000 27000 ) N ;
    - logic_26_6 DECAPx10_ASAP7_75t_R + PLACED ( 66000 32000 ) N ;
    - logic_26_7 DECAPx10_ASAP7_75t_R + PLACED ( 66000 37000 ) N ;
    - logic_26_8 DECAPx10_ASAP7_75t_R + PLACED ( 66000 42000 ) N ;
    - logic_26_9 DECAPx10_ASAP7_75t_SL + PLACED ( 66000 47000 ) N ;
    - logic_27_0 DECAPx10_ASAP7_75t_SL + PLACED ( 67000 2000 ) N ;
    - logic_27_1 DECAPx10_ASAP7_75t_R + PLACED ( 67000 7000 ) N ;
    - logic_27_2 DECAPx10_ASAP7_75t_R + PLACED ( 67000 12000 ) N ;
    - logic_27_3 DECAPx10_ASAP7_75t_R + PLACED ( 67000 17000 ) N ;
    - logic_27_4 DECAPx10_ASAP7_75t_SL + PLACED ( 67000 22000 ) N ;
    - logic_27_5 DECAPx10_ASAP7_75t_SL + PLACED ( 67000 27000 ) N ;
    - logic_27_6 DECAPx10_ASAP7_75t_R + PLACED ( 67000 32000 ) N ;
    - logic_27_7 DECAPx10_ASAP7_75t_R + PLACED ( 67000 37000 ) N ;
    - logic_27_8 DECAPx10_ASAP7_75t_R + PLACED ( 67000 42000 ) N ;
    - logic_27_9 DECAPx10_ASAP7_75t_SL + PLACED ( 67000 47000 ) N ;
    - logic_28_0 DECAPx10_ASAP7_75t_SL + PLACED ( 68000 2000 ) N ;
    - logic_28_1 DECAPx10_ASAP7_75t_R + PLACED ( 68000 7000 ) N ;
    - logic_28_2 DECAPx10_ASAP7_75t_R + PLACED ( 68000 12000 ) N ;
    - logic_28_3 DECAPx10_ASAP7_75t_R + PLACED ( 68000 17000 ) N ;
    - logic_28_4 DECAPx10_ASAP7_75t_SL + PLACED ( 68000 22000 ) N ;
    - logic_28_5 DECAPx10_ASAP7_75t_SL + PLACED ( 68000 27000 ) N ;
    - logic_28_6 DECAPx10_ASAP7_75t_R + PLACED ( 68000 32000 ) N ;
    - logic_28_7 DECAPx10_ASAP7_75t_R + PLACED ( 68000 37000 ) N ;
    - logic_28_8 DECAPx10_ASAP7_75t_R + PLACED ( 68000 42000 ) N ;
    - logic_28_9 DECAPx10_ASAP7_75t_SL + PLACED ( 68000 47000 ) N ;
    - logic_29_0 DECAPx10_ASAP7_75t_SL + PLACED ( 69000 2000 ) N ;
    - logic_29_1 DECAPx10_ASAP7_75t_R + PLACED ( 69000 7000 ) N ;
    - logic_29_2 DECAPx10_ASAP7_75t_R + PLACED ( 69000 12000 ) N ;
    - logic_29_3 DECAPx10_ASAP7_75t_R + PLACED ( 69000 17000 ) N ;
    - logic_29_4 DECAPx10_ASAP7_75t_SL + PLACED ( 69000 22000 ) N ;
    - logic_29_5 DECAPx10_ASAP7_75t_SL + PLACED ( 69000 27000 ) N ;
    - logic_29_6 DECAPx10_ASAP7_75t_R + PLACED ( 69000 32000 ) N ;
    - logic_29_7 DECAPx10_ASAP7_75t_R + PLACED ( 69000 37000 ) N ;
    - logic_29_8 DECAPx10_ASAP7_75t_R + PLACED ( 69000 42000 ) N ;
    - logic_29_9 DECAPx10_ASAP7_75t_SL + PLACED ( 69000 47000 ) N ;
    - logic_30_0 DECAPx10_ASAP7_75t_SL + PLACED ( 70000 2000 ) N ;
    - logic_30_1 DECAPx10_ASAP7_75t_R + PLACED ( 70000 7000 ) N ;
    - logic_30_2 DECAPx10_ASAP7_75t_R + PLACED ( 70000 12000 ) N ;
    - logic_30_3 DECAPx10_ASAP7_75t_R + PLACED ( 70000 17000 ) N ;
    - logic_30_4 DECAPx10_ASAP7_75t_SL + PLACED ( 70000 22000 ) N ;
    - logic_30_5 DECAPx10_ASAP7_75t_SL + PLACED ( 70000 27000 ) N ;
    - logic_30_6 DECAPx10_ASAP7_75t_R + PLACED ( 70000 32000 ) N ;
    - logic_30_7 DECAPx10_ASAP7_75t_R + PLACED ( 70000 37000 ) N ;
    - logic_30_8 DECAPx10_ASAP7_75t_R + PLACED ( 70000 42000 ) N ;
    - logic_30_9 DECAPx10_ASAP7_75t_SL + PLACED ( 70000 47000 ) N ;
    - logic_31_0 DECAPx10_ASAP7_75t_SL + PLACED ( 71000 2000 ) N ;
    - logic_31_1 DECAPx10_ASAP7_75t_R + PLACED ( 71000 7000 ) N ;
    - logic_31_2 DECAPx10_ASAP7_75t_R + PLACED ( 71000 12000 ) N ;
    - logic_31_3 DECAPx10_ASAP7_75t_R + PLACED ( 71000 17000 ) N ;
    - logic_31_4 DECAPx10_ASAP7_75t_SL + PLACED ( 71000 22000 ) N ;
    - logic_31_5 DECAPx10_ASAP7_75t_SL + PLACED ( 71000 27000 ) N ;
    - logic_31_6 DECAPx10_ASAP7_75t_R + PLACED ( 71000 32000 ) N ;
    - logic_31_7 DECAPx10_ASAP7_75t_R + PLACED ( 71000 37000 ) N ;
    - logic_31_8 DECAPx10_ASAP7_75t_R + PLACED ( 71000 42000 ) N ;
    - logic_31_9 DECAPx10_ASAP7_75t_SL + PLACED ( 71000 47000 ) N ;
    - logic_32_0 DECAPx10_ASAP7_75t_SL + PLACED ( 72000 2000 ) N ;
    - logic_32_1 DECAPx10_ASAP7_75t_R + PLACED ( 72000 7000 ) N ;
    - logic_32_2 DECAPx10_ASAP7_75t_R + PLACED ( 72000 12000 ) N ;
    - logic_32_3 DECAPx10_ASAP7_75t_R + PLACED ( 72000 17000 ) N ;
    - logic_32_4 DECAPx10_ASAP7_75t_SL + PLACED ( 72000 22000 ) N ;
    - logic_32_5 DECAPx10_ASAP7_75t_SL + PLACED ( 72000 27000 ) N ;
    - logic_32_6 DECAPx10_ASAP7_75t_R + PLACED ( 72000 32000 ) N ;
    - logic_32_7 DECAPx10_ASAP7_75t_R + PLACED ( 72000 37000 ) N ;
    - logic_32_8 DECAPx10_ASAP7_75t_R + PLACED ( 72000 42000 ) N ;
    - logic_32_9 DECAPx10_ASAP7_75t_SL + PLACED ( 72000 47000 ) N ;
    - logic_33_0 DECAPx10_ASAP7_75t_SL + PLACED ( 73000 2000 ) N ;
    - logic_33_1 DECAPx10_ASAP7_75t_R + PLACED ( 73000 7000 ) N ;
    - logic_33_2 DECAPx10_ASAP7_75t_R + PLACED ( 73000 12000 ) N ;
    - logic_33_3 DECAPx10_ASAP7_75t_R + PLACED ( 73000 17000 ) N ;
    - logic_33_4 DECAPx10_ASAP7_75t_SL + PLACED ( 73000 22000 ) N ;
    - logic_33_5 DECAPx10_ASAP7_75t_SL + PLACED ( 73000 27000 ) N ;
    - logic_33_6 DECAPx10_ASAP7_75t_R + PLACED ( 73000 32000 ) N ;
    - logic_33_7 DECAPx10_ASAP7_75t_R + PLACED ( 73000 37000 ) N ;
    - logic_33_8 DECAPx10_ASAP7_75t_R + PLACED ( 73000 42000 ) N ;
    - logic_33_9 DECAPx10_ASAP7_75t_SL + PLACED ( 73000 47000 ) N ;
    - logic_34_0 DECAPx10_ASAP7_75t_SL + PLACED ( 74000 2000 ) N ;
    - logic_34_1 DECAPx10_ASAP7_75t_R + PLACED ( 74000 7000 ) N ;
    - logic_34_2 DECAPx10_ASAP7_75t_R + PLACED ( 74000 12000 ) N ;
    - logic_34_3 DECAPx10_ASAP7_75t_R + PLACED ( 74000 17000 ) N ;
    - logic_34_4 DECAPx10_ASAP7_75t_SL + PLACED ( 74000 22000 ) N ;
    - logic_34_5 DECAPx10_ASAP7_75t_SL + PLACED ( 74000 27000 ) N ;
    - logic_34_6 DECAPx10_ASAP7_75t_R + PLACED ( 74000 32000 ) N ;
    - logic_34_7 DECAPx10_ASAP7_75t_R + PLACED ( 74000 37000 ) N ;
    - logic_34_8 DECAPx10_ASAP7_75t_R + PLACED ( 74000 42000 ) N ;
    - logic_34_9 DECAPx10_ASAP7_75t_SL + PLACED ( 74000 47000 ) N ;
    - logic_35_0 DECAPx10_ASAP7_75t_SL + PLACED ( 75000 2000 ) N ;
    - logic_35_1 DECAPx10_ASAP7_75t_R + PLACED ( 75000 7000 ) N ;
    - logic_35_2 DECAPx10_ASAP7_75t_R + PLACED ( 75000 12000 ) N ;
    - logic_35_3 DECAPx10_ASAP7_75t_R + PLACED ( 75000 17000 ) N ;
    - logic_35_4 DECAPx10_ASAP7_75t_SL + PLACED ( 75000 22000 ) N ;
    - logic_35_5 DECAPx10_ASAP7_75t_SL + PLACED ( 75000 27000 ) N ;
    - logic_35_6 DECAPx10_ASAP7_75t_R + PLACED ( 75000 32000 ) N ;
    - logic_35_7 DECAPx10_ASAP7_75t_R + PLACED ( 75000 37000 ) N ;
    - logic_35_8 DECAPx10_ASAP7_75t_R + PLACED ( 75000 42000 ) N ;
    - logic_35_9 DECAPx10_ASAP7_75t_SL + PLACED ( 75000 47000 ) N ;
    - logic_36_0 DECAPx10_ASAP7_75t_SL + PLACED ( 76000 2000 ) N ;
    - logic_36_1 DECAPx10_ASAP7_75t_R + PLACED ( 76000 7000 ) N ;
    - logic_36_2 DECAPx10_ASAP7_75t_R + PLACED ( 76000 12000 ) N ;
    - logic_36_3 DECAPx10_ASAP7_75t_R + PLACED ( 76000 17000 ) N ;
    - logic_36_4 DECAPx10_ASAP7_75t_SL + PLACED ( 76000 22000 ) N ;
    - logic_36_5 DECAPx10_ASAP7_75t_SL + PLACED ( 76000 27000 ) N ;
    - logic_36_6 DECAPx10_ASAP7_75t_R + PLACED ( 76000 32000 ) N ;
    - logic_36_7 DECAPx10_ASAP7_75t_R + PLACED ( 76000 37000 ) N ;
    - logic_36_8 DECAPx10_ASAP7_75t_R + PLACED ( 76000 42000 ) N ;
    - logic_36_9 DECAPx10_ASAP7_75t_SL + PLACED ( 76000 47000 ) N ;
    - logic_37_0 DECAPx10_ASAP7_75t_SL + PLACED ( 77000 2000 ) N ;
    - logic_37_1 DECAPx10_ASAP7_75t_R + PLACED ( 77000 7000 ) N ;
    - logic_37_2 DECAPx10_ASAP7_75t_R + PLACED ( 77000 12000 ) N ;
    - logic_37_3 DECAPx10_ASAP7_75t_R + PLACED ( 77000 17000 ) N ;
    - logic_37_4 DECAPx10_ASAP7_75t_SL + PLACED ( 77000 22000 ) N ;
    - logic_37_5 DECAPx10_ASAP7_75t_SL + PLACED ( 77000 27000 ) N ;
    - logic_37_6 DECAPx10_ASAP7_75t_R + PLACED ( 77000 32000 ) N ;
    - logic_37_7 DECAPx10_ASAP7_75t_R + PLACED ( 77000 37000 ) N ;
    - logic_37_8 DECAPx10_ASAP7_75t_R + PLACED ( 77000 42000 ) N ;
    - logic_37_9 DECAPx10_ASAP7_75t_SL + PLACED ( 77000 47000 ) N ;
    - logic_38_0 DECAPx10_ASAP7_75t_SL + PLACED ( 78000 2000 ) N ;
    - logic_38_1 DECAPx10_ASAP7_75t_R + PLACED ( 78000 7000 ) N ;
    - logic_38_2 DECAPx10_ASAP7_75t_R + PLACED ( 78000 12000 ) N ;
    - logic_38_3 DECAPx10_ASAP7_75t_R + PLACED ( 78000 17000 ) N ;
    - logic_38_4 DECAPx10_ASAP7_75t_SL + PLACED ( 78000 22000 ) N ;
    - logic_38_5 DECAPx10_ASAP7_75t_SL + PLACED ( 78000 27000 ) N ;
    - logic_38_6 DECAPx10_ASAP7_75t_R + PLACED ( 78000 32000 ) N ;
    - logic_38_7 DECAPx10_ASAP7_75t_R + PLACED ( 78000 37000 ) N ;
    - logic_38_8 DECAPx10_ASAP7_75t_R + PLACED ( 78000 42000 ) N ;
    - logic_38_9 DECAPx10_ASAP7_75t_SL + PLACED ( 78000 47000 ) N ;
    - logic_39_0 DECAPx10_ASAP7_75t_SL + PLACED ( 79000 2000 ) N ;
    - logic_39_1 DECAPx10_ASAP7_75t_R + PLACED ( 79000 7000 ) N ;
    - logic_39_2 DECAPx10_ASAP7_75t_R + PLACED ( 79000 12000 ) N ;
    - logic_39_3 DECAPx10_ASAP7_75t_R + PLACED ( 79000 17000 ) N ;
    - logic_39_4 DECAPx10_ASAP7_75t_SL + PLACED ( 79000 22000 ) N ;
    - logic_39_5 DECAPx10_ASAP7_75t_SL + PLACED ( 79000 27000 ) N ;
    - logic_39_6 DECAPx10_ASAP7_75t_R + PLACED ( 79000 32000 ) N ;
    - logic_39_7 DECAPx10_ASAP7_75t_R + PLACED ( 79000 37000 ) N ;
    - logic_39_8 DECAPx10_ASAP7_75t_R + PLACED ( 79000 42000 ) N ;
    - logic_39_9 DECAPx10_ASAP7_75t_SL + PLACED ( 79000 47000 ) N ;
END COMPONENTS
PINS 2 ;
    - bcast_data[0] + NET bcast_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 130012 250 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 129724 250 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
