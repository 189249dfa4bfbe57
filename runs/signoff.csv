name,figure,value
txs_part,bench_burst64_next_decisions_cycles,110
txs_part,bench_completion_to_decision_max,637
txs_part,bench_completion_to_decision_mean,82
txs_part,bench_cycles,56052
txs_part,bench_decisions_per_kcycle,1000
txs_part,bench_doorbells_per_kcycle,648.3
txs_part,bench_missed_decision_cycles,0
txs_part,cell_area_um2,9348.89
txs_part,core_area_um2,34773.3
txs_part,die_area_um2,35586.3
txs_part,excepted_endpoints,0
txs_part,exceptions,5
txs_part,hold_slack_ns,0.008486
txs_part,period_ns,1.1198
txs_part,power_mw,64.6894
txs_part,setup_slack_ns,0.038753
txs_part,synth_cells,43998
txs_part,timed_endpoints,58810
txs_part,wire_length_um,621369
txs_top,bench_burst64_next_decisions_cycles,110
txs_top,bench_completion_to_decision_max,637
txs_top,bench_completion_to_decision_mean,82
txs_top,bench_cycles,56052
txs_top,bench_decisions_per_kcycle,1000
txs_top,bench_doorbells_per_kcycle,648.3
txs_top,bench_missed_decision_cycles,0
txs_top,cell_area_um2,3176.97
txs_top,core_area_um2,6253.71
txs_top,die_area_um2,162935
txs_top,excepted_endpoints,324
txs_top,exceptions,11
txs_top,hold_slack_ns,0.013876
txs_top,max_delays_ns,1.1198
txs_top,period_ns,1.1198
txs_top,power_mw,275.482
txs_top,setup_slack_ns,0.058373
txs_top,synth_cells,14649
txs_top,timed_endpoints,18132
txs_top,wire_length_um,350554
