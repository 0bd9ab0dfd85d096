name,figure,value
crinum_slc,bench_latency_cycles,251
crinum_slc,bench_mac_columns,2
crinum_slc,bench_sample_interval_cycles,48
crinum_slc,bench_solver_cycles,26048
crinum_slc,cell_area_um2,336727
crinum_slc,columns_times_sample_interval,96
crinum_slc,columns_times_solver_cycles,52096
crinum_slc,core_area_um2,6.74983e+06
crinum_slc,die_area_um2,6.91116e+06
crinum_slc,excepted_endpoints,349
crinum_slc,exceptions,13
crinum_slc,hold_slack_ns,0.140491
crinum_slc,latency_beyond_beamforming,59
crinum_slc,max_delays_ns,48.5
crinum_slc,period_ns,8.5
crinum_slc,power_mw,156.043
crinum_slc,setup_slack_ns,1.07215
crinum_slc,synth_cells,13707
crinum_slc,timed_endpoints,13506
crinum_slc,wire_length_um,1.66773e+06
crinum_slc_full_rate,bench_latency_cycles,155
crinum_slc_full_rate,bench_mac_columns,4
crinum_slc_full_rate,bench_sample_interval_cycles,24
crinum_slc_full_rate,bench_solver_cycles,26048
crinum_slc_full_rate,cell_area_um2,352046
crinum_slc_full_rate,core_area_um2,7.0743e+06
crinum_slc_full_rate,die_area_um2,7.23953e+06
crinum_slc_full_rate,excepted_endpoints,349
crinum_slc_full_rate,exceptions,13
crinum_slc_full_rate,hold_slack_ns,0.135675
crinum_slc_full_rate,max_delays_ns,48.5
crinum_slc_full_rate,period_ns,8.5
crinum_slc_full_rate,power_mw,181.038
crinum_slc_full_rate,setup_slack_ns,1.22306
crinum_slc_full_rate,synth_cells,13214
crinum_slc_full_rate,timed_endpoints,13506
crinum_slc_full_rate,wire_length_um,1.73887e+06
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
slc_partition,cell_area_um2,441959
slc_partition,core_area_um2,1.44032e+06
slc_partition,die_area_um2,1.44594e+06
slc_partition,excepted_endpoints,0
slc_partition,exceptions,4
slc_partition,hold_slack_ns,0.116716
slc_partition,period_ns,8.5
slc_partition,power_mw,36.4206
slc_partition,setup_slack_ns,0.987211
slc_partition,synth_cells,19004
slc_partition,timed_endpoints,15882
slc_partition,wire_length_um,1.49059e+06
slc_partition_full_rate,bench_latency_cycles,155
slc_partition_full_rate,bench_mac_columns,4
slc_partition_full_rate,bench_sample_interval_cycles,24
slc_partition_full_rate,bench_solver_cycles,26048
slc_partition_full_rate,cell_area_um2,497048
slc_partition_full_rate,core_area_um2,1.51572e+06
slc_partition_full_rate,die_area_um2,1.5215e+06
slc_partition_full_rate,excepted_endpoints,0
slc_partition_full_rate,exceptions,4
slc_partition_full_rate,hold_slack_ns,0.113342
slc_partition_full_rate,period_ns,8.5
slc_partition_full_rate,power_mw,42.1061
slc_partition_full_rate,setup_slack_ns,1.04141
slc_partition_full_rate,synth_cells,22365
slc_partition_full_rate,timed_endpoints,15946
slc_partition_full_rate,wire_length_um,1.69112e+06
