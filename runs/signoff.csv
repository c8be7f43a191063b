name,figure,value
mdc,bench_cycles,37705
mdc,bench_hit_gbps,32
mdc,bench_idle_end_ns,7972
mdc,bench_idle_start_ns,4472
mdc,bench_load_end_ns,10971
mdc,bench_load_gbps,32
mdc,bench_load_start_ns,7972
mdc,bench_miss_gbps,3.07
mdc,bench_seq_gbps,32
mdc,cell_area_um2,17084.3
mdc,core_area_um2,45571.5
mdc,die_area_um2,47486.5
mdc,excepted_endpoints,1132
mdc,exceptions,10
mdc,hold_slack_ns,0.012098
mdc,max_delays_ns,1
mdc,period_ns,1
mdc,power_mw,127.528
mdc,setup_slack_ns,0.088497
mdc,synth_cells,92707
mdc,timed_endpoints,87127
mdc,wire_length_um,1.36852e+06
