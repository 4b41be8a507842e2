name,figure,value
pewter_ingest,bench_allmatch_frame_cycles,1116
pewter_ingest,bench_frame_cycles,1122
pewter_ingest,cell_area_um2,1809.52
pewter_ingest,core_area_um2,2924.16
pewter_ingest,die_area_um2,3064.42
pewter_ingest,excepted_endpoints,0
pewter_ingest,exceptions,1
pewter_ingest,hold_slack_ns,0.009659
pewter_ingest,period_ns,0.941
pewter_ingest,power_mw,11.0242
pewter_ingest,setup_slack_ns,0.057392
pewter_ingest,synth_cells,8543
pewter_ingest,timed_endpoints,15422
pewter_ingest,wire_length_um,54515.7
pewter_ingest_1200,bench_allmatch_frame_cycles,1116
pewter_ingest_1200,bench_frame_cycles,1122
pewter_ingest_1200,cell_area_um2,1910.17
pewter_ingest_1200,core_area_um2,2924.16
pewter_ingest_1200,die_area_um2,3064.42
pewter_ingest_1200,excepted_endpoints,0
pewter_ingest_1200,exceptions,1
pewter_ingest_1200,hold_slack_ns,0.013278
pewter_ingest_1200,period_ns,0.833
pewter_ingest_1200,power_mw,12.4462
pewter_ingest_1200,setup_slack_ns,0.036809
pewter_ingest_1200,synth_cells,8447
pewter_ingest_1200,timed_endpoints,15422
pewter_ingest_1200,wire_length_um,58074.9
pewter_ingest_1200_lp,bench_allmatch_frame_cycles,1116
pewter_ingest_1200_lp,bench_frame_cycles,1122
pewter_ingest_1200_lp,cell_area_um2,1854.9
pewter_ingest_1200_lp,core_area_um2,2924.16
pewter_ingest_1200_lp,die_area_um2,3064.42
pewter_ingest_1200_lp,excepted_endpoints,0
pewter_ingest_1200_lp,exceptions,1
pewter_ingest_1200_lp,hold_slack_ns,0.006357
pewter_ingest_1200_lp,period_ns,0.833
pewter_ingest_1200_lp,power_mw,6.82626
pewter_ingest_1200_lp,setup_slack_ns,0.048162
pewter_ingest_1200_lp,synth_cells,8289
pewter_ingest_1200_lp,timed_endpoints,15470
pewter_ingest_1200_lp,wire_length_um,57104.1
pewter_ingest_eco,bench_allmatch_frame_cycles,1116
pewter_ingest_eco,bench_frame_cycles,1122
pewter_ingest_eco,cell_area_um2,1813.21
pewter_ingest_eco,core_area_um2,2924.16
pewter_ingest_eco,die_area_um2,3064.42
pewter_ingest_eco,excepted_endpoints,0
pewter_ingest_eco,exceptions,1
pewter_ingest_eco,hold_slack_ns,0.006279
pewter_ingest_eco,period_ns,0.941
pewter_ingest_eco,power_mw,11.047
pewter_ingest_eco,setup_slack_ns,0.069264
pewter_ingest_eco,synth_cells,8404
pewter_ingest_eco,timed_endpoints,15422
pewter_ingest_eco,wire_length_um,55278.4
pewter_lane,bench_allmatch_frame_cycles,1116
pewter_lane,bench_frame_cycles,1122
pewter_lane,cell_area_um2,4332.72
pewter_lane,core_area_um2,7798.43
pewter_lane,die_area_um2,7992.87
pewter_lane,excepted_endpoints,0
pewter_lane,exceptions,1
pewter_lane,hold_slack_ns,0.010317
pewter_lane,period_ns,0.941
pewter_lane,power_mw,17.3959
pewter_lane,setup_slack_ns,0.031168
pewter_lane,synth_cells,19746
pewter_lane,timed_endpoints,34449
pewter_lane,wire_length_um,177240
pewter_lane_1200,bench_allmatch_frame_cycles,1116
pewter_lane_1200,bench_frame_cycles,1122
pewter_lane_1200,cell_area_um2,4373.88
pewter_lane_1200,core_area_um2,7798.43
pewter_lane_1200,die_area_um2,7992.87
pewter_lane_1200,excepted_endpoints,0
pewter_lane_1200,exceptions,1
pewter_lane_1200,hold_slack_ns,0.011166
pewter_lane_1200,period_ns,0.833
pewter_lane_1200,power_mw,19.7495
pewter_lane_1200,setup_slack_ns,0.033518
pewter_lane_1200,synth_cells,19912
pewter_lane_1200,timed_endpoints,34449
pewter_lane_1200,wire_length_um,175759
pewter_lane_1200_lp,bench_allmatch_frame_cycles,1116
pewter_lane_1200_lp,bench_frame_cycles,1122
pewter_lane_1200_lp,cell_area_um2,4357.31
pewter_lane_1200_lp,core_area_um2,7798.43
pewter_lane_1200_lp,die_area_um2,7992.87
pewter_lane_1200_lp,excepted_endpoints,0
pewter_lane_1200_lp,exceptions,1
pewter_lane_1200_lp,hold_slack_ns,0.011498
pewter_lane_1200_lp,period_ns,0.833
pewter_lane_1200_lp,power_mw,15.3759
pewter_lane_1200_lp,setup_slack_ns,0.032972
pewter_lane_1200_lp,synth_cells,19464
pewter_lane_1200_lp,timed_endpoints,34488
pewter_lane_1200_lp,wire_length_um,176814
pewter_ttc,bench_allmatch_frame_cycles,1116
pewter_ttc,bench_frame_cycles,1122
pewter_ttc,cell_area_um2,5346.68
pewter_ttc,core_area_um2,62689.8
pewter_ttc,die_area_um2,63805.1
pewter_ttc,excepted_endpoints,8
pewter_ttc,exceptions,7
pewter_ttc,hold_slack_ns,0.010151
pewter_ttc,max_delays_ns,0.941
pewter_ttc,period_ns,0.941
pewter_ttc,power_mw,218.618
pewter_ttc,setup_slack_ns,0.03815
pewter_ttc,synth_cells,19221
pewter_ttc,timed_endpoints,39058
pewter_ttc,wire_length_um,416120
pewter_ttc_1200,bench_allmatch_frame_cycles,1116
pewter_ttc_1200,bench_frame_cycles,1122
pewter_ttc_1200,cell_area_um2,5471.79
pewter_ttc_1200,core_area_um2,62689.8
pewter_ttc_1200,die_area_um2,63805.1
pewter_ttc_1200,excepted_endpoints,8
pewter_ttc_1200,exceptions,7
pewter_ttc_1200,hold_slack_ns,0.003245
pewter_ttc_1200,max_delays_ns,0.833
pewter_ttc_1200,period_ns,0.833
pewter_ttc_1200,power_mw,247.391
pewter_ttc_1200,setup_slack_ns,0.024106
pewter_ttc_1200,synth_cells,19100
pewter_ttc_1200,timed_endpoints,39086
pewter_ttc_1200,wire_length_um,417187
pewter_ttc_1200_lp,bench_allmatch_frame_cycles,1116
pewter_ttc_1200_lp,bench_frame_cycles,1122
pewter_ttc_1200_lp,cell_area_um2,5402.37
pewter_ttc_1200_lp,core_area_um2,62689.8
pewter_ttc_1200_lp,die_area_um2,63805.1
pewter_ttc_1200_lp,excepted_endpoints,8
pewter_ttc_1200_lp,exceptions,7
pewter_ttc_1200_lp,hold_slack_ns,0.007395
pewter_ttc_1200_lp,max_delays_ns,0.833
pewter_ttc_1200_lp,period_ns,0.833
pewter_ttc_1200_lp,power_mw,190.486
pewter_ttc_1200_lp,setup_slack_ns,0.002811
pewter_ttc_1200_lp,synth_cells,19115
pewter_ttc_1200_lp,timed_endpoints,39134
pewter_ttc_1200_lp,wire_length_um,422198
pewter_ttc_eco,bench_allmatch_frame_cycles,1116
pewter_ttc_eco,bench_frame_cycles,1122
pewter_ttc_eco,cell_area_um2,5346.68
pewter_ttc_eco,core_area_um2,62689.8
pewter_ttc_eco,die_area_um2,63805.1
pewter_ttc_eco,excepted_endpoints,8
pewter_ttc_eco,exceptions,7
pewter_ttc_eco,hold_slack_ns,0.010151
pewter_ttc_eco,max_delays_ns,0.941
pewter_ttc_eco,period_ns,0.941
pewter_ttc_eco,power_mw,218.618
pewter_ttc_eco,setup_slack_ns,0.03815
pewter_ttc_eco,synth_cells,19221
pewter_ttc_eco,timed_endpoints,39058
pewter_ttc_eco,wire_length_um,416120
