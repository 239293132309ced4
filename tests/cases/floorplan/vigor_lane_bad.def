VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vigor_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 624000 869400 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1280 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 861840 FS DO 1280 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_buffer RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 102240 700000 ) N ;
    - u_stray sg13g2_inv_1 + PLACED ( 300000 696220 ) N ;
END COMPONENTS
PINS 4 ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 1000 )
        + PLACED ( 50000 0 ) N ;
    - lane_data[0] + NET lane_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -1000 ) ( 100 0 )
        + PLACED ( 60000 869400 ) N ;
    - photon_valid[0] + NET photon_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -1000 ) ( 100 0 )
        + PLACED ( 500000 869400 ) N ;
    - row_release + NET row_release + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -1000 ) ( 100 0 )
        + PLACED ( 520000 869400 ) N ;
END PINS
END DESIGN
