name,figure,value
ccl,bench_bist_cycles,2884
ccl,bench_words_per_cycle,0.9203
ccl,cell_area_um2,12434.7
ccl,core_area_um2,47703.4
ccl,die_area_um2,49723.6
ccl,excepted_endpoints,576
ccl,exceptions,14
ccl,hold_slack_ns,0.002549
ccl,max_delays_ns,11.122
ccl,period_ns,1.122
ccl,power_mw,136.2
ccl,setup_slack_ns,0.020221
ccl,synth_cells,93987
ccl,timed_endpoints,68243
ccl,wire_length_um,691815
