name,figure,value
ccl,bench_bist_cycles,2884
ccl,bench_words_per_cycle,0.9203
ccl,cell_area_um2,12533.6
ccl,core_area_um2,47703.4
ccl,die_area_um2,49723.6
ccl,excepted_endpoints,576
ccl,exceptions,13
ccl,hold_slack_ns,0.00212
ccl,max_delays_ns,11.122
ccl,period_ns,1.122
ccl,power_mw,136.147
ccl,setup_slack_ns,0.028831
ccl,synth_cells,95139
ccl,timed_endpoints,78764
ccl,wire_length_um,700360
