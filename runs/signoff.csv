name,figure,value
bmrx_lane,bench_cycles,4975
bmrx_lane,cell_area_um2,4754.48
bmrx_lane,core_area_um2,8012.7
bmrx_lane,die_area_um2,8410.33
bmrx_lane,excepted_endpoints,330
bmrx_lane,exceptions,6
bmrx_lane,hold_slack_ns,0.008328
bmrx_lane,max_delays_ns,0.941
bmrx_lane,period_ns,0.941
bmrx_lane,power_mw,12.5334
bmrx_lane,setup_slack_ns,0.014964
bmrx_lane,synth_cells,27824
bmrx_lane,timed_endpoints,19764
bmrx_lane,wire_length_um,237009
bmrx_lane_eco,bench_cycles,4975
bmrx_lane_eco,cell_area_um2,4689.28
bmrx_lane_eco,core_area_um2,8012.7
bmrx_lane_eco,die_area_um2,8410.33
bmrx_lane_eco,excepted_endpoints,330
bmrx_lane_eco,exceptions,6
bmrx_lane_eco,hold_slack_ns,0.008782
bmrx_lane_eco,max_delays_ns,0.941
bmrx_lane_eco,period_ns,0.941
bmrx_lane_eco,power_mw,17.1841
bmrx_lane_eco,setup_slack_ns,0.019857
bmrx_lane_eco,synth_cells,27624
bmrx_lane_eco,timed_endpoints,19538
bmrx_lane_eco,wire_length_um,243039
heron_bmrx,bench_cycles,4073
heron_bmrx,bench_payload_gbps,17.003
heron_bmrx,cell_area_um2,6203.03
heron_bmrx,core_area_um2,174847
heron_bmrx,die_area_um2,176080
heron_bmrx,excepted_endpoints,13349
heron_bmrx,exceptions,18
heron_bmrx,hold_slack_ns,0.005239
heron_bmrx,max_delays_ns,0.941
heron_bmrx,period_ns,0.941
heron_bmrx,power_mw,124.827
heron_bmrx,setup_slack_ns,0.099426
heron_bmrx,synth_cells,23086
heron_bmrx,timed_endpoints,39242
heron_bmrx,top_cells_power_mw,7.4827
heron_bmrx,wire_length_um,771869
heron_bmrx_eco,bench_cycles,4073
heron_bmrx_eco,bench_payload_gbps,17.003
heron_bmrx_eco,cell_area_um2,5654.56
heron_bmrx_eco,core_area_um2,174847
heron_bmrx_eco,die_area_um2,176080
heron_bmrx_eco,excepted_endpoints,13589
heron_bmrx_eco,exceptions,18
heron_bmrx_eco,hold_slack_ns,0.009954
heron_bmrx_eco,max_delays_ns,0.941
heron_bmrx_eco,period_ns,0.941
heron_bmrx_eco,power_mw,194.165
heron_bmrx_eco,setup_slack_ns,0.085706
heron_bmrx_eco,synth_cells,27991
heron_bmrx_eco,timed_endpoints,38872
heron_bmrx_eco,wire_length_um,770505
