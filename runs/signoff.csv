name,figure,value
ec_port,bench_presetn_counter_lag_ns,177.7
ec_port,bench_presetn_first_load_max_ns,98.4
ec_port,bench_presetn_first_load_min_ns,82.2
ec_port,bench_presetn_last_zero_ns,78.4
ec_port,bench_tone_cycles,5
ec_port,bench_update_cycles,40
ec_port,cell_area_um2,4341.44
ec_port,core_area_um2,12773.8
ec_port,die_area_um2,13297.5
ec_port,excepted_endpoints,462
ec_port,exceptions,13
ec_port,hold_slack_ns,0.008644
ec_port,max_delays_ns,0.9
ec_port,period_ns,0.976562
ec_port,power_mw,17.6255
ec_port,setup_slack_ns,0.051927
ec_port,synth_cells,21975
ec_port,timed_endpoints,24450
ec_port,wire_length_um,195009
soldotna_ec,bench_presetn_counter_lag_ns,177.7
soldotna_ec,bench_presetn_first_load_max_ns,98.4
soldotna_ec,bench_presetn_first_load_min_ns,82.2
soldotna_ec,bench_presetn_last_zero_ns,78.4
soldotna_ec,bench_tone_cycles,5
soldotna_ec,bench_update_cycles,40
soldotna_ec,cell_area_um2,4391.01
soldotna_ec,core_area_um2,95262.2
soldotna_ec,die_area_um2,97977.6
soldotna_ec,excepted_endpoints,1440
soldotna_ec,exceptions,13
soldotna_ec,hold_slack_ns,0.008193
soldotna_ec,max_delays_ns,0.9
soldotna_ec,period_ns,0.976562
soldotna_ec,power_mw,98.6673
soldotna_ec,setup_slack_ns,0.036258
soldotna_ec,synth_cells,21061
soldotna_ec,timed_endpoints,20904
soldotna_ec,wire_length_um,338253
