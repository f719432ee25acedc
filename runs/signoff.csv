name,figure,value
btb,bench_cycles,1793
btb,bench_lookup_rate_pct,100
btb,bench_update_rate_pct,100
btb,cell_area_um2,8057.3
btb,core_area_um2,38549.8
btb,die_area_um2,39940.6
btb,excepted_endpoints,0
btb,exceptions,2
btb,hold_slack_ns,0.005669
btb,period_ns,0.90909
btb,power_mw,144.888
btb,setup_slack_ns,0.081273
btb,synth_cells,44343
btb,timed_endpoints,37585
btb,wire_length_um,756883
btb_eco,bench_cycles,1793
btb_eco,bench_lookup_rate_pct,100
btb_eco,bench_update_rate_pct,100
btb_eco,cell_area_um2,8057.59
btb_eco,changed_cells_pct,0.0110785
btb_eco,core_area_um2,38549.8
btb_eco,die_area_um2,39940.6
btb_eco,excepted_endpoints,0
btb_eco,exceptions,2
btb_eco,hold_slack_ns,0.005669
btb_eco,period_ns,0.90909
btb_eco,power_mw,144.893
btb_eco,setup_slack_ns,0.049305
btb_eco,synth_cells,44343
btb_eco,timed_endpoints,37585
btb_eco,wire_length_um,768512
btb_meco,bench_cycles,1793
btb_meco,bench_lookup_rate_pct,100
btb_meco,bench_update_rate_pct,100
btb_meco,cell_area_um2,8057.3
btb_meco,core_area_um2,38549.8
btb_meco,die_area_um2,39940.6
btb_meco,excepted_endpoints,0
btb_meco,exceptions,2
btb_meco,hold_slack_ns,0.005669
btb_meco,period_ns,0.90909
btb_meco,power_mw,144.891
btb_meco,setup_slack_ns,0.054449
btb_meco,synth_cells,45280
btb_meco,timed_endpoints,37589
btb_meco,wire_length_um,757784
