name,figure,value
btb,bench_cycles,1793
btb,bench_lookup_rate_pct,100
btb,bench_update_rate_pct,100
btb,cell_area_um2,7839.33
btb,core_area_um2,38549.8
btb,die_area_um2,39940.6
btb,excepted_endpoints,0
btb,exceptions,2
btb,hold_slack_ns,0.005376
btb,period_ns,0.90909
btb,power_mw,144.511
btb,setup_slack_ns,0.059087
btb,synth_cells,44343
btb,timed_endpoints,37389
btb,wire_length_um,734472
btb_eco,bench_cycles,1793
btb_eco,bench_lookup_rate_pct,100
btb_eco,bench_update_rate_pct,100
btb_eco,cell_area_um2,7839.33
btb_eco,changed_cells_pct,0
btb_eco,core_area_um2,38549.8
btb_eco,die_area_um2,39940.6
btb_eco,excepted_endpoints,0
btb_eco,exceptions,2
btb_eco,hold_slack_ns,0.005376
btb_eco,period_ns,0.90909
btb_eco,power_mw,144.521
btb_eco,setup_slack_ns,0.020834
btb_eco,synth_cells,44343
btb_eco,timed_endpoints,37389
btb_eco,wire_length_um,744044
