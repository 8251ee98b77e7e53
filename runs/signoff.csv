name,figure,value
ec_port,bench_tone_cycles,5
ec_port,bench_update_cycles,40
ec_port,cell_area_um2,4170.61
ec_port,core_area_um2,12773.8
ec_port,die_area_um2,13297.5
ec_port,excepted_endpoints,310
ec_port,exceptions,13
ec_port,hold_slack_ns,0.013352
ec_port,max_delays_ns,0.9
ec_port,period_ns,0.976562
ec_port,power_mw,21.1162
ec_port,setup_slack_ns,0.047459
ec_port,synth_cells,23829
ec_port,timed_endpoints,21770
ec_port,wire_length_um,162588
