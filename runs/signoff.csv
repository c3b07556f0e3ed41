name,figure,value
wfe,bench_rows_per_cycle,3.635
wfe,cell_area_um2,442.328
wfe,core_area_um2,112827
wfe,die_area_um2,116770
wfe,excepted_endpoints,331
wfe,exceptions,22
wfe,hold_slack_ns,0.017888
wfe,max_delays_ns,11.111
wfe,period_ns,1.111
wfe,power_mw,158.31
wfe,setup_slack_ns,0.066967
wfe,synth_cells,1703
wfe,timed_endpoints,4299
wfe,wire_length_um,34497.7
wfe_cut,bench_rows_per_cycle,3.635
wfe_cut,cell_area_um2,424.803
wfe_cut,core_area_um2,109340
wfe_cut,die_area_um2,113263
wfe_cut,excepted_endpoints,331
wfe_cut,exceptions,22
wfe_cut,hold_slack_ns,0.009756
wfe_cut,max_delays_ns,11.111
wfe_cut,period_ns,1.111
wfe_cut,power_mw,158.302
wfe_cut,setup_slack_ns,0.114572
wfe_cut,synth_cells,1703
wfe_cut,timed_endpoints,4299
wfe_cut,wire_length_um,33731.8
wfe_lane,bench_rows_per_cycle,3.635
wfe_lane,cell_area_um2,7698.93
wfe_lane,core_area_um2,25097.7
wfe_lane,die_area_um2,25443.8
wfe_lane,excepted_endpoints,0
wfe_lane,exceptions,3
wfe_lane,hold_slack_ns,0.002678
wfe_lane,period_ns,1.111
wfe_lane,power_mw,39.4708
wfe_lane,setup_slack_ns,-0.011295
wfe_lane,synth_cells,43024
wfe_lane,timed_endpoints,37165
wfe_lane,wire_length_um,357667
