name,figure,value
txs_part,bench_burst64_next_decisions_cycles,109
txs_part,bench_completion_to_decision_max,624
txs_part,bench_completion_to_decision_mean,81.2
txs_part,bench_cycles,46793
txs_part,bench_decisions_per_kcycle,1000
txs_part,bench_doorbell_stream_longest_wait,20
txs_part,bench_doorbells_per_kcycle,1026.1
txs_part,bench_missed_decision_cycles,0
txs_part,cell_area_um2,9404.35
txs_part,core_area_um2,34773.3
txs_part,die_area_um2,35586.3
txs_part,excepted_endpoints,0
txs_part,exceptions,5
txs_part,hold_slack_ns,0.009011
txs_part,period_ns,1.1198
txs_part,power_mw,65.3683
txs_part,setup_slack_ns,0.038118
txs_part,synth_cells,44491
txs_part,timed_endpoints,58922
txs_part,wire_length_um,634433
txs_top,bench_burst64_next_decisions_cycles,109
txs_top,bench_completion_to_decision_max,624
txs_top,bench_completion_to_decision_mean,81.2
txs_top,bench_cycles,46793
txs_top,bench_decisions_per_kcycle,1000
txs_top,bench_doorbell_stream_longest_wait,20
txs_top,bench_doorbells_per_kcycle,1026.1
txs_top,bench_lane_longest_wait,47
txs_top,bench_missed_decision_cycles,0
txs_top,cell_area_um2,3282.03
txs_top,core_area_um2,6253.71
txs_top,die_area_um2,162935
txs_top,excepted_endpoints,360
txs_top,exceptions,11
txs_top,hold_slack_ns,0.009758
txs_top,max_delays_ns,1.1198
txs_top,period_ns,1.1198
txs_top,power_mw,278.684
txs_top,setup_slack_ns,0.050866
txs_top,synth_cells,14866
txs_top,timed_endpoints,18185
txs_top,wire_length_um,386875
