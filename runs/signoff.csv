name,figure,value
crinum_slc,bench_latency_cycles,251
crinum_slc,bench_mac_columns,2
crinum_slc,bench_sample_interval_cycles,48
crinum_slc,bench_solver_cycles,26048
crinum_slc,cell_area_um2,336549
crinum_slc,columns_times_sample_interval,96
crinum_slc,columns_times_solver_cycles,52096
crinum_slc,core_area_um2,6.74983e+06
crinum_slc,die_area_um2,6.91116e+06
crinum_slc,excepted_endpoints,341
crinum_slc,exceptions,13
crinum_slc,hold_slack_ns,0.138013
crinum_slc,latency_beyond_beamforming,59
crinum_slc,max_delays_ns,48.5
crinum_slc,period_ns,8.5
crinum_slc,power_mw,157.806
crinum_slc,setup_slack_ns,0.722599
crinum_slc,synth_cells,13681
crinum_slc,timed_endpoints,13508
crinum_slc,wire_length_um,1.58039e+06
crinum_slc_full_rate,bench_latency_cycles,155
crinum_slc_full_rate,bench_mac_columns,4
crinum_slc_full_rate,bench_sample_interval_cycles,24
crinum_slc_full_rate,bench_solver_cycles,26048
crinum_slc_full_rate,cell_area_um2,340960
crinum_slc_full_rate,core_area_um2,7.0743e+06
crinum_slc_full_rate,die_area_um2,7.23953e+06
crinum_slc_full_rate,excepted_endpoints,341
crinum_slc_full_rate,exceptions,13
crinum_slc_full_rate,hold_slack_ns,0.130041
crinum_slc_full_rate,max_delays_ns,48.5
crinum_slc_full_rate,period_ns,8.5
crinum_slc_full_rate,power_mw,182.261
crinum_slc_full_rate,setup_slack_ns,0.963621
crinum_slc_full_rate,synth_cells,13251
crinum_slc_full_rate,timed_endpoints,13532
crinum_slc_full_rate,wire_length_um,1.6809e+06
crinum_slc_full_rate_eco1,bench_latency_cycles,155
crinum_slc_full_rate_eco1,bench_mac_columns,4
crinum_slc_full_rate_eco1,bench_sample_interval_cycles,24
crinum_slc_full_rate_eco1,bench_solver_cycles,26048
crinum_slc_full_rate_eco1,cell_area_um2,352046
crinum_slc_full_rate_eco1,core_area_um2,7.0743e+06
crinum_slc_full_rate_eco1,die_area_um2,7.23953e+06
crinum_slc_full_rate_eco1,excepted_endpoints,349
crinum_slc_full_rate_eco1,exceptions,13
crinum_slc_full_rate_eco1,hold_slack_ns,0.1357
crinum_slc_full_rate_eco1,max_delays_ns,48.5
crinum_slc_full_rate_eco1,period_ns,8.5
crinum_slc_full_rate_eco1,power_mw,181.057
crinum_slc_full_rate_eco1,setup_slack_ns,0.934964
crinum_slc_full_rate_eco1,synth_cells,13221
crinum_slc_full_rate_eco1,timed_endpoints,13530
crinum_slc_full_rate_eco1,wire_length_um,1.74443e+06
slc_partition,bench_latency_cycles,251
slc_partition,bench_mac_columns,2
slc_partition,bench_sample_interval_cycles,48
slc_partition,bench_solver_cycles,26048
slc_partition,cell_area_um2,445272
slc_partition,core_area_um2,1.44032e+06
slc_partition,die_area_um2,1.44594e+06
slc_partition,excepted_endpoints,0
slc_partition,exceptions,4
slc_partition,hold_slack_ns,0.126947
slc_partition,period_ns,8.5
slc_partition,power_mw,36.8083
slc_partition,setup_slack_ns,1.20383
slc_partition,synth_cells,19101
slc_partition,timed_endpoints,16078
slc_partition,wire_length_um,1.50656e+06
slc_partition_full_rate,bench_latency_cycles,155
slc_partition_full_rate,bench_mac_columns,4
slc_partition_full_rate,bench_sample_interval_cycles,24
slc_partition_full_rate,bench_solver_cycles,26048
slc_partition_full_rate,cell_area_um2,498720
slc_partition_full_rate,core_area_um2,1.51572e+06
slc_partition_full_rate,die_area_um2,1.5215e+06
slc_partition_full_rate,excepted_endpoints,0
slc_partition_full_rate,exceptions,4
slc_partition_full_rate,hold_slack_ns,0.146626
slc_partition_full_rate,period_ns,8.5
slc_partition_full_rate,power_mw,42.4187
slc_partition_full_rate,setup_slack_ns,1.02524
slc_partition_full_rate,synth_cells,22558
slc_partition_full_rate,timed_endpoints,16142
slc_partition_full_rate,wire_length_um,1.70883e+06
