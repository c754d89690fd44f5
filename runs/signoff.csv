name,figure,value
avezzano_tmo,bench_cycles,412423
avezzano_tmo,bench_latency_cycles,20
avezzano_tmo,bench_pixels_per_cycle,1
avezzano_tmo,cell_area_um2,1.00567e+06
avezzano_tmo,core_area_um2,3.28013e+06
avezzano_tmo,die_area_um2,3.36139e+06
avezzano_tmo,excepted_endpoints,2324
avezzano_tmo,exceptions,15
avezzano_tmo,hold_slack_ns,0.03869
avezzano_tmo,max_delays_ns,47.518
avezzano_tmo,period_ns,7.518
avezzano_tmo,power_mw,20.5852
avezzano_tmo,setup_slack_ns,0.050158
avezzano_tmo,synth_cells,103504
avezzano_tmo,timed_endpoints,29720
avezzano_tmo,wire_length_um,3.71497e+06
avezzano_tmo_b0,bench_cycles,412423
avezzano_tmo_b0,bench_latency_cycles,20
avezzano_tmo_b0,bench_pixels_per_cycle,1
avezzano_tmo_b0,cell_area_um2,1.00567e+06
avezzano_tmo_b0,core_area_um2,3.28013e+06
avezzano_tmo_b0,die_area_um2,3.36139e+06
avezzano_tmo_b0,excepted_endpoints,2328
avezzano_tmo_b0,exceptions,15
avezzano_tmo_b0,hold_slack_ns,0.038589
avezzano_tmo_b0,max_delays_ns,47.518
avezzano_tmo_b0,period_ns,7.518
avezzano_tmo_b0,power_mw,20.5909
avezzano_tmo_b0,setup_slack_ns,0.050637
avezzano_tmo_b0,synth_cells,103233
avezzano_tmo_b0,timed_endpoints,29730
avezzano_tmo_b0,wire_length_um,3.72879e+06
avezzano_tmo_b0_flag,bench_cycles,412423
avezzano_tmo_b0_flag,bench_latency_cycles,20
avezzano_tmo_b0_flag,bench_pixels_per_cycle,1
avezzano_tmo_b0_flag,cell_area_um2,1.00567e+06
avezzano_tmo_b0_flag,core_area_um2,3.28013e+06
avezzano_tmo_b0_flag,die_area_um2,3.36139e+06
avezzano_tmo_b0_flag,excepted_endpoints,2328
avezzano_tmo_b0_flag,exceptions,15
avezzano_tmo_b0_flag,hold_slack_ns,0.038591
avezzano_tmo_b0_flag,max_delays_ns,47.518
avezzano_tmo_b0_flag,period_ns,7.518
avezzano_tmo_b0_flag,power_mw,20.5884
avezzano_tmo_b0_flag,setup_slack_ns,0.050655
avezzano_tmo_b0_flag,synth_cells,102966
avezzano_tmo_b0_flag,timed_endpoints,29728
avezzano_tmo_b0_flag,wire_length_um,3.72093e+06
avezzano_tmo_b1,bench_cycles,412423
avezzano_tmo_b1,bench_latency_cycles,20
avezzano_tmo_b1,bench_pixels_per_cycle,1
avezzano_tmo_b1,cell_area_um2,1.00567e+06
avezzano_tmo_b1,core_area_um2,3.28013e+06
avezzano_tmo_b1,die_area_um2,3.36139e+06
avezzano_tmo_b1,excepted_endpoints,2328
avezzano_tmo_b1,exceptions,15
avezzano_tmo_b1,hold_slack_ns,0.038638
avezzano_tmo_b1,max_delays_ns,47.518
avezzano_tmo_b1,period_ns,7.518
avezzano_tmo_b1,power_mw,20.5913
avezzano_tmo_b1,setup_slack_ns,0.05074
avezzano_tmo_b1,synth_cells,103003
avezzano_tmo_b1,timed_endpoints,29730
avezzano_tmo_b1,wire_length_um,3.72911e+06
avezzano_tmo_b1_flag,bench_cycles,412423
avezzano_tmo_b1_flag,bench_latency_cycles,20
avezzano_tmo_b1_flag,bench_pixels_per_cycle,1
avezzano_tmo_b1_flag,cell_area_um2,1.00567e+06
avezzano_tmo_b1_flag,core_area_um2,3.28013e+06
avezzano_tmo_b1_flag,die_area_um2,3.36139e+06
avezzano_tmo_b1_flag,excepted_endpoints,2328
avezzano_tmo_b1_flag,exceptions,15
avezzano_tmo_b1_flag,hold_slack_ns,0.038641
avezzano_tmo_b1_flag,max_delays_ns,47.518
avezzano_tmo_b1_flag,period_ns,7.518
avezzano_tmo_b1_flag,power_mw,20.5888
avezzano_tmo_b1_flag,setup_slack_ns,0.050763
avezzano_tmo_b1_flag,synth_cells,103056
avezzano_tmo_b1_flag,timed_endpoints,29728
avezzano_tmo_b1_flag,wire_length_um,3.72125e+06
avezzano_tmo_b2,bench_cycles,412423
avezzano_tmo_b2,bench_latency_cycles,20
avezzano_tmo_b2,bench_pixels_per_cycle,1
avezzano_tmo_b2,cell_area_um2,1.00567e+06
avezzano_tmo_b2,core_area_um2,3.28013e+06
avezzano_tmo_b2,die_area_um2,3.36139e+06
avezzano_tmo_b2,excepted_endpoints,2322
avezzano_tmo_b2,exceptions,15
avezzano_tmo_b2,hold_slack_ns,0.0386
avezzano_tmo_b2,max_delays_ns,47.518
avezzano_tmo_b2,period_ns,7.518
avezzano_tmo_b2,power_mw,20.5916
avezzano_tmo_b2,setup_slack_ns,0.050663
avezzano_tmo_b2,synth_cells,102679
avezzano_tmo_b2,timed_endpoints,29738
avezzano_tmo_b2,wire_length_um,3.72972e+06
avezzano_tmo_b2_flag,bench_cycles,412423
avezzano_tmo_b2_flag,bench_latency_cycles,20
avezzano_tmo_b2_flag,bench_pixels_per_cycle,1
avezzano_tmo_b2_flag,cell_area_um2,1.00567e+06
avezzano_tmo_b2_flag,core_area_um2,3.28013e+06
avezzano_tmo_b2_flag,die_area_um2,3.36139e+06
avezzano_tmo_b2_flag,excepted_endpoints,2322
avezzano_tmo_b2_flag,exceptions,15
avezzano_tmo_b2_flag,hold_slack_ns,0.038603
avezzano_tmo_b2_flag,max_delays_ns,47.518
avezzano_tmo_b2_flag,period_ns,7.518
avezzano_tmo_b2_flag,power_mw,20.589
avezzano_tmo_b2_flag,setup_slack_ns,0.050686
avezzano_tmo_b2_flag,synth_cells,103000
avezzano_tmo_b2_flag,timed_endpoints,29736
avezzano_tmo_b2_flag,wire_length_um,3.72186e+06
avezzano_tmo_b3,bench_cycles,412423
avezzano_tmo_b3,bench_latency_cycles,20
avezzano_tmo_b3,bench_pixels_per_cycle,1
avezzano_tmo_b3,cell_area_um2,1.00567e+06
avezzano_tmo_b3,core_area_um2,3.28013e+06
avezzano_tmo_b3,die_area_um2,3.36139e+06
avezzano_tmo_b3,excepted_endpoints,2322
avezzano_tmo_b3,exceptions,15
avezzano_tmo_b3,hold_slack_ns,0.037594
avezzano_tmo_b3,max_delays_ns,47.518
avezzano_tmo_b3,period_ns,7.518
avezzano_tmo_b3,power_mw,20.5919
avezzano_tmo_b3,setup_slack_ns,0.048005
avezzano_tmo_b3,synth_cells,103132
avezzano_tmo_b3,timed_endpoints,29738
avezzano_tmo_b3,wire_length_um,3.73056e+06
avezzano_tmo_b3_flag,bench_cycles,412423
avezzano_tmo_b3_flag,bench_latency_cycles,20
avezzano_tmo_b3_flag,bench_pixels_per_cycle,1
avezzano_tmo_b3_flag,cell_area_um2,1.00567e+06
avezzano_tmo_b3_flag,core_area_um2,3.28013e+06
avezzano_tmo_b3_flag,die_area_um2,3.36139e+06
avezzano_tmo_b3_flag,excepted_endpoints,2322
avezzano_tmo_b3_flag,exceptions,15
avezzano_tmo_b3_flag,hold_slack_ns,0.037596
avezzano_tmo_b3_flag,max_delays_ns,47.518
avezzano_tmo_b3_flag,period_ns,7.518
avezzano_tmo_b3_flag,power_mw,20.5893
avezzano_tmo_b3_flag,setup_slack_ns,0.048031
avezzano_tmo_b3_flag,synth_cells,102978
avezzano_tmo_b3_flag,timed_endpoints,29736
avezzano_tmo_b3_flag,wire_length_um,3.72269e+06
avezzano_tmo_b4,bench_cycles,412423
avezzano_tmo_b4,bench_latency_cycles,20
avezzano_tmo_b4,bench_pixels_per_cycle,1
avezzano_tmo_b4,cell_area_um2,1.00567e+06
avezzano_tmo_b4,core_area_um2,3.28013e+06
avezzano_tmo_b4,die_area_um2,3.36139e+06
avezzano_tmo_b4,excepted_endpoints,2322
avezzano_tmo_b4,exceptions,15
avezzano_tmo_b4,hold_slack_ns,0.036506
avezzano_tmo_b4,max_delays_ns,47.518
avezzano_tmo_b4,period_ns,7.518
avezzano_tmo_b4,power_mw,20.5924
avezzano_tmo_b4,setup_slack_ns,0.044558
avezzano_tmo_b4,synth_cells,103275
avezzano_tmo_b4,timed_endpoints,29738
avezzano_tmo_b4,wire_length_um,3.73073e+06
avezzano_tmo_b4_flag,bench_cycles,412423
avezzano_tmo_b4_flag,bench_latency_cycles,20
avezzano_tmo_b4_flag,bench_pixels_per_cycle,1
avezzano_tmo_b4_flag,cell_area_um2,1.00567e+06
avezzano_tmo_b4_flag,core_area_um2,3.28013e+06
avezzano_tmo_b4_flag,die_area_um2,3.36139e+06
avezzano_tmo_b4_flag,excepted_endpoints,2322
avezzano_tmo_b4_flag,exceptions,15
avezzano_tmo_b4_flag,hold_slack_ns,0.03651
avezzano_tmo_b4_flag,max_delays_ns,47.518
avezzano_tmo_b4_flag,period_ns,7.518
avezzano_tmo_b4_flag,power_mw,20.5897
avezzano_tmo_b4_flag,setup_slack_ns,0.044583
avezzano_tmo_b4_flag,synth_cells,102892
avezzano_tmo_b4_flag,timed_endpoints,29736
avezzano_tmo_b4_flag,wire_length_um,3.72286e+06
