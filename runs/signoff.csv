name,figure,value
abraxas_aq,bench_idle_end_ns,16570.6
abraxas_aq,bench_idle_quiet_end_ns,10130.6
abraxas_aq,bench_idle_quiet_start_ns,7459.8
abraxas_aq,bench_idle_start_ns,13889
abraxas_aq,bench_latency_cycles,18
abraxas_aq,bench_latency_spread_cycles,0
abraxas_aq,bench_load_end_ns,21909.6
abraxas_aq,bench_load_start_ns,515.82
abraxas_aq,bench_samples_per_cycle,4
abraxas_aq,cell_area_um2,5237.21
abraxas_aq,core_area_um2,20753.3
abraxas_aq,die_area_um2,24757.3
abraxas_aq,excepted_endpoints,460
abraxas_aq,exceptions,12
abraxas_aq,hold_slack_ns,0.008992
abraxas_aq,latency_spread_across_runs,0
abraxas_aq,max_delays_ns,0.889
abraxas_aq,period_ns,0.889
abraxas_aq,power_mw,73.3042
abraxas_aq,setup_slack_ns,0.025366
abraxas_aq,synth_cells,28100
abraxas_aq,timed_endpoints,27634
abraxas_aq,wire_length_um,214932
abraxas_aq_eco1,bench_idle_end_ns,16570.6
abraxas_aq_eco1,bench_idle_quiet_end_ns,10130.6
abraxas_aq_eco1,bench_idle_quiet_start_ns,7459.8
abraxas_aq_eco1,bench_idle_start_ns,13889
abraxas_aq_eco1,bench_latency_cycles,18
abraxas_aq_eco1,bench_latency_spread_cycles,0
abraxas_aq_eco1,bench_load_end_ns,21909.6
abraxas_aq_eco1,bench_load_start_ns,515.82
abraxas_aq_eco1,bench_samples_per_cycle,4
abraxas_aq_eco1,cell_area_um2,5272.2
abraxas_aq_eco1,core_area_um2,20753.3
abraxas_aq_eco1,die_area_um2,24757.3
abraxas_aq_eco1,excepted_endpoints,508
abraxas_aq_eco1,exceptions,12
abraxas_aq_eco1,hold_slack_ns,0.009344
abraxas_aq_eco1,latency_spread_across_runs,0
abraxas_aq_eco1,max_delays_ns,0.889
abraxas_aq_eco1,period_ns,0.889
abraxas_aq_eco1,power_mw,73.3109
abraxas_aq_eco1,setup_slack_ns,0.025311
abraxas_aq_eco1,synth_cells,28219
abraxas_aq_eco1,timed_endpoints,27882
abraxas_aq_eco1,wire_length_um,218015
abraxas_aq_eco1_eco3,bench_idle_end_ns,16570.6
abraxas_aq_eco1_eco3,bench_idle_quiet_end_ns,10130.6
abraxas_aq_eco1_eco3,bench_idle_quiet_start_ns,7459.8
abraxas_aq_eco1_eco3,bench_idle_start_ns,13889
abraxas_aq_eco1_eco3,bench_latency_cycles,18
abraxas_aq_eco1_eco3,bench_latency_spread_cycles,0
abraxas_aq_eco1_eco3,bench_load_end_ns,21909.6
abraxas_aq_eco1_eco3,bench_load_start_ns,515.82
abraxas_aq_eco1_eco3,bench_samples_per_cycle,4
abraxas_aq_eco1_eco3,cell_area_um2,5310.34
abraxas_aq_eco1_eco3,core_area_um2,20753.3
abraxas_aq_eco1_eco3,die_area_um2,24757.3
abraxas_aq_eco1_eco3,excepted_endpoints,508
abraxas_aq_eco1_eco3,exceptions,12
abraxas_aq_eco1_eco3,hold_slack_ns,0.009399
abraxas_aq_eco1_eco3,latency_spread_across_runs,0
abraxas_aq_eco1_eco3,max_delays_ns,0.889
abraxas_aq_eco1_eco3,period_ns,0.889
abraxas_aq_eco1_eco3,power_mw,73.372
abraxas_aq_eco1_eco3,setup_slack_ns,0.025311
abraxas_aq_eco1_eco3,synth_cells,28285
abraxas_aq_eco1_eco3,timed_endpoints,28138
abraxas_aq_eco1_eco3,wire_length_um,219756
abraxas_aq_eco3,bench_idle_end_ns,16570.6
abraxas_aq_eco3,bench_idle_quiet_end_ns,10130.6
abraxas_aq_eco3,bench_idle_quiet_start_ns,7459.8
abraxas_aq_eco3,bench_idle_start_ns,13889
abraxas_aq_eco3,bench_latency_cycles,18
abraxas_aq_eco3,bench_latency_spread_cycles,0
abraxas_aq_eco3,bench_load_end_ns,21909.6
abraxas_aq_eco3,bench_load_start_ns,515.82
abraxas_aq_eco3,bench_samples_per_cycle,4
abraxas_aq_eco3,cell_area_um2,5275.35
abraxas_aq_eco3,core_area_um2,20753.3
abraxas_aq_eco3,die_area_um2,24757.3
abraxas_aq_eco3,excepted_endpoints,460
abraxas_aq_eco3,exceptions,12
abraxas_aq_eco3,hold_slack_ns,0.009415
abraxas_aq_eco3,latency_spread_across_runs,0
abraxas_aq_eco3,max_delays_ns,0.889
abraxas_aq_eco3,period_ns,0.889
abraxas_aq_eco3,power_mw,73.3655
abraxas_aq_eco3,setup_slack_ns,0.025366
abraxas_aq_eco3,synth_cells,28252
abraxas_aq_eco3,timed_endpoints,27890
abraxas_aq_eco3,wire_length_um,216702
abraxas_aq_g1250,bench_idle_end_ns,14910.6
abraxas_aq_g1250,bench_idle_quiet_end_ns,9118.07
abraxas_aq_g1250,bench_idle_quiet_start_ns,6717
abraxas_aq_g1250,bench_idle_start_ns,12500.2
abraxas_aq_g1250,bench_latency_cycles,18
abraxas_aq_g1250,bench_latency_spread_cycles,0
abraxas_aq_g1250,bench_load_end_ns,19720.2
abraxas_aq_g1250,bench_load_start_ns,468.2
abraxas_aq_g1250,bench_samples_per_cycle,4
abraxas_aq_g1250,cell_area_um2,5283.66
abraxas_aq_g1250,core_area_um2,20753.3
abraxas_aq_g1250,die_area_um2,24757.3
abraxas_aq_g1250,excepted_endpoints,508
abraxas_aq_g1250,exceptions,12
abraxas_aq_g1250,hold_slack_ns,0.002545
abraxas_aq_g1250,latency_spread_across_runs,0
abraxas_aq_g1250,max_delays_ns,0.8
abraxas_aq_g1250,period_ns,0.8
abraxas_aq_g1250,power_mw,82.0913
abraxas_aq_g1250,setup_slack_ns,0.018571
abraxas_aq_g1250,synth_cells,30257
abraxas_aq_g1250,timed_endpoints,27892
abraxas_aq_g1250,wire_length_um,215451
abraxas_aq_g1250_eco3,bench_idle_end_ns,14910.6
abraxas_aq_g1250_eco3,bench_idle_quiet_end_ns,9118.07
abraxas_aq_g1250_eco3,bench_idle_quiet_start_ns,6717
abraxas_aq_g1250_eco3,bench_idle_start_ns,12500.2
abraxas_aq_g1250_eco3,bench_latency_cycles,18
abraxas_aq_g1250_eco3,bench_latency_spread_cycles,0
abraxas_aq_g1250_eco3,bench_load_end_ns,19720.2
abraxas_aq_g1250_eco3,bench_load_start_ns,468.2
abraxas_aq_g1250_eco3,bench_samples_per_cycle,4
abraxas_aq_g1250_eco3,cell_area_um2,5321.31
abraxas_aq_g1250_eco3,core_area_um2,20753.3
abraxas_aq_g1250_eco3,die_area_um2,24757.3
abraxas_aq_g1250_eco3,excepted_endpoints,508
abraxas_aq_g1250_eco3,exceptions,12
abraxas_aq_g1250_eco3,hold_slack_ns,0.002545
abraxas_aq_g1250_eco3,latency_spread_across_runs,0
abraxas_aq_g1250_eco3,max_delays_ns,0.8
abraxas_aq_g1250_eco3,period_ns,0.8
abraxas_aq_g1250_eco3,power_mw,82.1459
abraxas_aq_g1250_eco3,setup_slack_ns,0.018571
abraxas_aq_g1250_eco3,synth_cells,30123
abraxas_aq_g1250_eco3,timed_endpoints,28148
abraxas_aq_g1250_eco3,wire_length_um,216901
abraxas_aq_l2,bench_idle_end_ns,27480.6
abraxas_aq_l2,bench_idle_quiet_end_ns,17413.1
abraxas_aq_l2,bench_idle_quiet_start_ns,14742.5
abraxas_aq_l2,bench_idle_start_ns,24813.1
abraxas_aq_l2,bench_latency_cycles,18
abraxas_aq_l2,bench_latency_spread_cycles,0
abraxas_aq_l2,bench_load_end_ns,43757.7
abraxas_aq_l2,bench_load_start_ns,970.988
abraxas_aq_l2,bench_samples_per_cycle,2
abraxas_aq_l2,cell_area_um2,3900.69
abraxas_aq_l2,core_area_um2,21271.8
abraxas_aq_l2,die_area_um2,22561.4
abraxas_aq_l2,excepted_endpoints,508
abraxas_aq_l2,exceptions,12
abraxas_aq_l2,hold_slack_ns,0.004334
abraxas_aq_l2,latency_spread_across_runs,0
abraxas_aq_l2,max_delays_ns,0.889
abraxas_aq_l2,period_ns,0.889
abraxas_aq_l2,power_mw,65.2278
abraxas_aq_l2,setup_slack_ns,0.021512
abraxas_aq_l2,synth_cells,21428
abraxas_aq_l2,timed_endpoints,22712
abraxas_aq_l2,wire_length_um,159431
abraxas_aq_l2_eco2,bench_idle_end_ns,27480.6
abraxas_aq_l2_eco2,bench_idle_quiet_end_ns,17413.1
abraxas_aq_l2_eco2,bench_idle_quiet_start_ns,14742.5
abraxas_aq_l2_eco2,bench_idle_start_ns,24813.1
abraxas_aq_l2_eco2,bench_latency_cycles,18
abraxas_aq_l2_eco2,bench_latency_spread_cycles,0
abraxas_aq_l2_eco2,bench_load_end_ns,43757.7
abraxas_aq_l2_eco2,bench_load_start_ns,970.988
abraxas_aq_l2_eco2,bench_samples_per_cycle,2
abraxas_aq_l2_eco2,cell_area_um2,3900.69
abraxas_aq_l2_eco2,core_area_um2,21271.8
abraxas_aq_l2_eco2,die_area_um2,22561.4
abraxas_aq_l2_eco2,excepted_endpoints,508
abraxas_aq_l2_eco2,exceptions,12
abraxas_aq_l2_eco2,hold_slack_ns,0.004334
abraxas_aq_l2_eco2,latency_spread_across_runs,0
abraxas_aq_l2_eco2,max_delays_ns,0.889
abraxas_aq_l2_eco2,period_ns,0.889
abraxas_aq_l2_eco2,power_mw,65.2278
abraxas_aq_l2_eco2,setup_slack_ns,0.021512
abraxas_aq_l2_eco2,synth_cells,21501
abraxas_aq_l2_eco2,timed_endpoints,22712
abraxas_aq_l2_eco2,wire_length_um,159451
abraxas_aq_l2_eco2_eco3,bench_idle_end_ns,27480.6
abraxas_aq_l2_eco2_eco3,bench_idle_quiet_end_ns,17413.1
abraxas_aq_l2_eco2_eco3,bench_idle_quiet_start_ns,14742.5
abraxas_aq_l2_eco2_eco3,bench_idle_start_ns,24813.1
abraxas_aq_l2_eco2_eco3,bench_latency_cycles,18
abraxas_aq_l2_eco2_eco3,bench_latency_spread_cycles,0
abraxas_aq_l2_eco2_eco3,bench_load_end_ns,43757.7
abraxas_aq_l2_eco2_eco3,bench_load_start_ns,970.988
abraxas_aq_l2_eco2_eco3,bench_samples_per_cycle,2
abraxas_aq_l2_eco2_eco3,cell_area_um2,3938.34
abraxas_aq_l2_eco2_eco3,core_area_um2,21271.8
abraxas_aq_l2_eco2_eco3,die_area_um2,22561.4
abraxas_aq_l2_eco2_eco3,excepted_endpoints,508
abraxas_aq_l2_eco2_eco3,exceptions,12
abraxas_aq_l2_eco2_eco3,hold_slack_ns,0.004334
abraxas_aq_l2_eco2_eco3,latency_spread_across_runs,0
abraxas_aq_l2_eco2_eco3,max_delays_ns,0.889
abraxas_aq_l2_eco2_eco3,period_ns,0.889
abraxas_aq_l2_eco2_eco3,power_mw,65.2818
abraxas_aq_l2_eco2_eco3,setup_slack_ns,0.021512
abraxas_aq_l2_eco2_eco3,synth_cells,21684
abraxas_aq_l2_eco2_eco3,timed_endpoints,22968
abraxas_aq_l2_eco2_eco3,wire_length_um,160684
abraxas_aq_l2_eco3,bench_idle_end_ns,27480.6
abraxas_aq_l2_eco3,bench_idle_quiet_end_ns,17413.1
abraxas_aq_l2_eco3,bench_idle_quiet_start_ns,14742.5
abraxas_aq_l2_eco3,bench_idle_start_ns,24813.1
abraxas_aq_l2_eco3,bench_latency_cycles,18
abraxas_aq_l2_eco3,bench_latency_spread_cycles,0
abraxas_aq_l2_eco3,bench_load_end_ns,43757.7
abraxas_aq_l2_eco3,bench_load_start_ns,970.988
abraxas_aq_l2_eco3,bench_samples_per_cycle,2
abraxas_aq_l2_eco3,cell_area_um2,3938.34
abraxas_aq_l2_eco3,core_area_um2,21271.8
abraxas_aq_l2_eco3,die_area_um2,22561.4
abraxas_aq_l2_eco3,excepted_endpoints,508
abraxas_aq_l2_eco3,exceptions,12
abraxas_aq_l2_eco3,hold_slack_ns,0.004334
abraxas_aq_l2_eco3,latency_spread_across_runs,0
abraxas_aq_l2_eco3,max_delays_ns,0.889
abraxas_aq_l2_eco3,period_ns,0.889
abraxas_aq_l2_eco3,power_mw,65.2817
abraxas_aq_l2_eco3,setup_slack_ns,0.021512
abraxas_aq_l2_eco3,synth_cells,22117
abraxas_aq_l2_eco3,timed_endpoints,22968
abraxas_aq_l2_eco3,wire_length_um,160666
abraxas_aq_lp,bench_idle_end_ns,16570.6
abraxas_aq_lp,bench_idle_quiet_end_ns,10130.6
abraxas_aq_lp,bench_idle_quiet_start_ns,7459.8
abraxas_aq_lp,bench_idle_start_ns,13889
abraxas_aq_lp,bench_latency_cycles,18
abraxas_aq_lp,bench_latency_spread_cycles,0
abraxas_aq_lp,bench_load_end_ns,21909.6
abraxas_aq_lp,bench_load_start_ns,515.82
abraxas_aq_lp,bench_samples_per_cycle,4
abraxas_aq_lp,cell_area_um2,5199.13
abraxas_aq_lp,core_area_um2,20753.3
abraxas_aq_lp,die_area_um2,24757.3
abraxas_aq_lp,excepted_endpoints,508
abraxas_aq_lp,exceptions,12
abraxas_aq_lp,hold_slack_ns,0.003098
abraxas_aq_lp,latency_spread_across_runs,0
abraxas_aq_lp,max_delays_ns,0.889
abraxas_aq_lp,period_ns,0.889
abraxas_aq_lp,power_mw,64.7828
abraxas_aq_lp,setup_slack_ns,0.017927
abraxas_aq_lp,synth_cells,28728
abraxas_aq_lp,timed_endpoints,27928
abraxas_aq_lp,wire_length_um,212134
abraxas_aq_lp_eco3,bench_idle_end_ns,16570.6
abraxas_aq_lp_eco3,bench_idle_quiet_end_ns,10130.6
abraxas_aq_lp_eco3,bench_idle_quiet_start_ns,7459.8
abraxas_aq_lp_eco3,bench_idle_start_ns,13889
abraxas_aq_lp_eco3,bench_latency_cycles,18
abraxas_aq_lp_eco3,bench_latency_spread_cycles,0
abraxas_aq_lp_eco3,bench_load_end_ns,21909.6
abraxas_aq_lp_eco3,bench_load_start_ns,515.82
abraxas_aq_lp_eco3,bench_samples_per_cycle,4
abraxas_aq_lp_eco3,cell_area_um2,5237.3
abraxas_aq_lp_eco3,core_area_um2,20753.3
abraxas_aq_lp_eco3,die_area_um2,24757.3
abraxas_aq_lp_eco3,excepted_endpoints,508
abraxas_aq_lp_eco3,exceptions,12
abraxas_aq_lp_eco3,hold_slack_ns,0.003098
abraxas_aq_lp_eco3,latency_spread_across_runs,0
abraxas_aq_lp_eco3,max_delays_ns,0.889
abraxas_aq_lp_eco3,period_ns,0.889
abraxas_aq_lp_eco3,power_mw,64.8436
abraxas_aq_lp_eco3,setup_slack_ns,0.017927
abraxas_aq_lp_eco3,synth_cells,28222
abraxas_aq_lp_eco3,timed_endpoints,28184
abraxas_aq_lp_eco3,wire_length_um,213688
