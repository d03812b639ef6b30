name,figure,value
lmp_mig,bench_capsule_cycles,2
lmp_mig,bench_completion_cycles,2
lmp_mig,bench_completion_latency,6
lmp_mig,bench_cycles,14532
lmp_mig,bench_snapshot_cycles,525
lmp_mig,cell_area_um2,2107.23
lmp_mig,core_area_um2,11578.2
lmp_mig,die_area_um2,12048.4
lmp_mig,excepted_endpoints,0
lmp_mig,exceptions,4
lmp_mig,hold_slack_ns,0.003153
lmp_mig,period_ns,1.111
lmp_mig,power_mw,15.2624
lmp_mig,setup_slack_ns,0.033063
lmp_mig,synth_cells,11841
lmp_mig,timed_endpoints,8588
lmp_mig,wire_length_um,130287
