name,figure,value
aida_fe,bench_axi_max_wait_cycles,6
aida_fe,bench_cycles,3948
aida_fe,bench_dot_macs_per_cycle,128
aida_fe,bench_load_cycles_per_row_aligned,1
aida_fe,bench_load_cycles_per_row_pitch0_unaligned,1
aida_fe,bench_load_cycles_per_row_pitch33_unaligned,1
aida_fe,bench_load_cycles_per_row_pitch_minus40_unaligned,1
aida_fe,bench_store_cycles_per_row_aligned,1
aida_fe,bench_store_cycles_per_row_contiguous_unaligned,1
aida_fe,bench_store_cycles_per_row_pitch12_overlapping,1
aida_fe,bench_store_cycles_per_row_pitch48_unaligned,1.25
aida_fe,bench_store_cycles_per_row_pitch55_unaligned,1
aida_fe,bench_store_cycles_per_row_pitch64_unaligned,2
aida_fe,bench_store_cycles_per_row_pitch_minus54_unaligned,1
aida_fe,cell_area_um2,14470.2
aida_fe,core_area_um2,35971.9
aida_fe,die_area_um2,36944.5
aida_fe,excepted_endpoints,0
aida_fe,exceptions,4
aida_fe,hold_slack_ns,0.007233
aida_fe,period_ns,0.909
aida_fe,power_mw,93.8187
aida_fe,setup_slack_ns,0.026456
aida_fe,synth_cells,76660
aida_fe,timed_endpoints,76166
aida_fe,wire_length_um,841538
aida_fe_1g2,bench_axi_max_wait_cycles,7
aida_fe_1g2,bench_cycles,4106
aida_fe_1g2,bench_dot_macs_per_cycle,128
aida_fe_1g2,bench_store_cycles_per_row_aligned,1
aida_fe_1g2,bench_store_cycles_per_row_contiguous_unaligned,1
aida_fe_1g2,bench_store_cycles_per_row_pitch64_unaligned,2
aida_fe_1g2,cell_area_um2,14067.7
aida_fe_1g2,core_area_um2,35971.9
aida_fe_1g2,die_area_um2,36944.5
aida_fe_1g2,excepted_endpoints,0
aida_fe_1g2,exceptions,4
aida_fe_1g2,hold_slack_ns,0.009794
aida_fe_1g2,period_ns,0.833
aida_fe_1g2,power_mw,104.681
aida_fe_1g2,setup_slack_ns,0.007984
aida_fe_1g2,synth_cells,75805
aida_fe_1g2,timed_endpoints,73250
aida_fe_1g2,wire_length_um,820380
aida_lane,bench_axi_max_wait_cycles,6
aida_lane,bench_cycles,3948
aida_lane,bench_dot_macs_per_cycle,128
aida_lane,bench_load_cycles_per_row_aligned,1
aida_lane,bench_load_cycles_per_row_pitch0_unaligned,1
aida_lane,bench_load_cycles_per_row_pitch33_unaligned,1
aida_lane,bench_load_cycles_per_row_pitch_minus40_unaligned,1
aida_lane,bench_store_cycles_per_row_aligned,1
aida_lane,bench_store_cycles_per_row_contiguous_unaligned,1
aida_lane,bench_store_cycles_per_row_pitch12_overlapping,1
aida_lane,bench_store_cycles_per_row_pitch48_unaligned,1.25
aida_lane,bench_store_cycles_per_row_pitch55_unaligned,1
aida_lane,bench_store_cycles_per_row_pitch64_unaligned,2
aida_lane,bench_store_cycles_per_row_pitch_minus54_unaligned,1
aida_lane,cell_area_um2,4700.84
aida_lane,core_area_um2,10615.6
aida_lane,die_area_um2,11078.9
aida_lane,excepted_endpoints,0
aida_lane,exceptions,4
aida_lane,hold_slack_ns,0.010251
aida_lane,period_ns,0.909
aida_lane,power_mw,72.2949
aida_lane,setup_slack_ns,0.032585
aida_lane,synth_cells,29220
aida_lane,timed_endpoints,15556
aida_lane,wire_length_um,256382
aida_lane_1g2,bench_axi_max_wait_cycles,7
aida_lane_1g2,bench_cycles,4106
aida_lane_1g2,bench_dot_macs_per_cycle,128
aida_lane_1g2,bench_store_cycles_per_row_aligned,1
aida_lane_1g2,bench_store_cycles_per_row_contiguous_unaligned,1
aida_lane_1g2,bench_store_cycles_per_row_pitch64_unaligned,2
aida_lane_1g2,cell_area_um2,4717.83
aida_lane_1g2,core_area_um2,10615.6
aida_lane_1g2,die_area_um2,11078.9
aida_lane_1g2,excepted_endpoints,0
aida_lane_1g2,exceptions,4
aida_lane_1g2,hold_slack_ns,0.010027
aida_lane_1g2,period_ns,0.833
aida_lane_1g2,power_mw,78.7993
aida_lane_1g2,setup_slack_ns,0.03543
aida_lane_1g2,synth_cells,30531
aida_lane_1g2,timed_endpoints,15556
aida_lane_1g2,wire_length_um,253415
aida_lane_1g2_eco,bench_axi_max_wait_cycles,7
aida_lane_1g2_eco,bench_cycles,4106
aida_lane_1g2_eco,bench_dot_macs_per_cycle,128
aida_lane_1g2_eco,cell_area_um2,4724.14
aida_lane_1g2_eco,core_area_um2,10615.6
aida_lane_1g2_eco,die_area_um2,11078.9
aida_lane_1g2_eco,eco_cells,53
aida_lane_1g2_eco,excepted_endpoints,0
aida_lane_1g2_eco,exceptions,4
aida_lane_1g2_eco,hold_slack_ns,0.002902
aida_lane_1g2_eco,period_ns,0.833
aida_lane_1g2_eco,power_mw,78.826
aida_lane_1g2_eco,setup_slack_ns,0.035431
aida_lane_1g2_eco,synth_cells,29524
aida_lane_1g2_eco,timed_endpoints,15588
aida_lane_1g2_eco,wire_length_um,254961
aida_lane_eco,bench_axi_max_wait_cycles,6
aida_lane_eco,bench_cycles,3948
aida_lane_eco,bench_dot_macs_per_cycle,128
aida_lane_eco,cell_area_um2,4707.81
aida_lane_eco,core_area_um2,10615.6
aida_lane_eco,die_area_um2,11078.9
aida_lane_eco,eco_cells,69
aida_lane_eco,excepted_endpoints,0
aida_lane_eco,exceptions,4
aida_lane_eco,hold_slack_ns,0.008309
aida_lane_eco,period_ns,0.909
aida_lane_eco,power_mw,72.3092
aida_lane_eco,setup_slack_ns,0.032585
aida_lane_eco,synth_cells,28469
aida_lane_eco,timed_endpoints,15588
aida_lane_eco,wire_length_um,256881
aida_mvu,bench_axi_max_wait_cycles,6
aida_mvu,bench_cycles,3948
aida_mvu,bench_dot_macs_per_cycle,128
aida_mvu,bench_load_cycles_per_row_aligned,1
aida_mvu,bench_load_cycles_per_row_pitch0_unaligned,1
aida_mvu,bench_load_cycles_per_row_pitch33_unaligned,1
aida_mvu,bench_load_cycles_per_row_pitch_minus40_unaligned,1
aida_mvu,bench_store_cycles_per_row_aligned,1
aida_mvu,bench_store_cycles_per_row_contiguous_unaligned,1
aida_mvu,bench_store_cycles_per_row_pitch12_overlapping,1
aida_mvu,bench_store_cycles_per_row_pitch48_unaligned,1.25
aida_mvu,bench_store_cycles_per_row_pitch55_unaligned,1
aida_mvu,bench_store_cycles_per_row_pitch64_unaligned,2
aida_mvu,bench_store_cycles_per_row_pitch_minus54_unaligned,1
aida_mvu,cell_area_um2,3033.03
aida_mvu,core_area_um2,90851
aida_mvu,die_area_um2,90851
aida_mvu,excepted_endpoints,1248
aida_mvu,exceptions,16
aida_mvu,hold_slack_ns,0.01389
aida_mvu,max_delays_ns,10.909
aida_mvu,period_ns,0.909
aida_mvu,power_mw,397.71
aida_mvu,setup_slack_ns,0.006744
aida_mvu,synth_cells,13856
aida_mvu,timed_endpoints,20950
aida_mvu,wire_length_um,328657
aida_mvu_eco,bench_axi_max_wait_cycles,6
aida_mvu_eco,bench_cycles,3948
aida_mvu_eco,bench_dot_macs_per_cycle,128
aida_mvu_eco,cell_area_um2,3033.03
aida_mvu_eco,core_area_um2,90851
aida_mvu_eco,die_area_um2,90851
aida_mvu_eco,excepted_endpoints,1248
aida_mvu_eco,exceptions,16
aida_mvu_eco,hold_slack_ns,0.01389
aida_mvu_eco,max_delays_ns,10.909
aida_mvu_eco,period_ns,0.909
aida_mvu_eco,power_mw,397.767
aida_mvu_eco,setup_slack_ns,0.006628
aida_mvu_eco,synth_cells,13856
aida_mvu_eco,timed_endpoints,21030
aida_mvu_eco,wire_length_um,328657
