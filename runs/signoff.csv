name,figure,value
vigor,bench_frame_rate_fps,42742
vigor,cell_area_um2,1.08688e+06
vigor,core_area_um2,7.154e+06
vigor,die_area_um2,7.2695e+06
vigor,excepted_endpoints,234
vigor,exceptions,16
vigor,hold_slack_ns,0.028338
vigor,max_delays_ns,5
vigor,period_ns,7.8125
vigor,power_mw,199.423
vigor,setup_slack_ns,0.410791
vigor,synth_cells,45355
vigor,timed_endpoints,48960
vigor,wire_length_um,4.98428e+06
vigor_lane,bench_frame_rate_fps,42742
vigor_lane,cell_area_um2,201378
vigor_lane,core_area_um2,413393
vigor_lane,die_area_um2,424570
vigor_lane,excepted_endpoints,118
vigor_lane,exceptions,16
vigor_lane,hold_slack_ns,0.060074
vigor_lane,max_delays_ns,5
vigor_lane,period_ns,7.8125
vigor_lane,power_mw,10.3135
vigor_lane,setup_slack_ns,0.967252
vigor_lane,synth_cells,11076
vigor_lane,timed_endpoints,6792
vigor_lane,wire_length_um,498901
