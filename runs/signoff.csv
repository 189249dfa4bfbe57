name,figure,value
txs_part,bench_burst64_next_decisions_cycles,109
txs_part,bench_completion_to_decision_max,637
txs_part,bench_completion_to_decision_mean,82
txs_part,bench_cycles,56052
txs_part,bench_decisions_per_kcycle,1000
txs_part,bench_doorbells_per_kcycle,648.3
txs_part,bench_missed_decision_cycles,0
txs_part,cell_area_um2,9635.88
txs_part,core_area_um2,34773.3
txs_part,die_area_um2,35586.3
txs_part,excepted_endpoints,0
txs_part,exceptions,5
txs_part,hold_slack_ns,0.007569
txs_part,period_ns,1.1198
txs_part,power_mw,70.7551
txs_part,setup_slack_ns,0.049423
txs_part,synth_cells,43225
txs_part,timed_endpoints,58600
txs_part,wire_length_um,586813
txs_top,bench_burst64_next_decisions_cycles,109
txs_top,bench_completion_to_decision_max,637
txs_top,bench_completion_to_decision_mean,82
txs_top,bench_cycles,56052
txs_top,bench_decisions_per_kcycle,1000
txs_top,bench_doorbells_per_kcycle,648.3
txs_top,bench_missed_decision_cycles,0
txs_top,cell_area_um2,3231.83
txs_top,core_area_um2,6253.71
txs_top,die_area_um2,162935
txs_top,excepted_endpoints,326
txs_top,exceptions,11
txs_top,hold_slack_ns,0.01415
txs_top,max_delays_ns,1.1198
txs_top,period_ns,1.1198
txs_top,power_mw,299.793
txs_top,setup_slack_ns,0.062118
txs_top,synth_cells,14664
txs_top,timed_endpoints,18136
txs_top,wire_length_um,362590
txs_top_eco1,bench_burst64_next_decisions_cycles,110
txs_top_eco1,bench_completion_to_decision_max,637
txs_top_eco1,bench_completion_to_decision_mean,82
txs_top_eco1,bench_cycles,56052
txs_top_eco1,bench_decisions_per_kcycle,1000
txs_top_eco1,bench_doorbells_per_kcycle,648.3
txs_top_eco1,bench_missed_decision_cycles,0
txs_top_eco1,cell_area_um2,3231.83
txs_top_eco1,core_area_um2,6253.71
txs_top_eco1,die_area_um2,162935
txs_top_eco1,excepted_endpoints,326
txs_top_eco1,exceptions,11
txs_top_eco1,hold_slack_ns,0.01415
txs_top_eco1,max_delays_ns,1.1198
txs_top_eco1,period_ns,1.1198
txs_top_eco1,power_mw,299.793
txs_top_eco1,setup_slack_ns,0.062119
txs_top_eco1,synth_cells,14640
txs_top_eco1,timed_endpoints,18136
txs_top_eco1,wire_length_um,362551
