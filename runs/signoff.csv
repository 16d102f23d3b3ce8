name,figure,value
popa_fdp,bench_gate_cycles,1581
popa_fdp,bench_workload_end_ns,683261
popa_fdp,bench_workload_start_ns,104433
popa_fdp,cell_area_um2,1.47497e+06
popa_fdp,core_area_um2,3.50319e+06
popa_fdp,die_area_um2,3.62046e+06
popa_fdp,excepted_endpoints,4858
popa_fdp,exceptions,18
popa_fdp,hold_slack_ns,0.050861
popa_fdp,max_delays_ns,7.5
popa_fdp,period_ns,7.5
popa_fdp,power_mw,91.927
popa_fdp,setup_slack_ns,0.098098
popa_fdp,synth_cells,54918
popa_fdp,timed_endpoints,46333
popa_fdp,wire_length_um,6.08236e+06
