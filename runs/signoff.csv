name,figure,value
rxm,bench_analysis_cycles,6634
rxm,bench_analysis_end_ns,312281
rxm,bench_analysis_start_ns,229669
rxm,bench_detect_latency_cycles,13
rxm,bench_pass1_reset_bin_nominal_latency3,45
rxm,bench_pass1_reset_bin_nominal_latency4,44
rxm,bench_pass1_reset_bin_workload_a_latency3,44
rxm,bench_pass1_reset_bin_workload_a_latency4,43
rxm,cell_area_um2,807852
rxm,core_area_um2,6.74579e+06
rxm,die_area_um2,6.85927e+06
rxm,excepted_endpoints,7026
rxm,exceptions,24
rxm,hold_slack_ns,0.102707
rxm,max_delays_ns,12.5
rxm,period_ns,12.5
rxm,power_mw,89.2556
rxm,setup_slack_ns,0.348583
rxm,synth_cells,51760
rxm,timed_endpoints,70913
rxm,wire_length_um,3.42103e+06
