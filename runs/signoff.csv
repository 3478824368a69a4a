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
aida_lane_eco,bench_axi_max_wait_cycles,6
aida_lane_eco,bench_cycles,4090
aida_lane_eco,bench_dot_macs_per_cycle,128
aida_lane_eco,cell_area_um2,4948.48
aida_lane_eco,core_area_um2,11290
aida_lane_eco,die_area_um2,11771.4
aida_lane_eco,eco_cells,91
aida_lane_eco,excepted_endpoints,0
aida_lane_eco,exceptions,4
aida_lane_eco,hold_slack_ns,0.013887
aida_lane_eco,period_ns,0.909
aida_lane_eco,power_mw,72.8871
aida_lane_eco,setup_slack_ns,0.035944
aida_lane_eco,synth_cells,28469
aida_lane_eco,timed_endpoints,15588
aida_lane_eco,wire_length_um,262613
