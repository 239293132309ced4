name,figure,value
vigor,bench_frame_rate_fps,42764
vigor,cell_area_um2,1.07691e+06
vigor,core_area_um2,7.19485e+06
vigor,die_area_um2,7.31068e+06
vigor,excepted_endpoints,232
vigor,exceptions,16
vigor,hold_slack_ns,0.060702
vigor,max_delays_ns,5
vigor,period_ns,7.8125
vigor,power_mw,200.794
vigor,setup_slack_ns,0.541244
vigor,synth_cells,45640
vigor,timed_endpoints,49058
vigor,wire_length_um,4.99075e+06
vigor_eco,bench_frame_rate_fps,42764
vigor_eco,cell_area_um2,1.07917e+06
vigor_eco,core_area_um2,7.19485e+06
vigor_eco,die_area_um2,7.31068e+06
vigor_eco,excepted_endpoints,232
vigor_eco,exceptions,16
vigor_eco,hold_slack_ns,0.060702
vigor_eco,max_delays_ns,5
vigor_eco,period_ns,7.8125
vigor_eco,power_mw,200.844
vigor_eco,setup_slack_ns,0.541425
vigor_eco,synth_cells,45665
vigor_eco,timed_endpoints,49190
vigor_eco,wire_length_um,5.02628e+06
vigor_lane,bench_frame_rate_fps,42764
vigor_lane,cell_area_um2,206811
vigor_lane,core_area_um2,408748
vigor_lane,die_area_um2,419852
vigor_lane,excepted_endpoints,114
vigor_lane,exceptions,16
vigor_lane,hold_slack_ns,0.042063
vigor_lane,max_delays_ns,5
vigor_lane,period_ns,7.8125
vigor_lane,power_mw,11.1479
vigor_lane,setup_slack_ns,0.881098
vigor_lane,synth_cells,11512
vigor_lane,timed_endpoints,6716
vigor_lane,wire_length_um,523640
