name,figure,value
rce,bench_particle_cycles,878
rce,bench_steps_per_marcher_cycle,0.597
rce,cell_area_um2,7480.87
rce,core_area_um2,36114.4
rce,die_area_um2,37798.3
rce,excepted_endpoints,1496
rce,exceptions,23
rce,hold_slack_ns,0.008982
rce,max_delays_ns,1
rce,period_ns,1
rce,power_mw,72.976
rce,setup_slack_ns,0.00238
rce,synth_cells,47887
rce,timed_endpoints,32496
rce,wire_length_um,506319
rce_compact,bench_particle_cycles,878
rce_compact,bench_steps_per_marcher_cycle,0.597
rce_compact,cell_area_um2,7505.78
rce_compact,core_area_um2,31572.7
rce_compact,die_area_um2,33139.9
rce_compact,excepted_endpoints,1496
rce_compact,exceptions,23
rce_compact,hold_slack_ns,0.00982
rce_compact,max_delays_ns,1
rce_compact,period_ns,1
rce_compact,power_mw,73.0827
rce_compact,setup_slack_ns,0.016284
rce_compact,synth_cells,47887
rce_compact,timed_endpoints,32496
rce_compact,wire_length_um,499262
rce_eco,bench_particle_cycles,878
rce_eco,bench_steps_per_marcher_cycle,0.597
rce_eco,cell_area_um2,7482.78
rce_eco,core_area_um2,36114.4
rce_eco,die_area_um2,37798.3
rce_eco,excepted_endpoints,1496
rce_eco,exceptions,23
rce_eco,hold_slack_ns,0.009524
rce_eco,max_delays_ns,1
rce_eco,period_ns,1
rce_eco,power_mw,73.0706
rce_eco,setup_slack_ns,0.008905
rce_eco,synth_cells,47887
rce_eco,timed_endpoints,32496
rce_eco,wire_length_um,506369
