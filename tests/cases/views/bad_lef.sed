# ------------------------------------------------------------------
# bad_lef.sed  Top abstract without its gyro_ready pin
# ------------------------------------------------------------------
/^  PIN gyro_ready$/,/^  END gyro_ready$/d
