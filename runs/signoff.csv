name,figure,value
txs_part,bench_burst64_next_decisions_cycles,109
txs_part,bench_completion_to_decision_max,597
txs_part,bench_completion_to_decision_mean,82.9
txs_part,bench_cycles,46829
txs_part,bench_decisions_per_kcycle,1000
txs_part,bench_doorbell_stream_longest_wait,23
txs_part,bench_doorbells_per_kcycle,1026.1
txs_part,bench_missed_decision_cycles,0
txs_part,cell_area_um2,9463.22
txs_part,core_area_um2,34773.3
txs_part,die_area_um2,35586.3
txs_part,excepted_endpoints,0
txs_part,exceptions,5
txs_part,hold_slack_ns,0.006757
txs_part,period_ns,1.1198
txs_part,power_mw,65.2702
txs_part,setup_slack_ns,0.041595
txs_part,synth_cells,44601
txs_part,timed_endpoints,58982
txs_part,wire_length_um,619123
txs_top,bench_burst64_next_decisions_cycles,109
txs_top,bench_completion_to_decision_max,597
txs_top,bench_completion_to_decision_mean,82.9
txs_top,bench_cycles,46829
txs_top,bench_decisions_per_kcycle,1000
txs_top,bench_doorbell_stream_longest_wait,23
txs_top,bench_doorbells_per_kcycle,1026.1
txs_top,bench_lane_longest_wait,44
txs_top,bench_missed_decision_cycles,0
txs_top,cell_area_um2,3386.95
txs_top,core_area_um2,6253.71
txs_top,die_area_um2,162935
txs_top,excepted_endpoints,352
txs_top,exceptions,11
txs_top,hold_slack_ns,0.013134
txs_top,max_delays_ns,1.1198
txs_top,period_ns,1.1198
txs_top,power_mw,278.388
txs_top,setup_slack_ns,0.064323
txs_top,synth_cells,14962
txs_top,timed_endpoints,18339
txs_top,wire_length_um,415684
