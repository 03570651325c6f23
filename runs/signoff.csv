name,figure,value
mac_tile,bench_idle_end_ns,7600.5
mac_tile,bench_idle_start_ns,5600.5
mac_tile,bench_load_end_ns,5228.5
mac_tile,bench_load_start_ns,818.5
mac_tile,bench_tile_cycles,210
mac_tile,cell_area_um2,4485.99
mac_tile,core_area_um2,6130.89
mac_tile,die_area_um2,6473.81
mac_tile,excepted_endpoints,0
mac_tile,exceptions,2
mac_tile,hold_slack_ns,0.015533
mac_tile,period_ns,1
mac_tile,power_mw,7.04718
mac_tile,setup_slack_ns,0.021771
mac_tile,synth_cells,24845
mac_tile,timed_endpoints,23128
mac_tile,wire_length_um,116278
