name,figure,value
vigor,bench_frame_rate_fps,42764
vigor,cell_area_um2,1.06865e+06
vigor,core_area_um2,7.00467e+06
vigor,die_area_um2,7.11896e+06
vigor,excepted_endpoints,232
vigor,exceptions,18
vigor,hold_slack_ns,0.076258
vigor,max_delays_ns,5
vigor,period_ns,7.8125
vigor,power_mw,129.725
vigor,setup_slack_ns,0.086172
vigor,synth_cells,36997
vigor,timed_endpoints,49508
vigor,wire_length_um,4.87799e+06
vigor_eco,bench_frame_rate_fps,42764
vigor_eco,cell_area_um2,1.06865e+06
vigor_eco,core_area_um2,7.00467e+06
vigor_eco,die_area_um2,7.11896e+06
vigor_eco,excepted_endpoints,232
vigor_eco,exceptions,18
vigor_eco,hold_slack_ns,0.076258
vigor_eco,max_delays_ns,5
vigor_eco,period_ns,7.8125
vigor_eco,power_mw,129.59
vigor_eco,setup_slack_ns,0.086172
vigor_eco,synth_cells,36850
vigor_eco,timed_endpoints,49592
vigor_eco,wire_length_um,4.88665e+06
vigor_lane,bench_frame_rate_fps,42764
vigor_lane,cell_area_um2,203572
vigor_lane,core_area_um2,390169
vigor_lane,die_area_um2,400982
vigor_lane,excepted_endpoints,114
vigor_lane,exceptions,16
vigor_lane,hold_slack_ns,0.082168
vigor_lane,max_delays_ns,5
vigor_lane,period_ns,7.8125
vigor_lane,power_mw,4.28825
vigor_lane,setup_slack_ns,0.955795
vigor_lane,synth_cells,10158
vigor_lane,timed_endpoints,6762
vigor_lane,wire_length_um,492791
vigor_lane_eco,bench_frame_rate_fps,42764
vigor_lane_eco,cell_area_um2,203572
vigor_lane_eco,core_area_um2,390169
vigor_lane_eco,die_area_um2,400982
vigor_lane_eco,excepted_endpoints,114
vigor_lane_eco,exceptions,16
vigor_lane_eco,hold_slack_ns,0.082144
vigor_lane_eco,max_delays_ns,5
vigor_lane_eco,period_ns,7.8125
vigor_lane_eco,power_mw,4.28827
vigor_lane_eco,setup_slack_ns,0.956028
vigor_lane_eco,synth_cells,10131
vigor_lane_eco,timed_endpoints,6762
vigor_lane_eco,wire_length_um,501174
