name,figure,value
adccal,bench_beats_per_kcycle,1000
adccal,bench_workload_end_ns,6763
adccal,bench_workload_start_ns,69
adccal,cell_area_um2,6093.26
adccal,core_area_um2,80653.6
adccal,die_area_um2,80653.6
adccal,excepted_endpoints,8
adccal,exceptions,6
adccal,hold_slack_ns,0.006854
adccal,max_delays_ns,0.8888
adccal,period_ns,0.8888
adccal,power_mw,149.631
adccal,setup_slack_ns,0.02707
adccal,synth_cells,20511
adccal,timed_endpoints,39702
adccal,wire_length_um,553460
adccal_1200,bench_beats_per_kcycle,1000
adccal_1200,bench_workload_end_ns,6352
adccal_1200,bench_workload_start_ns,65
adccal_1200,cell_area_um2,6066.49
adccal_1200,core_area_um2,80653.6
adccal_1200,die_area_um2,80653.6
adccal_1200,excepted_endpoints,8
adccal_1200,exceptions,6
adccal_1200,hold_slack_ns,0.004245
adccal_1200,max_delays_ns,0.8333
adccal_1200,period_ns,0.8333
adccal_1200,power_mw,159.151
adccal_1200,setup_slack_ns,0.001793
adccal_1200,synth_cells,20437
adccal_1200,timed_endpoints,39702
adccal_1200,wire_length_um,560253
adccal_eco,bench_beats_per_kcycle,1000
adccal_eco,bench_workload_end_ns,6763
adccal_eco,bench_workload_start_ns,69
adccal_eco,cell_area_um2,6068.18
adccal_eco,core_area_um2,80653.6
adccal_eco,die_area_um2,80653.6
adccal_eco,excepted_endpoints,8
adccal_eco,exceptions,6
adccal_eco,hold_slack_ns,0.006453
adccal_eco,max_delays_ns,0.8888
adccal_eco,period_ns,0.8888
adccal_eco,power_mw,128.146
adccal_eco,setup_slack_ns,0.03107
adccal_eco,synth_cells,20547
adccal_eco,timed_endpoints,39702
adccal_eco,wire_length_um,553872
adccal_tile,bench_beats_per_kcycle,1000
adccal_tile,bench_workload_end_ns,6763
adccal_tile,bench_workload_start_ns,69
adccal_tile,cell_area_um2,3200.5
adccal_tile,core_area_um2,4884.68
adccal_tile,die_area_um2,5232.06
adccal_tile,excepted_endpoints,0
adccal_tile,exceptions,2
adccal_tile,hold_slack_ns,0.002269
adccal_tile,period_ns,0.8888
adccal_tile,power_mw,9.92055
adccal_tile,setup_slack_ns,0.016079
adccal_tile,synth_cells,17162
adccal_tile,timed_endpoints,17380
adccal_tile,wire_length_um,91413.6
adccal_tile_1200,bench_beats_per_kcycle,1000
adccal_tile_1200,bench_workload_end_ns,6352
adccal_tile_1200,bench_workload_start_ns,65
adccal_tile_1200,cell_area_um2,3200.89
adccal_tile_1200,core_area_um2,5000.07
adccal_tile_1200,die_area_um2,5232.06
adccal_tile_1200,excepted_endpoints,0
adccal_tile_1200,exceptions,2
adccal_tile_1200,hold_slack_ns,0.003456
adccal_tile_1200,period_ns,0.8333
adccal_tile_1200,power_mw,10.5892
adccal_tile_1200,setup_slack_ns,0.013737
adccal_tile_1200,synth_cells,17726
adccal_tile_1200,timed_endpoints,17380
adccal_tile_1200,wire_length_um,89352.6
