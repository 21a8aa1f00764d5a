name,figure,value
wfe_lane,bench_pixels_per_cycle,4
wfe_lane,cell_area_um2,341617
wfe_lane,core_area_um2,704089
wfe_lane,die_area_um2,740493
wfe_lane,excepted_endpoints,0
wfe_lane,exceptions,3
wfe_lane,hold_slack_ns,0.064014
wfe_lane,period_ns,8.31
wfe_lane,power_mw,15.0152
wfe_lane,setup_slack_ns,0.162252
wfe_lane,synth_cells,14107
wfe_lane,timed_endpoints,21466
wfe_lane,wire_length_um,769950
