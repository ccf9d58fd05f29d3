name,figure,value
cfe_link,bench_issue_peak,4
cfe_link,bench_replay_start_cycles,10
cfe_link,bench_rx_flits_per_cycle,2
cfe_link,bench_tx_flits_per_cycle,1.141
cfe_link,cell_area_um2,8101.89
cfe_link,core_area_um2,21213.8
cfe_link,die_area_um2,21532.3
cfe_link,excepted_endpoints,0
cfe_link,exceptions,2
cfe_link,hold_slack_ns,0.013928
cfe_link,period_ns,0.98
cfe_link,power_mw,73.9201
cfe_link,setup_slack_ns,0.02912
cfe_link,synth_cells,45248
cfe_link,timed_endpoints,76599
cfe_link,wire_length_um,358246
cfe_link_1g06,bench_issue_peak,4
cfe_link_1g06,bench_replay_start_cycles,10
cfe_link_1g06,bench_rx_flits_per_cycle,2
cfe_link_1g06,bench_tx_flits_per_cycle,1.141
cfe_link_1g06,cell_area_um2,8108.77
cfe_link_1g06,core_area_um2,21213.8
cfe_link_1g06,die_area_um2,21532.3
cfe_link_1g06,eco_added_pct,0.183018
cfe_link_1g06,eco_changed_pct,1.65301
cfe_link_1g06,excepted_endpoints,0
cfe_link_1g06,exceptions,2
cfe_link_1g06,hold_slack_ns,0.01025
cfe_link_1g06,period_ns,0.943
cfe_link_1g06,power_mw,76.1619
cfe_link_1g06,setup_slack_ns,0.01684
cfe_link_1g06,synth_cells,45248
cfe_link_1g06,timed_endpoints,76599
cfe_link_1g06,wire_length_um,358302
cfe_top,bench_issue_peak,4
cfe_top,bench_replay_start_cycles,10
cfe_top,bench_rx_flits_per_cycle,2
cfe_top,bench_tx_flits_per_cycle,1.141
cfe_top,cell_area_um2,10185.1
cfe_top,core_area_um2,138864
cfe_top,die_area_um2,142458
cfe_top,excepted_endpoints,30
cfe_top,exceptions,4
cfe_top,hold_slack_ns,0.006849
cfe_top,max_delays_ns,10.98
cfe_top,period_ns,0.98
cfe_top,power_mw,357.793
cfe_top,setup_slack_ns,0.023143
cfe_top,synth_cells,47387
cfe_top,timed_endpoints,104318
cfe_top,wire_length_um,1.5603e+06
cfe_top_1g06,bench_issue_peak,4
cfe_top_1g06,bench_replay_start_cycles,10
cfe_top_1g06,bench_rx_flits_per_cycle,2
cfe_top_1g06,bench_tx_flits_per_cycle,1.141
cfe_top_1g06,cell_area_um2,10204.1
cfe_top_1g06,core_area_um2,138864
cfe_top_1g06,die_area_um2,142458
cfe_top_1g06,eco_added_pct,0.321268
cfe_top_1g06,eco_changed_pct,2.3988
cfe_top_1g06,excepted_endpoints,30
cfe_top_1g06,exceptions,4
cfe_top_1g06,hold_slack_ns,0.007324
cfe_top_1g06,max_delays_ns,10.943
cfe_top_1g06,period_ns,0.943
cfe_top_1g06,power_mw,369.312
cfe_top_1g06,setup_slack_ns,0.004806
cfe_top_1g06,synth_cells,47387
cfe_top_1g06,timed_endpoints,104318
cfe_top_1g06,wire_length_um,1.56074e+06
