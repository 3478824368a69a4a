run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
top_pass_through,aida_mvu,3_place,-1287.4,-141043.3,-6.0,,,2609.5,8f9eeb8
top_pass_through,aida_mvu,3_place,-959.1,-97283.3,-10.0,,,2553.4,1afb625
fe_congestion,aida_fe,6_grt,-283.3,-1117639.9,-0.8,454,,12764.8,8f9eeb8
fe_congestion,aida_fe,6_grt,-304.3,-825050.7,-1.5,520,,12777.6,1afb625
fe_congestion,aida_fe,6_grt,-321.2,-1517183.2,-0.5,505,,12736.5,1afb625
fe_pin_tracks,aida_fe,7_drt,-299.8,-932391.2,-3.5,568,2412,12880.5,1afb625
fe_pin_tracks,aida_fe,8_final,,,,534,0,12751.0,c8e6fa6
lane_second_netlist,aida_lane,8_final,,,,11,0,5126.4,1afb625
lane_second_netlist,aida_lane,8_final,,,,7,0,5124.1,c8e6fa6
top_channel_routing,aida_mvu,6_grt,-369.4,-96371.7,0.4,59323,,3079.3,c8e6fa6
top_channel_routing,aida_mvu,6_grt,-351.0,-93506.5,-2.9,71727,,3200.5,2cd2776
top_channel_routing,aida_mvu,6_grt,-569.1,-219982.0,-16.2,58722,,3279.6,1c48f4d
top_channel_routing,aida_mvu,7_drt,,,,58722,69802,,1c48f4d
routed_timing,aida_fe,8_final,-314.7,-1418580.7,0.5,630,0,12962.9,1c48f4d
lane_sizing,aida_lane,8_final,11.5,0.0,8.5,6,0,5014.8,6db8886
lane_sizing,aida_lane,8_final,1.6,0.0,8.8,8,0,5263.0,777b94a
eco_rowmask,aida_lane,8_final,1.6,0.0,8.8,8,0,5263.0,777b94a
eco_rowmask,aida_lane,eco,0.4,0.0,3.6,,0,5271.3,2bead43
top_channel_routing,aida_mvu,6_grt,-779.3,-532846.6,-40.7,56453,,3406.0,777b94a
top_channel_routing,aida_mvu,7_drt,,,,56453,46825,,777b94a
fe_resized_lane,aida_fe,8_final,-318.3,-1855501.6,0.9,379,0,12933.5,777b94a
top_channel_routing,aida_mvu,6_grt,-572.2,-233616.6,-19.6,29444,,3458.1,6ac6fc3
top_channel_routing,aida_mvu,6_grt,-381.9,-49798.4,-1.5,12270,,3535.4,trial
fe_scan_flop_sizing,aida_fe,8_final,-315.0,-2192602.5,-3.7,467,0,14703.3,6ac6fc3
fe_scan_flop_sizing,aida_fe,8_final,-304.8,-1015573.7,-18.5,339,0,14661.9,6016b62
top_channel_routing,aida_mvu,6_grt,-427.4,-173086.1,-27.8,27976,,3488.6,6016b62
fe_sizing,aida_fe,8_final,-405.3,-2120911.3,0.9,552,0,14748.0,39e8b28
top_channel_routing,aida_mvu,6_grt,-436.1,-135670.0,-90.3,28424,,3344.0,39e8b28
signoff_final,aida_lane,8_final,-0.067,-0.067,7.4,16,0,5013.2,6146bbc
signoff_final,aida_fe,8_final,-345.9,-1301220.3,0.8,312,0,14748.1,c4aee3d
signoff_final,aida_mvu,6_grt,-445.4,-178607.5,-23.4,30423,,3494.5,c4aee3d
signoff_final,aida_lane,eco,-57.0,-9019.8,1.7,,0,5022.4,c4aee3d
signoff_closure,aida_lane,8_final,36.5,0.0,13.9,5,0,4939.9,02c77c6
signoff_closure,aida_fe,8_final,-2.35,-2.35,7.5,304,0,14845.1,02c77c6
signoff_closure,aida_mvu,8_final,-185.0,-2073.0,8.4,12530,0,3565.5,02c77c6
signoff_closure,aida_lane,eco,35.9,0.0,13.9,,0,4948.5,02c77c6
timing_by_tables,aida_lane,8_final,36.5,0.0,13.9,5,0,4939.9,47ed986
timing_by_tables,aida_fe,8_final,25.5,0.0,8.5,313,0,13669.8,47ed986
timing_by_tables,aida_mvu,8_final,0.5,0.0,11.0,5735,0,3036.9,f67144a
pin_pieces,aida_mvu,8_final,-4.3,-4.3,,9052,0,,trial
pin_pieces,aida_mvu,8_final,-18.4,-18.4,,7332,0,,trial
pin_pieces,aida_mvu,8_final,5.6,0.0,9.1,6436,0,3029.4,trial
pin_pieces,aida_mvu,8_final,-0.1,-0.1,,7250,0,2984.4,trial
release_1_0,aida_lane,8_final,25.4,0.0,9.7,10,0,4650.8,2aea9e5
release_1_0,aida_lane_eco,eco,25.4,0.0,9.7,,0,4659.7,2aea9e5
release_1_0,aida_fe,8_final,25.5,0.0,8.5,313,0,13669.8,2aea9e5
release_1_0,aida_mvu,8_final,15.0,0.0,9.1,7250,0,2984.4,2aea9e5
release_1_0,aida_mvu_eco,8_final,15.0,0.0,9.1,7250,0,2984.4,2aea9e5
scan_hold,aida_mvu,8_final,6.0,0.0,9.3,7541,0,3026.0,1737a8e
release_1_1,aida_lane,8_final,25.4,0.0,9.7,10,0,4650.8,60270aa
release_1_1,aida_lane_eco,eco,25.4,0.0,9.7,,0,4659.7,60270aa
release_1_1,aida_fe,8_final,25.5,0.0,8.5,313,0,13669.8,60270aa
release_1_1,aida_mvu,8_final,6.0,0.0,9.3,7541,0,3026.0,60270aa
release_1_1,aida_mvu_eco,8_final,6.0,0.0,9.3,7541,0,3026.0,60270aa
lane_outline_62,aida_lane,6_grt,5.4,0.0,10.9,16,,,trial
lane_outline_62,aida_lane,8_final,18.3,0.0,10.4,10,0,4700.8,2aebff6
lane_outline_62,aida_mvu,8_final,1.8,0.0,10.2,6626,0,3054.1,trial
lane_outline_62,aida_mvu,8_final,3.4,0.0,10.0,7164,0,,trial
lane_outline_62,aida_mvu,8_final,11.1,0.0,5.0,,0,,trial
lane_outline_62,aida_mvu,8_final,17.8,0.0,6.9,,0,,trial
lane_outline_62,aida_mvu,8_final,1.1,0.0,5.4,,0,,trial
lane_outline_62,aida_mvu,8_final,8.8,0.0,5.9,,0,,2aebff6
lane_outline_62,aida_mvu,8_final,1.6,0.0,10.4,5750,0,3153.6,29d8ecb
release_1_2,aida_lane,8_final,32.6,0.0,10.3,10,0,4700.8,ec8dd2c
release_1_2,aida_lane_eco,eco,32.6,0.0,8.3,,0,4707.8,ec8dd2c
release_1_2,aida_fe,8_final,19.9,0.0,8.1,338,0,13518.4,ec8dd2c
release_1_2,aida_mvu,8_final,10.9,0.0,10.9,5750,0,3153.6,ec8dd2c
release_1_2,aida_mvu_eco,8_final,10.9,0.0,10.9,5750,0,3153.6,ec8dd2c
clock_distribution_1,aida_mvu,8_final,15.2,0.0,10.7,,0,,
clock_distribution_2,aida_mvu,8_final,16.9,0.0,10.1,7250,0,,
clock_distribution_3,aida_mvu,8_final,1.5,0.0,10.1,,0,,
clock_distribution_4,aida_mvu,8_final,12.5,0.0,10.1,,0,,
clock_distribution_5,aida_mvu,8_final,1.3,0.0,10.2,8297,0,,0dc0755
clock_distribution_6,aida_mvu,8_final,28.9,0.0,10.1,8191,0,3021.0,dac7ca8
clock_distribution_7,aida_mvu,8_final,0.5,0.0,14.2,4047,0,3033.0,1195e63
release_1_3,aida_lane,8_final,32.6,0.0,10.3,10,0,4700.8,0dc0755
release_1_3,aida_lane_eco,eco,32.6,0.0,8.3,,0,4707.8,0dc0755
release_1_3,aida_fe,8_final,18.7,0.0,5.1,414,0,13921.8,0dc0755
release_1_3,aida_mvu,8_final,35.8,0.0,8.2,8191,0,3021.0,dac7ca8
release_1_3,aida_mvu_eco,8_final,35.8,0.0,8.2,8191,0,3021.0,dac7ca8
grade_1g2_lane_1,aida_lane_1g2,8_final,8.4,0.0,9.6,8,0,4828.9,526a929
grade_1g2_lane_2,aida_lane_1g2,8_final,-7.1,-13.0,11.5,1,0,4738.8,26ecafc
grade_1g2_lane_3,aida_lane_1g2,8_final,20.3,0.0,10.3,1,0,4717.8,5785e79
grade_1g2_fe_1,aida_fe_1g2,8_final,-38.4,-110351.7,9.3,241,0,13902.5,526a929
grade_1g2_fe_2,aida_fe_1g2,8_final,-41.7,-222.3,8.9,341,0,13647.5,f0b362b
grade_1g2_fe_3,aida_fe_1g2,8_final,9.3,0.0,8.6,630,0,13847.0,26ecafc
grade_1g2_fe_3b,aida_fe_1g2,5_repair,2.4,,6.3,,,,26ecafc
grade_1g2_fe_4,aida_fe_1g2,8_final,5.6,0.0,10.2,447,0,13875.8,7260538
grade_1g2_fe_5,aida_fe_1g2,8_final,-125.1,-2276.0,5.1,515,0,13830.7,5785e79
grade_1g2_fe_6,aida_fe_1g2,6_grt,-89.6,,7.5,,,,1be166d
grade_1g2_fe_7,aida_fe_1g2,8_final,22.7,0.0,10.2,313,0,13914.6,eb27316
grade_1g2_fe_8,aida_fe_1g2,8_final,-64.4,-286.9,9.1,261,0,13817.3,eb27316
grade_1g2_fe_8b,aida_fe_1g2,8_final,26.8,0.0,7.9,272,0,14114.0,eb27316
grade_1g2_fe_9,aida_fe_1g2,8_final,10.5,0.0,9.7,258,0,14067.7,eb43fea
grade_1g2_top_1,aida_mvu_1g2,8_final,-96.0,-5412.1,9.2,6052,0,3001.1,526a929
grade_1g2_top_2,aida_mvu_1g2,6_grt,-111.7,-3226.7,9.5,,,,26ecafc
grade_1g2_top_3,aida_mvu_1g2,8_final,-101.8,-3770.7,9.7,6142,0,2940.2,7260538
grade_1g2_top_4,aida_mvu_1g2,8_final,-15.5,-53.2,10.7,6784,0,2981.1,5351336
grade_1g2_top_5,aida_mvu_1g2,8_final,-127.2,-3261.9,10.1,6868,0,2982.2,198615a
release_1_4,aida_lane_1g2,8_final,35.4,0.0,10.0,1,0,4717.8,0737cd8
release_1_4,aida_fe_1g2,8_final,8.0,0.0,9.8,258,0,14067.7,0737cd8
release_1_4_rowmask_first,aida_lane_1g2_eco,eco,,,0.1,,0,,0737cd8
release_1_4,aida_lane_1g2_eco,eco,35.4,0.0,2.9,,0,4724.1,6a510ee
grade_1g2_top_8,aida_mvu_1g2,8_final,-4.6,-12.6,7.9,32551,23411,3020.7,198615a
grade_1g2_top_9,aida_mvu_1g2,8_final,-15.5,-53.2,10.7,6784,0,2981.1,5351336
strided_rates_fe_1,aida_fe,8_final,-63.0,-500.3,10.1,324,0,14217.2,dd261da
strided_rates_fe_2,aida_fe,8_final,3.2,0.0,9.6,2396,0,14419.6,1b9f170
strided_rates_top_2,aida_mvu,8_final,-18.1,-27.0,12.9,6267,0,3087.0,1b9f170
strided_rates_fe_3,aida_fe,8_final,6.1,0.0,7.9,264,0,14470.2,40fec72
strided_rates_top_3,aida_mvu,8_final,1.9,0.0,12.7,4258,0,3041.5,35649a6
strided_rates_grade_fe,aida_fe_1g2,8_final,8.2,0.0,9.9,513,0,14575.3,40fec72
strided_rates_grade_top,aida_mvu_1g2,8_final,1.2,0.0,1.2,6047,0,3087.8,0f64ae5
release_1_5,aida_lane,8_final,18.3,0.0,10.4,10,0,4700.8,2caa190
release_1_5,aida_fe,8_final,6.1,0.0,7.9,264,0,14470.2,2caa190
release_1_5_first_top,aida_mvu,8_final,1.9,0.0,12.7,4258,0,3041.5,2caa190
release_1_5,aida_mvu,8_final,1.9,0.0,12.7,4258,0,3041.5,0f64ae5
release_1_6,aida_mvu,8_final,0.5,0.0,14.2,4047,0,3033.0,83faf13
