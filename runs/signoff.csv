name,figure,value
slc_partition,bench_latency_cycles,251
slc_partition,bench_mac_columns,2
slc_partition,bench_sample_interval_cycles,48
slc_partition,bench_solver_cycles,26048
slc_partition,cell_area_um2,439029
slc_partition,core_area_um2,1.4403e+06
slc_partition,die_area_um2,1.44605e+06
slc_partition,excepted_endpoints,0
slc_partition,exceptions,4
slc_partition,hold_slack_ns,0.069872
slc_partition,period_ns,8.5
slc_partition,power_mw,35.8481
slc_partition,setup_slack_ns,0.372357
slc_partition,synth_cells,19004
slc_partition,timed_endpoints,15882
slc_partition,wire_length_um,1.53987e+06
