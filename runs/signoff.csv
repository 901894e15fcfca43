name,figure,value
ogma_llr,bench_cycles,10060
ogma_llr,bench_flits_per_cycle,0.993
ogma_llr,bench_lanes,8
ogma_llr,bench_nak_turnaround_cycles,11
ogma_llr,bench_replay_start_cycles,13
ogma_llr,cell_area_um2,21216.2
ogma_llr,core_area_um2,107383
ogma_llr,die_area_um2,108843
ogma_llr,excepted_endpoints,1012
ogma_llr,exceptions,30
ogma_llr,hold_slack_ns,0.001928
ogma_llr,max_delays_ns,0.6
ogma_llr,period_ns,0.66667
ogma_llr,power_mw,303.421
ogma_llr,setup_slack_ns,0.010687
ogma_llr,synth_cells,97285
ogma_llr,throughput_share,0.993
ogma_llr,timed_endpoints,138899
ogma_llr,wire_length_um,1.86263e+06
