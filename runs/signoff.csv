name,figure,value
riverain_ilu,bench_cycles,62313
riverain_ilu,bench_luma_lanes,2
riverain_ilu,bench_luma_per_kcycle,1995
riverain_ilu,bench_luma_per_lane_kcycle,997
riverain_ilu,cell_area_um2,875925
riverain_ilu,core_area_um2,2.65887e+06
riverain_ilu,die_area_um2,2.73152e+06
riverain_ilu,excepted_endpoints,1012
riverain_ilu,exceptions,8
riverain_ilu,hold_slack_ns,-0.100866
riverain_ilu,luma_per_lane_kcycle,997.5
riverain_ilu,max_delays_ns,7.142
riverain_ilu,period_ns,7.142
riverain_ilu,power_mw,124.837
riverain_ilu,setup_slack_ns,-1.18417
riverain_ilu,synth_cells,50211
riverain_ilu,timed_endpoints,21310
riverain_ilu,wire_length_um,3.93758e+06
