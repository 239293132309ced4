VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vigor ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2736000 2520000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 5658 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 2472120 FS DO 5658 BY 1 STEP 480 0 ;
COMPONENTS 21 ;
    - gen_bank\[0\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 975360 1493100 ) FS ;
    - gen_bank\[10\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1930080 1493100 ) FS ;
    - gen_bank\[11\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1930080 1784440 ) N ;
    - gen_bank\[12\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20640 1992060 ) FS ;
    - gen_bank\[13\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20640 2283400 ) N ;
    - gen_bank\[14\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1930080 1992060 ) FS ;
    - gen_bank\[15\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1930080 2283400 ) N ;
    - gen_bank\[1\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 975360 1784440 ) FS ;
    - gen_bank\[2\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 975360 1992060 ) FS ;
    - gen_bank\[3\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 975360 2283400 ) N ;
    - gen_bank\[4\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20640 994140 ) FS ;
    - gen_bank\[5\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20640 1285480 ) N ;
    - gen_bank\[6\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20640 1493100 ) FS ;
    - gen_bank\[7\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20640 1784440 ) N ;
    - gen_bank\[8\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1930080 994140 ) FS ;
    - gen_bank\[9\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1930080 1285480 ) N ;
    - u_lane0 vigor_lane + FIXED ( 2093760 18900 ) N ;
    - u_lane1 vigor_lane + FIXED ( 1443360 18900 ) FN ;
    - u_lane2 vigor_lane + FIXED ( 662400 18900 ) N ;
    - u_lane3 vigor_lane + FIXED ( 2000 18900 ) N ;
    - u_stray sg13g2_inv_1 + PLACED ( 1000000 1490000 ) N ;
END COMPONENTS
PINS 6 ;
    - lane_clk3 + NET lane_clk3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 1000 )
        + PLACED ( 52320 0 ) N ;
    - gyro_data[0] + NET gyro_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 1000 )
        + PLACED ( 1330000 0 ) N ;
    - gyro_data[1] + NET gyro_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 1000 )
        + PLACED ( 1320000 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 1000 )
        + PLACED ( 1360000 0 ) N ;
    - image_valid + NET image_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 1000 )
        + PLACED ( 1500000 0 ) N ;
    - lane_clk0 + NET lane_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 1000 )
        + PLACED ( 2683680 0 ) N ;
END PINS
END DESIGN
