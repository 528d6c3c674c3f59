name,figure,value
riverain_ilu,bench_cycles,62437
riverain_ilu,bench_luma_lanes,2
riverain_ilu,bench_luma_per_kcycle,1995
riverain_ilu,bench_luma_per_lane_kcycle,997
riverain_ilu,bench_status_settle_cycles,3
riverain_ilu,cell_area_um2,945257
riverain_ilu,core_area_um2,2.84329e+06
riverain_ilu,die_area_um2,2.91841e+06
riverain_ilu,excepted_endpoints,4
riverain_ilu,exceptions,7
riverain_ilu,hold_slack_ns,0.032031
riverain_ilu,luma_per_lane_kcycle,997.5
riverain_ilu,max_delays_ns,7.142
riverain_ilu,period_ns,7.142
riverain_ilu,power_mw,108.703
riverain_ilu,setup_slack_ns,0.083549
riverain_ilu,synth_cells,56390
riverain_ilu,timed_endpoints,24357
riverain_ilu,wire_length_um,4.04901e+06
riverain_ilu_eco,bench_cycles,62437
riverain_ilu_eco,bench_luma_lanes,2
riverain_ilu_eco,bench_luma_per_kcycle,1995
riverain_ilu_eco,bench_luma_per_lane_kcycle,997
riverain_ilu_eco,bench_status_settle_cycles,3
riverain_ilu_eco,cell_area_um2,947507
riverain_ilu_eco,core_area_um2,2.84329e+06
riverain_ilu_eco,die_area_um2,2.91841e+06
riverain_ilu_eco,eco_touched_pct,0.383963
riverain_ilu_eco,excepted_endpoints,4
riverain_ilu_eco,exceptions,7
riverain_ilu_eco,hold_slack_ns,0.049767
riverain_ilu_eco,luma_per_lane_kcycle,997.5
riverain_ilu_eco,max_delays_ns,7.142
riverain_ilu_eco,period_ns,7.142
riverain_ilu_eco,power_mw,108.746
riverain_ilu_eco,setup_slack_ns,0.038603
riverain_ilu_eco,synth_cells,56390
riverain_ilu_eco,timed_endpoints,24357
riverain_ilu_eco,wire_length_um,4.05043e+06
riverain_ilu_lanes4,bench_cycles,31771
riverain_ilu_lanes4,bench_luma_lanes,4
riverain_ilu_lanes4,bench_luma_per_kcycle,3983
riverain_ilu_lanes4,bench_luma_per_lane_kcycle,995
riverain_ilu_lanes4,bench_status_settle_cycles,3
riverain_ilu_lanes4,cell_area_um2,1.35479e+06
riverain_ilu_lanes4,core_area_um2,3.53675e+06
riverain_ilu_lanes4,die_area_um2,3.62046e+06
riverain_ilu_lanes4,excepted_endpoints,4
riverain_ilu_lanes4,exceptions,7
riverain_ilu_lanes4,hold_slack_ns,0.031767
riverain_ilu_lanes4,luma_per_lane_kcycle,995.75
riverain_ilu_lanes4,max_delays_ns,7.142
riverain_ilu_lanes4,period_ns,7.142
riverain_ilu_lanes4,power_mw,151.77
riverain_ilu_lanes4,setup_slack_ns,0.136781
riverain_ilu_lanes4,synth_cells,86676
riverain_ilu_lanes4,timed_endpoints,31421
riverain_ilu_lanes4,wire_length_um,5.83873e+06
