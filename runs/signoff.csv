name,figure,value
mac_engine,bench_idle_end_ns,7600.5
mac_engine,bench_idle_start_ns,5600.5
mac_engine,bench_load_end_ns,5228.5
mac_engine,bench_load_start_ns,818.5
mac_engine,bench_tile_cycles,210
mac_engine,cell_area_um2,5893.13
mac_engine,core_area_um2,173406
mac_engine,die_area_um2,173406
mac_engine,excepted_endpoints,2181
mac_engine,exceptions,17
mac_engine,hold_slack_ns,0.00954
mac_engine,max_delays_ns,1
mac_engine,period_ns,1
mac_engine,power_mw,219.071
mac_engine,setup_slack_ns,0.038822
mac_engine,synth_cells,17550
mac_engine,timed_endpoints,54282
mac_engine,wire_length_um,641470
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
mac_tile,cell_area_um2,4559.11
mac_tile,core_area_um2,6130.89
mac_tile,die_area_um2,6473.81
mac_tile,excepted_endpoints,0
mac_tile,exceptions,2
mac_tile,hold_slack_ns,0.016484
mac_tile,period_ns,1
mac_tile,power_mw,11.0029
mac_tile,setup_slack_ns,0.021838
mac_tile,synth_cells,24845
mac_tile,timed_endpoints,23200
mac_tile,wire_length_um,115971
