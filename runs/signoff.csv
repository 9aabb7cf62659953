name,figure,value
rawson_aec,bench_adapt_cycles,62071
rawson_aec,bench_burst_end_ns,1.61802e+06
rawson_aec,bench_burst_start_ns,1.60474e+06
rawson_aec,bench_estimate_cycles,6816
rawson_aec,cell_area_um2,2.39393e+06
rawson_aec,core_area_um2,8.98727e+06
rawson_aec,die_area_um2,9.12151e+06
rawson_aec,excepted_endpoints,5467
rawson_aec,exceptions,33
rawson_aec,hold_slack_ns,0.030839
rawson_aec,max_delays_ns,177.812
rawson_aec,period_ns,7.8125
rawson_aec,power_mw,63.9055
rawson_aec,setup_slack_ns,0.293006
rawson_aec,synth_cells,105921
rawson_aec,timed_endpoints,91166
rawson_aec,wire_length_um,9.91305e+06
rawson_aec-eco,bench_adapt_cycles,62071
rawson_aec-eco,bench_burst_end_ns,1.61802e+06
rawson_aec-eco,bench_burst_start_ns,1.60474e+06
rawson_aec-eco,bench_estimate_cycles,6816
rawson_aec-eco,cell_area_um2,2.39393e+06
rawson_aec-eco,core_area_um2,8.98727e+06
rawson_aec-eco,die_area_um2,9.12151e+06
rawson_aec-eco,excepted_endpoints,5473
rawson_aec-eco,exceptions,33
rawson_aec-eco,hold_slack_ns,0.030839
rawson_aec-eco,max_delays_ns,177.812
rawson_aec-eco,period_ns,7.8125
rawson_aec-eco,power_mw,63.9167
rawson_aec-eco,setup_slack_ns,0.29092
rawson_aec-eco,synth_cells,105926
rawson_aec-eco,timed_endpoints,91170
rawson_aec-eco,wire_length_um,9.91519e+06
