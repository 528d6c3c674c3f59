name,figure,value
riverain_ilu,bench_cycles,62313
riverain_ilu,bench_luma_lanes,2
riverain_ilu,bench_luma_per_kcycle,1995
riverain_ilu,bench_luma_per_lane_kcycle,997
riverain_ilu,cell_area_um2,882308
riverain_ilu,core_area_um2,2.65887e+06
riverain_ilu,die_area_um2,2.73152e+06
riverain_ilu,excepted_endpoints,1012
riverain_ilu,exceptions,8
riverain_ilu,hold_slack_ns,0.016517
riverain_ilu,luma_per_lane_kcycle,997.5
riverain_ilu,max_delays_ns,7.142
riverain_ilu,period_ns,7.142
riverain_ilu,power_mw,125.561
riverain_ilu,setup_slack_ns,0.115656
riverain_ilu,synth_cells,50211
riverain_ilu,timed_endpoints,21310
riverain_ilu,wire_length_um,3.536e+06
riverain_ilu_eco,bench_cycles,62313
riverain_ilu_eco,bench_luma_lanes,2
riverain_ilu_eco,bench_luma_per_kcycle,1995
riverain_ilu_eco,bench_luma_per_lane_kcycle,997
riverain_ilu_eco,cell_area_um2,888044
riverain_ilu_eco,core_area_um2,2.65887e+06
riverain_ilu_eco,die_area_um2,2.73152e+06
riverain_ilu_eco,eco_touched_pct,0.783712
riverain_ilu_eco,excepted_endpoints,1012
riverain_ilu_eco,exceptions,8
riverain_ilu_eco,hold_slack_ns,0.033297
riverain_ilu_eco,luma_per_lane_kcycle,997.5
riverain_ilu_eco,max_delays_ns,7.142
riverain_ilu_eco,period_ns,7.142
riverain_ilu_eco,power_mw,125.665
riverain_ilu_eco,setup_slack_ns,0.149538
riverain_ilu_eco,synth_cells,50211
riverain_ilu_eco,timed_endpoints,21310
riverain_ilu_eco,wire_length_um,3.54186e+06
