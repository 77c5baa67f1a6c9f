name,figure,value
hyvinkaa_l1c,bench_droop_alert_latency_cycles,3
hyvinkaa_l1c,bench_droop_pulses_shown,10
hyvinkaa_l1c,bench_hit_latency_cycles,9
hyvinkaa_l1c,bench_hit_responses_per_cycle,4
hyvinkaa_l1c,bench_workload_end_ns,3605
hyvinkaa_l1c,bench_workload_start_ns,869
hyvinkaa_l1c,cell_area_um2,10616
hyvinkaa_l1c,core_area_um2,227583
hyvinkaa_l1c,die_area_um2,229769
hyvinkaa_l1c,excepted_endpoints,182
hyvinkaa_l1c,exceptions,12
hyvinkaa_l1c,hold_slack_ns,-0.01888
hyvinkaa_l1c,max_delays_ns,0.909
hyvinkaa_l1c,period_ns,0.909
hyvinkaa_l1c,power_mw,461.33
hyvinkaa_l1c,setup_slack_ns,-0.070993
hyvinkaa_l1c,synth_cells,42597
hyvinkaa_l1c,timed_endpoints,66168
hyvinkaa_l1c,wire_length_um,1.77426e+06
l1c_bank,bench_droop_alert_latency_cycles,3
l1c_bank,bench_hit_latency_cycles,9
l1c_bank,bench_hit_responses_per_cycle,4
l1c_bank,bench_workload_end_ns,3605
l1c_bank,bench_workload_start_ns,869
l1c_bank,cell_area_um2,4083.27
l1c_bank,core_area_um2,20152.7
l1c_bank,die_area_um2,20248.7
l1c_bank,excepted_endpoints,0
l1c_bank,exceptions,2
l1c_bank,hold_slack_ns,0.006364
l1c_bank,period_ns,0.909
l1c_bank,power_mw,53.5589
l1c_bank,setup_slack_ns,0.007809
l1c_bank,synth_cells,23299
l1c_bank,timed_endpoints,19532
l1c_bank,wire_length_um,242068
