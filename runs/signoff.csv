name,figure,value
sbu_slice,bench_latency_cycles,11
sbu_slice,bench_lines_per_kcycle,1000
sbu_slice,bench_mbist_cycles,3551
sbu_slice,bench_snoop_latency_cycles,11
sbu_slice,bench_stream_lines_per_kcycle,1000
sbu_slice,cell_area_um2,10852
sbu_slice,core_area_um2,28207.3
sbu_slice,die_area_um2,29068.6
sbu_slice,excepted_endpoints,0
sbu_slice,exceptions,5
sbu_slice,hold_slack_ns,0.009085
sbu_slice,period_ns,0.833
sbu_slice,power_mw,63.5941
sbu_slice,setup_slack_ns,0.011012
sbu_slice,synth_cells,50686
sbu_slice,timed_endpoints,101578
sbu_slice,wire_length_um,711667
sbu_top,bench_latency_cycles,11
sbu_top,bench_lines_per_kcycle,1000
sbu_top,bench_mbist_cycles,3551
sbu_top,bench_snoop_latency_cycles,11
sbu_top,bench_stream_lines_per_kcycle,1000
sbu_top,cell_area_um2,12264.2
sbu_top,core_area_um2,193371
sbu_top,die_area_um2,195276
sbu_top,excepted_endpoints,2448
sbu_top,exceptions,11
sbu_top,hold_slack_ns,0.002015
sbu_top,max_delays_ns,0.833
sbu_top,period_ns,0.833
sbu_top,power_mw,358.589
sbu_top,setup_slack_ns,0.056842
sbu_top,synth_cells,38587
sbu_top,timed_endpoints,127711
sbu_top,wire_length_um,1.19048e+06
