name,figure,value
rawson_aec,bench_adapt_cycles,62071
rawson_aec,bench_burst_end_ns,1.61802e+06
rawson_aec,bench_burst_start_ns,1.60474e+06
rawson_aec,bench_estimate_cycles,6816
rawson_aec,cell_area_um2,2.39395e+06
rawson_aec,core_area_um2,8.98727e+06
rawson_aec,die_area_um2,9.12151e+06
rawson_aec,excepted_endpoints,5252
rawson_aec,exceptions,32
rawson_aec,hold_slack_ns,0.044846
rawson_aec,max_delays_ns,177.812
rawson_aec,period_ns,7.8125
rawson_aec,power_mw,95.6495
rawson_aec,setup_slack_ns,0.540153
rawson_aec,synth_cells,104462
rawson_aec,timed_endpoints,90484
rawson_aec,wire_length_um,1.00952e+07
