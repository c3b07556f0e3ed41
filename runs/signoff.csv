name,figure,value
wfe,bench_rows_per_cycle,3.635
wfe,cell_area_um2,359.893
wfe,core_area_um2,112827
wfe,die_area_um2,116770
wfe,excepted_endpoints,331
wfe,exceptions,22
wfe,hold_slack_ns,-0.029039
wfe,max_delays_ns,11.111
wfe,period_ns,1.111
wfe,setup_slack_ns,0.050448
wfe,synth_cells,1703
wfe,timed_endpoints,4299
wfe,wire_length_um,33306.7
wfe_cut,bench_rows_per_cycle,3.635
wfe_cut,cell_area_um2,347.66
wfe_cut,core_area_um2,109340
wfe_cut,die_area_um2,113270
wfe_cut,excepted_endpoints,331
wfe_cut,exceptions,22
wfe_cut,hold_slack_ns,0.004294
wfe_cut,max_delays_ns,11.111
wfe_cut,period_ns,1.111
wfe_cut,setup_slack_ns,0.16119
wfe_cut,synth_cells,1703
wfe_cut,timed_endpoints,4299
wfe_cut,wire_length_um,33010.8
wfe_lane,bench_rows_per_cycle,3.635
wfe_lane,cell_area_um2,7706.46
wfe_lane,core_area_um2,25097.7
wfe_lane,die_area_um2,25443.8
wfe_lane,excepted_endpoints,0
wfe_lane,exceptions,3
wfe_lane,hold_slack_ns,0.003796
wfe_lane,period_ns,1.111
wfe_lane,power_mw,39.592
wfe_lane,setup_slack_ns,-0.013489
wfe_lane,synth_cells,41874
wfe_lane,timed_endpoints,37075
wfe_lane,wire_length_um,342782
