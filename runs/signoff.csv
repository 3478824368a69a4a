name,figure,value
aida_lane,bench_axi_max_wait_cycles,6
aida_lane,bench_cycles,4090
aida_lane,bench_dot_macs_per_cycle,128
aida_lane,bench_store_cycles_per_row_aligned,1
aida_lane,bench_store_cycles_per_row_contiguous_unaligned,1
aida_lane,bench_store_cycles_per_row_pitch64_unaligned,2
aida_lane,cell_area_um2,4939.89
aida_lane,core_area_um2,11290
aida_lane,die_area_um2,11771.4
aida_lane,excepted_endpoints,0
aida_lane,exceptions,4
aida_lane,hold_slack_ns,0.013887
aida_lane,period_ns,0.909
aida_lane,power_mw,72.8726
aida_lane,setup_slack_ns,0.036493
aida_lane,synth_cells,29220
aida_lane,timed_endpoints,15556
aida_lane,wire_length_um,262124
