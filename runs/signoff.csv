name,figure,value
acq_lane,bench_cycles,12521
acq_lane,bench_estimate_latency_cycles,2654
acq_lane,bench_report_latency_cycles,21
acq_lane,bench_samples_per_cycle,8
acq_lane,bench_traffic_end_ns,42834
acq_lane,bench_traffic_start_ns,30313
acq_lane,cell_area_um2,2572.19
acq_lane,core_area_um2,4181.03
acq_lane,die_area_um2,4508.33
acq_lane,excepted_endpoints,7460
acq_lane,exceptions,23
acq_lane,hold_slack_ns,0.009284
acq_lane,max_delays_ns,1
acq_lane,period_ns,1
acq_lane,power_mw,11.1082
acq_lane,setup_slack_ns,0.042276
acq_lane,synth_cells,13623
acq_lane,timed_endpoints,36965
acq_lane,wire_length_um,76001.6
acq_top,bench_cycles,12521
acq_top,bench_estimate_latency_cycles,2654
acq_top,bench_report_latency_cycles,21
acq_top,bench_samples_per_cycle,8
acq_top,bench_traffic_end_ns,42834
acq_top,bench_traffic_start_ns,30313
acq_top,cell_area_um2,6442.68
acq_top,core_area_um2,64857.2
acq_top,die_area_um2,67500
acq_top,excepted_endpoints,15525
acq_top,exceptions,45
acq_top,hold_slack_ns,0.010171
acq_top,max_delays_ns,13.45
acq_top,multicycles,3
acq_top,period_ns,1
acq_top,power_mw,167.029
acq_top,setup_slack_ns,0.027619
acq_top,synth_cells,30274
acq_top,timed_endpoints,50360
acq_top,wire_length_um,574446
