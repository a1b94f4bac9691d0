name,figure,value
bmrx_lane,bench_cycles,4975
bmrx_lane,cell_area_um2,4665.38
bmrx_lane,core_area_um2,8012.7
bmrx_lane,die_area_um2,8410.33
bmrx_lane,excepted_endpoints,330
bmrx_lane,exceptions,6
bmrx_lane,hold_slack_ns,0.00784
bmrx_lane,max_delays_ns,0.941
bmrx_lane,period_ns,0.941
bmrx_lane,power_mw,17.1614
bmrx_lane,setup_slack_ns,0.016028
bmrx_lane,synth_cells,27380
bmrx_lane,timed_endpoints,19534
bmrx_lane,wire_length_um,235291
