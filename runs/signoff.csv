name,figure,value
mdc,bench_cycles,36935
mdc,bench_hit_gbps,32
mdc,bench_idle_end_ns,7977
mdc,bench_idle_start_ns,4477
mdc,bench_load_end_ns,10976
mdc,bench_load_gbps,32
mdc,bench_load_start_ns,7977
mdc,bench_miss_gbps,3.18
mdc,bench_seq_gbps,32
mdc,cell_area_um2,16820.3
mdc,core_area_um2,44681.9
mdc,die_area_um2,46579.6
mdc,excepted_endpoints,1088
mdc,exceptions,12
mdc,hold_slack_ns,0.008858
mdc,max_delays_ns,1
mdc,period_ns,1
mdc,power_mw,125.147
mdc,setup_slack_ns,0.047341
mdc,synth_cells,91469
mdc,timed_endpoints,86745
mdc,wire_length_um,1.39347e+06
mdc-eco,bench_cycles,36955
mdc-eco,bench_hit_gbps,32
mdc-eco,bench_idle_end_ns,7977
mdc-eco,bench_idle_start_ns,4477
mdc-eco,bench_load_end_ns,10976
mdc-eco,bench_load_gbps,32
mdc-eco,bench_load_start_ns,7977
mdc-eco,bench_miss_gbps,3.19
mdc-eco,bench_seq_gbps,32
mdc-eco,cell_area_um2,16833.2
mdc-eco,core_area_um2,44681.9
mdc-eco,die_area_um2,46579.6
mdc-eco,excepted_endpoints,1088
mdc-eco,exceptions,12
mdc-eco,hold_slack_ns,0.009055
mdc-eco,max_delays_ns,1
mdc-eco,period_ns,1
mdc-eco,power_mw,125.158
mdc-eco,setup_slack_ns,0.031927
mdc-eco,synth_cells,91573
mdc-eco,timed_endpoints,86761
mdc-eco,wire_length_um,1.39578e+06
mdc_1067,bench_cycles,38188
mdc_1067,bench_hit_gbps,34.13
mdc_1067,bench_idle_end_ns,7542.5
mdc_1067,bench_idle_start_ns,4259.5
mdc_1067,bench_load_end_ns,10355.5
mdc_1067,bench_load_gbps,34.13
mdc_1067,bench_load_start_ns,7542.5
mdc_1067,bench_miss_gbps,3.32
mdc_1067,bench_seq_gbps,34.13
mdc_1067,cell_area_um2,16881.9
mdc_1067,core_area_um2,44681.9
mdc_1067,die_area_um2,46579.6
mdc_1067,excepted_endpoints,1088
mdc_1067,exceptions,12
mdc_1067,hold_slack_ns,0.011114
mdc_1067,max_delays_ns,0.9375
mdc_1067,period_ns,0.9375
mdc_1067,power_mw,133.397
mdc_1067,setup_slack_ns,0.034532
mdc_1067,synth_cells,91840
mdc_1067,timed_endpoints,86765
mdc_1067,wire_length_um,1.38192e+06
mdc_1067_metal,bench_cycles,38188
mdc_1067_metal,bench_hit_gbps,34.13
mdc_1067_metal,bench_idle_end_ns,7542.5
mdc_1067_metal,bench_idle_start_ns,4259.5
mdc_1067_metal,bench_load_end_ns,10355.5
mdc_1067_metal,bench_load_gbps,34.13
mdc_1067_metal,bench_load_start_ns,7542.5
mdc_1067_metal,bench_miss_gbps,3.32
mdc_1067_metal,bench_seq_gbps,34.13
mdc_1067_metal,bench_unlocked_hit_gbps,34.13
mdc_1067_metal,bench_unlocked_load_gbps,34.13
mdc_1067_metal,bench_unlocked_seq_gbps,34.13
mdc_1067_metal,cell_area_um2,16987.9
mdc_1067_metal,core_area_um2,44681.9
mdc_1067_metal,die_area_um2,46579.6
mdc_1067_metal,excepted_endpoints,1092
mdc_1067_metal,exceptions,12
mdc_1067_metal,hold_slack_ns,0.011332
mdc_1067_metal,max_delays_ns,0.9375
mdc_1067_metal,period_ns,0.9375
mdc_1067_metal,power_mw,133.875
mdc_1067_metal,setup_slack_ns,0.036318
mdc_1067_metal,synth_cells,91997
mdc_1067_metal,timed_endpoints,87101
mdc_1067_metal,wire_length_um,1.34717e+06
mdc_1067_spare,bench_cycles,38188
mdc_1067_spare,bench_hit_gbps,34.13
mdc_1067_spare,bench_idle_end_ns,7542.5
mdc_1067_spare,bench_idle_start_ns,4259.5
mdc_1067_spare,bench_load_end_ns,10355.5
mdc_1067_spare,bench_load_gbps,34.13
mdc_1067_spare,bench_load_start_ns,7542.5
mdc_1067_spare,bench_miss_gbps,3.32
mdc_1067_spare,bench_seq_gbps,34.13
mdc_1067_spare,cell_area_um2,16987.9
mdc_1067_spare,core_area_um2,44681.9
mdc_1067_spare,die_area_um2,46579.6
mdc_1067_spare,excepted_endpoints,1088
mdc_1067_spare,exceptions,12
mdc_1067_spare,hold_slack_ns,0.011332
mdc_1067_spare,max_delays_ns,0.9375
mdc_1067_spare,period_ns,0.9375
mdc_1067_spare,power_mw,133.869
mdc_1067_spare,setup_slack_ns,0.033671
mdc_1067_spare,synth_cells,91840
mdc_1067_spare,timed_endpoints,87097
mdc_1067_spare,wire_length_um,1.34637e+06
