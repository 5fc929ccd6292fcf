name,figure,value
pewaukee_rtwt,bench_ba_interval_cycles,3.571
pewaukee_rtwt,bench_lnk2_cut_latency_events,39
pewaukee_rtwt,bench_lnk2_cut_latency_max_ns,25
pewaukee_rtwt,bench_lnk2_cut_latency_min_ns,25
pewaukee_rtwt,bench_lnk2_sp_cut_core_edges_max,131
pewaukee_rtwt,bench_lnk2_sp_cut_core_edges_min,70
pewaukee_rtwt,bench_lnk2_sp_cut_events,36
pewaukee_rtwt,bench_lnk2_sp_cut_max_ns,179.28
pewaukee_rtwt,bench_lnk2_sp_cut_min_ns,100.53
pewaukee_rtwt,bench_lnk5_cut_latency_events,39
pewaukee_rtwt,bench_lnk5_cut_latency_max_ns,15.625
pewaukee_rtwt,bench_lnk5_cut_latency_min_ns,15.625
pewaukee_rtwt,bench_lnk5_sp_cut_core_edges_max,131
pewaukee_rtwt,bench_lnk5_sp_cut_core_edges_min,70
pewaukee_rtwt,bench_lnk5_sp_cut_events,36
pewaukee_rtwt,bench_lnk5_sp_cut_max_ns,171.515
pewaukee_rtwt,bench_lnk5_sp_cut_min_ns,94.015
pewaukee_rtwt,bench_lnk6_cut_latency_events,39
pewaukee_rtwt,bench_lnk6_cut_latency_max_ns,10.938
pewaukee_rtwt,bench_lnk6_cut_latency_min_ns,10.937
pewaukee_rtwt,bench_lnk6_sp_cut_core_edges_max,131
pewaukee_rtwt,bench_lnk6_sp_cut_core_edges_min,70
pewaukee_rtwt,bench_lnk6_sp_cut_events,36
pewaukee_rtwt,bench_lnk6_sp_cut_max_ns,167.235
pewaukee_rtwt,bench_lnk6_sp_cut_min_ns,90.673
pewaukee_rtwt,bench_retry_interval_cycles,4
pewaukee_rtwt,cell_area_um2,18815.1
pewaukee_rtwt,core_area_um2,44273.9
pewaukee_rtwt,die_area_um2,45195.5
pewaukee_rtwt,excepted_endpoints,61165
pewaukee_rtwt,exceptions,26
pewaukee_rtwt,hold_slack_ns,0.005883
pewaukee_rtwt,max_delays_ns,19.6875
pewaukee_rtwt,period_ns,1.25
pewaukee_rtwt,power_mw,60.252
pewaukee_rtwt,setup_slack_ns,0.007068
pewaukee_rtwt,synth_cells,145718
pewaukee_rtwt,timed_endpoints,80663
pewaukee_rtwt,wire_length_um,1.01843e+06
