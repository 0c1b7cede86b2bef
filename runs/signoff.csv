name,figure,value
gabbro_mrp,bench_decision_cycles,6
gabbro_mrp,bench_flush_cycles,530
gabbro_mrp,bench_idle_from_ns,921335
gabbro_mrp,bench_idle_to_ns,2.92134e+06
gabbro_mrp,bench_throughput_pct,100
gabbro_mrp,bench_workload_from_ns,81855
gabbro_mrp,bench_workload_to_ns,1.63418e+06
gabbro_mrp,cell_area_um2,878652
gabbro_mrp,core_area_um2,3.21802e+06
gabbro_mrp,die_area_um2,3.29723e+06
gabbro_mrp,excepted_endpoints,14124
gabbro_mrp,exceptions,12
gabbro_mrp,hold_slack_ns,0.107322
gabbro_mrp,max_delays_ns,30
gabbro_mrp,period_ns,10
gabbro_mrp,power_mw,28.9993
gabbro_mrp,setup_slack_ns,0.213937
gabbro_mrp,synth_cells,33118
gabbro_mrp,timed_endpoints,49074
gabbro_mrp,wire_length_um,3.53045e+06
