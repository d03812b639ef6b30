name,figure,value
lmp_mig,bench_capsule_cycles,2
lmp_mig,bench_completion_cycles,2
lmp_mig,bench_completion_latency,6
lmp_mig,bench_cycles,14784
lmp_mig,bench_snapshot_cycles,525
lmp_mig,cell_area_um2,2111.78
lmp_mig,core_area_um2,11578.2
lmp_mig,die_area_um2,12048.4
lmp_mig,excepted_endpoints,0
lmp_mig,exceptions,4
lmp_mig,hold_slack_ns,0.010028
lmp_mig,period_ns,1.111
lmp_mig,power_mw,15.2822
lmp_mig,setup_slack_ns,0.035368
lmp_mig,synth_cells,11868
lmp_mig,timed_endpoints,8596
lmp_mig,wire_length_um,130347
lmp_port,bench_capsule_cycles,2
lmp_port,bench_completion_cycles,2
lmp_port,bench_completion_latency,6
lmp_port,bench_cycles,14701
lmp_port,bench_snapshot_cycles,525
lmp_port,cell_area_um2,9368.71
lmp_port,core_area_um2,40189.5
lmp_port,die_area_um2,41990.4
lmp_port,excepted_endpoints,278
lmp_port,exceptions,22
lmp_port,hold_slack_ns,0.004423
lmp_port,max_delays_ns,1.111
lmp_port,period_ns,1.111
lmp_port,power_mw,55.4291
lmp_port,setup_slack_ns,0.005438
lmp_port,synth_cells,56907
lmp_port,timed_endpoints,64691
lmp_port,wire_length_um,634225
lmp_port_eco,bench_capsule_cycles,2
lmp_port_eco,bench_completion_cycles,2
lmp_port_eco,bench_completion_latency,6
lmp_port_eco,bench_cycles,14773
lmp_port_eco,bench_snapshot_cycles,525
lmp_port_eco,cell_area_um2,9026.74
lmp_port_eco,core_area_um2,40189.5
lmp_port_eco,die_area_um2,41990.4
lmp_port_eco,excepted_endpoints,278
lmp_port_eco,exceptions,22
lmp_port_eco,hold_slack_ns,0.002134
lmp_port_eco,max_delays_ns,1.111
lmp_port_eco,period_ns,1.111
lmp_port_eco,power_mw,55.1844
lmp_port_eco,setup_slack_ns,0.008338
lmp_port_eco,synth_cells,55306
lmp_port_eco,timed_endpoints,63629
lmp_port_eco,wire_length_um,604685
