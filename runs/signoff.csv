name,figure,value
ec_port,bench_tone_cycles,5
ec_port,bench_update_cycles,40
ec_port,cell_area_um2,4001.5
ec_port,core_area_um2,12773.8
ec_port,die_area_um2,13297.5
ec_port,excepted_endpoints,310
ec_port,exceptions,13
ec_port,hold_slack_ns,0.003577
ec_port,max_delays_ns,0.9
ec_port,period_ns,0.976562
ec_port,power_mw,17.1041
ec_port,setup_slack_ns,0.048587
ec_port,synth_cells,20028
ec_port,timed_endpoints,22824
ec_port,wire_length_um,188377
soldotna_ec,bench_tone_cycles,5
soldotna_ec,bench_update_cycles,40
soldotna_ec,cell_area_um2,4311.98
soldotna_ec,core_area_um2,95262.2
soldotna_ec,die_area_um2,97977.6
soldotna_ec,excepted_endpoints,1440
soldotna_ec,exceptions,13
soldotna_ec,hold_slack_ns,0.006538
soldotna_ec,max_delays_ns,0.9
soldotna_ec,period_ns,0.976562
soldotna_ec,power_mw,96.4367
soldotna_ec,setup_slack_ns,0.050528
soldotna_ec,synth_cells,20555
soldotna_ec,timed_endpoints,20880
soldotna_ec,wire_length_um,332107
