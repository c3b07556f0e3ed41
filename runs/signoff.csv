name,figure,value
wfe,bench_rows_per_cycle,3.635
wfe,cell_area_um2,440.403
wfe,core_area_um2,112827
wfe,die_area_um2,116770
wfe,excepted_endpoints,331
wfe,exceptions,22
wfe,hold_slack_ns,0.018429
wfe,max_delays_ns,11.111
wfe,period_ns,1.111
wfe,power_mw,159.441
wfe,setup_slack_ns,0.098611
wfe,synth_cells,1703
wfe,timed_endpoints,4299
wfe,wire_length_um,34615.4
wfe_cut,bench_rows_per_cycle,3.635
wfe_cut,cell_area_um2,412.191
wfe_cut,core_area_um2,109340
wfe_cut,die_area_um2,113263
wfe_cut,excepted_endpoints,331
wfe_cut,exceptions,22
wfe_cut,hold_slack_ns,0.009279
wfe_cut,max_delays_ns,11.111
wfe_cut,period_ns,1.111
wfe_cut,power_mw,159.403
wfe_cut,setup_slack_ns,0.087616
wfe_cut,synth_cells,1703
wfe_cut,timed_endpoints,4299
wfe_cut,wire_length_um,34302.3
wfe_lane,bench_rows_per_cycle,3.635
wfe_lane,cell_area_um2,7677.55
wfe_lane,core_area_um2,25097.7
wfe_lane,die_area_um2,25443.8
wfe_lane,excepted_endpoints,0
wfe_lane,exceptions,3
wfe_lane,hold_slack_ns,0.000577
wfe_lane,period_ns,1.111
wfe_lane,power_mw,39.7536
wfe_lane,setup_slack_ns,0.011138
wfe_lane,synth_cells,43525
wfe_lane,timed_endpoints,37289
wfe_lane,wire_length_um,361161
