name,figure,value
popa_fdp,bench_gate_cycles,1581
popa_fdp,bench_workload_end_ns,683261
popa_fdp,bench_workload_start_ns,104433
popa_fdp,cell_area_um2,1.35694e+06
popa_fdp,core_area_um2,3.50319e+06
popa_fdp,die_area_um2,3.62046e+06
popa_fdp,excepted_endpoints,4845
popa_fdp,exceptions,18
popa_fdp,hold_slack_ns,-0.562193
popa_fdp,max_delays_ns,7.5
popa_fdp,period_ns,7.5
popa_fdp,power_mw,86.5858
popa_fdp,setup_slack_ns,-2.318
popa_fdp,synth_cells,54940
popa_fdp,timed_endpoints,43829
popa_fdp,wire_length_um,5.76913e+06
