name,figure,value
btb,bench_cycles,1792
btb,bench_lookup_rate_pct,100
btb,bench_update_rate_pct,100
btb,cell_area_um2,8112.95
btb,core_area_um2,38549.8
btb,die_area_um2,39940.6
btb,excepted_endpoints,0
btb,exceptions,2
btb,hold_slack_ns,0.007659
btb,period_ns,0.90909
btb,power_mw,145.075
btb,setup_slack_ns,0.136232
btb,synth_cells,44776
btb,timed_endpoints,37597
btb,wire_length_um,752316
btb_1200,bench_cycles,1792
btb_1200,bench_lookup_rate_pct,100
btb_1200,bench_update_rate_pct,100
btb_1200,cell_area_um2,8112.95
btb_1200,core_area_um2,38549.8
btb_1200,die_area_um2,39940.6
btb_1200,excepted_endpoints,0
btb_1200,exceptions,2
btb_1200,hold_slack_ns,0.007659
btb_1200,period_ns,0.83333
btb_1200,power_mw,158.171
btb_1200,setup_slack_ns,0.060472
btb_1200,synth_cells,44776
btb_1200,timed_endpoints,37597
btb_1200,wire_length_um,752316
btb_eco,bench_cycles,1792
btb_eco,bench_lookup_rate_pct,100
btb_eco,bench_update_rate_pct,100
btb_eco,cell_area_um2,8110.24
btb_eco,changed_cells_pct,0.343235
btb_eco,core_area_um2,38549.8
btb_eco,die_area_um2,39940.6
btb_eco,excepted_endpoints,0
btb_eco,exceptions,2
btb_eco,hold_slack_ns,0.007659
btb_eco,period_ns,0.90909
btb_eco,power_mw,145.087
btb_eco,setup_slack_ns,0.122539
btb_eco,synth_cells,44776
btb_eco,timed_endpoints,37597
btb_eco,wire_length_um,763670
btb_eco_1200,bench_cycles,1792
btb_eco_1200,bench_lookup_rate_pct,100
btb_eco_1200,bench_update_rate_pct,100
btb_eco_1200,cell_area_um2,8110.24
btb_eco_1200,changed_cells_pct,0.343235
btb_eco_1200,core_area_um2,38549.8
btb_eco_1200,die_area_um2,39940.6
btb_eco_1200,excepted_endpoints,0
btb_eco_1200,exceptions,2
btb_eco_1200,hold_slack_ns,0.007659
btb_eco_1200,period_ns,0.83333
btb_eco_1200,power_mw,158.184
btb_eco_1200,setup_slack_ns,0.046778
btb_eco_1200,synth_cells,44776
btb_eco_1200,timed_endpoints,37597
btb_eco_1200,wire_length_um,763670
btb_meco,bench_cycles,1792
btb_meco,bench_lookup_rate_pct,100
btb_meco,bench_update_rate_pct,100
btb_meco,cell_area_um2,8112.95
btb_meco,core_area_um2,38549.8
btb_meco,die_area_um2,39940.6
btb_meco,excepted_endpoints,0
btb_meco,exceptions,2
btb_meco,hold_slack_ns,0.007658
btb_meco,period_ns,0.90909
btb_meco,power_mw,145.08
btb_meco,setup_slack_ns,0.095938
btb_meco,synth_cells,45708
btb_meco,timed_endpoints,37601
btb_meco,wire_length_um,753289
btb_meco_1200,bench_cycles,1792
btb_meco_1200,bench_lookup_rate_pct,100
btb_meco_1200,bench_update_rate_pct,100
btb_meco_1200,cell_area_um2,8112.95
btb_meco_1200,core_area_um2,38549.8
btb_meco_1200,die_area_um2,39940.6
btb_meco_1200,excepted_endpoints,0
btb_meco_1200,exceptions,2
btb_meco_1200,hold_slack_ns,0.007658
btb_meco_1200,period_ns,0.83333
btb_meco_1200,power_mw,158.176
btb_meco_1200,setup_slack_ns,0.020178
btb_meco_1200,synth_cells,45708
btb_meco_1200,timed_endpoints,37601
btb_meco_1200,wire_length_um,753289
