name,figure,value
dir_bank,bench_accepted_per_kcycle,1000
dir_bank,bench_hit_latency_cycles,9
dir_bank,bench_idle_end_ns,5741
dir_bank,bench_idle_start_ns,3241
dir_bank,cell_area_um2,4325.62
dir_bank,core_area_um2,18310.6
dir_bank,die_area_um2,18397.4
dir_bank,excepted_endpoints,0
dir_bank,exceptions,4
dir_bank,hold_slack_ns,0.009836
dir_bank,period_ns,1.25
dir_bank,power_mw,45.788
dir_bank,setup_slack_ns,0.170833
dir_bank,synth_cells,23364
dir_bank,timed_endpoints,25524
dir_bank,wire_length_um,350882
dir_bank-eco,bench_accepted_per_kcycle,1000
dir_bank-eco,bench_hit_latency_cycles,9
dir_bank-eco,bench_idle_end_ns,5741
dir_bank-eco,bench_idle_start_ns,3241
dir_bank-eco,cell_area_um2,4182.55
dir_bank-eco,core_area_um2,17966.1
dir_bank-eco,die_area_um2,18051.2
dir_bank-eco,excepted_endpoints,0
dir_bank-eco,exceptions,4
dir_bank-eco,hold_slack_ns,0.010904
dir_bank-eco,period_ns,1.25
dir_bank-eco,power_mw,45.4829
dir_bank-eco,setup_slack_ns,0.165145
dir_bank-eco,synth_cells,22621
dir_bank-eco,timed_endpoints,24162
dir_bank-eco,wire_length_um,353140
dir_bank-eco2,bench_accepted_per_kcycle,1000
dir_bank-eco2,bench_hit_latency_cycles,9
dir_bank-eco2,bench_idle_end_ns,5741
dir_bank-eco2,bench_idle_start_ns,3241
dir_bank-eco2,cell_area_um2,4193.62
dir_bank-eco2,core_area_um2,17966.1
dir_bank-eco2,die_area_um2,18051.2
dir_bank-eco2,excepted_endpoints,0
dir_bank-eco2,exceptions,4
dir_bank-eco2,hold_slack_ns,0.010968
dir_bank-eco2,period_ns,1.25
dir_bank-eco2,power_mw,45.4979
dir_bank-eco2,setup_slack_ns,0.160032
dir_bank-eco2,synth_cells,22559
dir_bank-eco2,timed_endpoints,24196
dir_bank-eco2,wire_length_um,354793
dir_bank_1ghz,bench_accepted_per_kcycle,1000
dir_bank_1ghz,bench_hit_latency_cycles,9
dir_bank_1ghz,bench_idle_end_ns,4567
dir_bank_1ghz,bench_idle_start_ns,2567
dir_bank_1ghz,cell_area_um2,4442.83
dir_bank_1ghz,core_area_um2,18310.6
dir_bank_1ghz,die_area_um2,18397.4
dir_bank_1ghz,excepted_endpoints,0
dir_bank_1ghz,exceptions,4
dir_bank_1ghz,hold_slack_ns,0.006644
dir_bank_1ghz,period_ns,1
dir_bank_1ghz,power_mw,56.1784
dir_bank_1ghz,setup_slack_ns,0.051476
dir_bank_1ghz,synth_cells,24819
dir_bank_1ghz,timed_endpoints,25524
dir_bank_1ghz,wire_length_um,361105
dir_top,bench_accepted_per_kcycle,1000
dir_top,bench_hit_latency_cycles,9
dir_top,bench_idle_end_ns,5741
dir_top,bench_idle_start_ns,3241
dir_top,cell_area_um2,6642.66
dir_top,core_area_um2,92712.5
dir_top,die_area_um2,92924.2
dir_top,die_aspect_ratio,1.65353
dir_top,excepted_endpoints,748
dir_top,exceptions,20
dir_top,hold_slack_ns,0.001852
dir_top,max_delays_ns,11.25
dir_top,period_ns,1.25
dir_top,power_mw,197.606
dir_top,setup_slack_ns,0.041692
dir_top,synth_cells,22669
dir_top,timed_endpoints,42368
dir_top,wire_length_um,876237
dir_top-eco,bench_accepted_per_kcycle,1000
dir_top-eco,bench_hit_latency_cycles,9
dir_top-eco,bench_idle_end_ns,5741
dir_top-eco,bench_idle_start_ns,3241
dir_top-eco,cell_area_um2,6671.36
dir_top-eco,core_area_um2,91282.1
dir_top-eco,die_area_um2,91490.5
dir_top-eco,die_aspect_ratio,1.62802
dir_top-eco,excepted_endpoints,748
dir_top-eco,exceptions,20
dir_top-eco,hold_slack_ns,0.008674
dir_top-eco,max_delays_ns,11.25
dir_top-eco,period_ns,1.25
dir_top-eco,power_mw,196.467
dir_top-eco,setup_slack_ns,0.034279
dir_top-eco,synth_cells,22596
dir_top-eco,timed_endpoints,42368
dir_top-eco,wire_length_um,845866
dir_top-eco2,bench_accepted_per_kcycle,1000
dir_top-eco2,bench_hit_latency_cycles,9
dir_top-eco2,bench_idle_end_ns,5741
dir_top-eco2,bench_idle_start_ns,3241
dir_top-eco2,cell_area_um2,6518.7
dir_top-eco2,core_area_um2,91282.1
dir_top-eco2,die_area_um2,91490.5
dir_top-eco2,die_aspect_ratio,1.62802
dir_top-eco2,excepted_endpoints,748
dir_top-eco2,exceptions,20
dir_top-eco2,hold_slack_ns,0.010753
dir_top-eco2,max_delays_ns,11.25
dir_top-eco2,period_ns,1.25
dir_top-eco2,power_mw,196.527
dir_top-eco2,setup_slack_ns,0.10458
dir_top-eco2,synth_cells,22596
dir_top-eco2,timed_endpoints,42368
dir_top-eco2,wire_length_um,842607
dir_top_1ghz,bench_accepted_per_kcycle,1000
dir_top_1ghz,bench_hit_latency_cycles,9
dir_top_1ghz,bench_idle_end_ns,4567
dir_top_1ghz,bench_idle_start_ns,2567
dir_top_1ghz,cell_area_um2,6467.89
dir_top_1ghz,core_area_um2,92712.5
dir_top_1ghz,die_area_um2,92924.2
dir_top_1ghz,die_aspect_ratio,1.65353
dir_top_1ghz,excepted_endpoints,748
dir_top_1ghz,exceptions,20
dir_top_1ghz,hold_slack_ns,0.008753
dir_top_1ghz,max_delays_ns,11
dir_top_1ghz,period_ns,1
dir_top_1ghz,power_mw,242.417
dir_top_1ghz,setup_slack_ns,0.014558
dir_top_1ghz,synth_cells,22744
dir_top_1ghz,timed_endpoints,42368
dir_top_1ghz,wire_length_um,838666
