name,figure,value
pewaukee_rtwt,bench_ba_interval_cycles,3.571
pewaukee_rtwt,bench_retry_interval_cycles,4
pewaukee_rtwt,cell_area_um2,17719.5
pewaukee_rtwt,core_area_um2,44273.9
pewaukee_rtwt,die_area_um2,45195.5
pewaukee_rtwt,excepted_endpoints,54811
pewaukee_rtwt,exceptions,26
pewaukee_rtwt,hold_slack_ns,0.003488
pewaukee_rtwt,max_delays_ns,19.6875
pewaukee_rtwt,period_ns,1.25
pewaukee_rtwt,power_mw,62.0059
pewaukee_rtwt,setup_slack_ns,0.012719
pewaukee_rtwt,synth_cells,126139
pewaukee_rtwt,timed_endpoints,77238
pewaukee_rtwt,wire_length_um,1.10465e+06
