name,figure,value
ogma_llr,bench_cycles,10331
ogma_llr,bench_flits_per_cycle,0.994
ogma_llr,bench_lanes,8
ogma_llr,bench_late_nak_replay_cycles,20
ogma_llr,bench_nak_turnaround_cycles,11
ogma_llr,bench_replay_start_cycles,13
ogma_llr,bench_window_top_nak_cycles,11
ogma_llr,cell_area_um2,22922.2
ogma_llr,core_area_um2,107383
ogma_llr,die_area_um2,108843
ogma_llr,excepted_endpoints,1012
ogma_llr,exceptions,30
ogma_llr,hold_slack_ns,0.00425
ogma_llr,max_delays_ns,0.6
ogma_llr,period_ns,0.66667
ogma_llr,power_mw,322.256
ogma_llr,setup_slack_ns,0.008773
ogma_llr,synth_cells,104278
ogma_llr,throughput_share,0.994
ogma_llr,timed_endpoints,145967
ogma_llr,wire_length_um,1.95835e+06
