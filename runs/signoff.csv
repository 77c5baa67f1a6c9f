name,figure,value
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
