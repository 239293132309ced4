name,figure,value
vigor,bench_frame_rate_fps,42764
vigor,cell_area_um2,1.05996e+06
vigor,core_area_um2,7.04752e+06
vigor,die_area_um2,7.16216e+06
vigor,excepted_endpoints,232
vigor,exceptions,18
vigor,hold_slack_ns,0.09391
vigor,max_delays_ns,5
vigor,period_ns,7.8125
vigor,power_mw,130.139
vigor,setup_slack_ns,0.135794
vigor,synth_cells,36928
vigor,timed_endpoints,49616
vigor,wire_length_um,4.93509e+06
vigor_lane,bench_frame_rate_fps,42764
vigor_lane,cell_area_um2,210548
vigor_lane,core_area_um2,399458
vigor_lane,die_area_um2,410417
vigor_lane,excepted_endpoints,148
vigor_lane,exceptions,16
vigor_lane,hold_slack_ns,0.064191
vigor_lane,max_delays_ns,5
vigor_lane,period_ns,7.8125
vigor_lane,power_mw,4.43421
vigor_lane,setup_slack_ns,1.01912
vigor_lane,synth_cells,10349
vigor_lane,timed_endpoints,7046
vigor_lane,wire_length_um,519463
