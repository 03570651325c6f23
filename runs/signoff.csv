name,figure,value
mac_engine,bench_idle_end_ns,7600.5
mac_engine,bench_idle_start_ns,5600.5
mac_engine,bench_load_end_ns,5228.5
mac_engine,bench_load_start_ns,818.5
mac_engine,bench_tile_cycles,210
mac_engine,cell_area_um2,6216.88
mac_engine,core_area_um2,173406
mac_engine,die_area_um2,173406
mac_engine,excepted_endpoints,589
mac_engine,exceptions,17
mac_engine,hold_slack_ns,0.009888
mac_engine,max_delays_ns,1
mac_engine,period_ns,1
mac_engine,power_mw,219.796
mac_engine,setup_slack_ns,0.113846
mac_engine,synth_cells,17000
mac_engine,timed_endpoints,54408
mac_engine,wire_length_um,640685
mac_engine_1g1,bench_idle_end_ns,6921.91
mac_engine_1g1,bench_idle_start_ns,5101.91
mac_engine_1g1,bench_load_end_ns,4763.4
mac_engine_1g1,bench_load_start_ns,750.295
mac_engine_1g1,bench_tile_cycles,210
mac_engine_1g1,cell_area_um2,6216.88
mac_engine_1g1,core_area_um2,173406
mac_engine_1g1,die_area_um2,173406
mac_engine_1g1,excepted_endpoints,589
mac_engine_1g1,exceptions,17
mac_engine_1g1,hold_slack_ns,0.009888
mac_engine_1g1,max_delays_ns,0.909
mac_engine_1g1,period_ns,0.909
mac_engine_1g1,power_mw,241.412
mac_engine_1g1,setup_slack_ns,0.022846
mac_engine_1g1,synth_cells,17000
mac_engine_1g1,timed_endpoints,54408
mac_engine_1g1,wire_length_um,640685
mac_engine_eco,bench_idle_end_ns,7600.5
mac_engine_eco,bench_idle_start_ns,5600.5
mac_engine_eco,bench_load_end_ns,5228.5
mac_engine_eco,bench_load_start_ns,818.5
mac_engine_eco,bench_tile_cycles,210
mac_engine_eco,cell_area_um2,5893.13
mac_engine_eco,core_area_um2,173406
mac_engine_eco,die_area_um2,173406
mac_engine_eco,excepted_endpoints,2181
mac_engine_eco,exceptions,17
mac_engine_eco,hold_slack_ns,0.00954
mac_engine_eco,max_delays_ns,1
mac_engine_eco,period_ns,1
mac_engine_eco,power_mw,219.071
mac_engine_eco,setup_slack_ns,0.038822
mac_engine_eco,synth_cells,17501
mac_engine_eco,timed_endpoints,54282
mac_engine_eco,wire_length_um,641512
mac_tile,bench_idle_end_ns,7600.5
mac_tile,bench_idle_start_ns,5600.5
mac_tile,bench_load_end_ns,5228.5
mac_tile,bench_load_start_ns,818.5
mac_tile,bench_tile_cycles,210
mac_tile,cell_area_um2,4537.38
mac_tile,core_area_um2,6130.89
mac_tile,die_area_um2,6473.81
mac_tile,excepted_endpoints,0
mac_tile,exceptions,2
mac_tile,hold_slack_ns,0.015973
mac_tile,period_ns,1
mac_tile,power_mw,11.0208
mac_tile,setup_slack_ns,0.010279
mac_tile,synth_cells,24693
mac_tile,timed_endpoints,23200
mac_tile,wire_length_um,115806
mac_tile_1g1,bench_idle_end_ns,6921.91
mac_tile_1g1,bench_idle_start_ns,5101.91
mac_tile_1g1,bench_load_end_ns,4763.4
mac_tile_1g1,bench_load_start_ns,750.295
mac_tile_1g1,bench_tile_cycles,210
mac_tile_1g1,cell_area_um2,4537.38
mac_tile_1g1,core_area_um2,6130.89
mac_tile_1g1,die_area_um2,6473.81
mac_tile_1g1,excepted_endpoints,0
mac_tile_1g1,exceptions,2
mac_tile_1g1,hold_slack_ns,0.015973
mac_tile_1g1,period_ns,0.909
mac_tile_1g1,power_mw,12.1048
mac_tile_1g1,setup_slack_ns,0.010279
mac_tile_1g1,synth_cells,24693
mac_tile_1g1,timed_endpoints,23200
mac_tile_1g1,wire_length_um,115806
