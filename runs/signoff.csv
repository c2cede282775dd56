name,figure,value
rxm,bench_analysis_cycles,6634
rxm,bench_analysis_end_ns,312281
rxm,bench_analysis_start_ns,229669
rxm,bench_detect_latency_cycles,8
rxm,bench_pass1_reset_bin_nominal_latency3,45
rxm,bench_pass1_reset_bin_nominal_latency4,44
rxm,bench_pass1_reset_bin_workload_a_latency3,44
rxm,bench_pass1_reset_bin_workload_a_latency4,43
rxm,cell_area_um2,791413
rxm,core_area_um2,6.74579e+06
rxm,die_area_um2,6.85927e+06
rxm,excepted_endpoints,7258
rxm,exceptions,26
rxm,hold_slack_ns,0.114529
rxm,max_delays_ns,12.5
rxm,multicycles,3
rxm,period_ns,12.5
rxm,power_mw,89.6548
rxm,setup_slack_ns,0.348646
rxm,synth_cells,51450
rxm,timed_endpoints,70998
rxm,wire_length_um,3.48528e+06
