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
mdc,cell_area_um2,16650.4
mdc,core_area_um2,44681.9
mdc,die_area_um2,46579.6
mdc,excepted_endpoints,1072
mdc,exceptions,10
mdc,hold_slack_ns,0.011341
mdc,max_delays_ns,1
mdc,period_ns,1
mdc,power_mw,125.385
mdc,setup_slack_ns,0.061799
mdc,synth_cells,89634
mdc,timed_endpoints,86099
mdc,wire_length_um,1.35781e+06
