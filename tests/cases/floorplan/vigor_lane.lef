VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO vigor_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN vigor_lane 0 0 ;
  SIZE 630.24 BY 869.4 ;
  SYMMETRY X Y ;
  PIN lane_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 40.22 0 40.42 0.52 ;
    END
  END lane_clk
  PIN photon_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 600.38 868.88 600.58 869.4 ;
    END
  END photon_valid
  OBS
    LAYER Metal1 ;
      RECT 0.6 0.6 629.64 868.8 ;
  END
END vigor_lane

END LIBRARY
