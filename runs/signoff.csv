name,figure,value
btb,bench_cycles,1793
btb,bench_lookup_rate_pct,100
btb,bench_update_rate_pct,100
btb,cell_area_um2,8319.3
btb,core_area_um2,38549.8
btb,die_area_um2,39940.6
btb,excepted_endpoints,0
btb,exceptions,2
btb,hold_slack_ns,0.008551
btb,period_ns,0.90909
btb,power_mw,144.966
btb,setup_slack_ns,0.062123
btb,synth_cells,44343
btb,timed_endpoints,37316
btb,wire_length_um,736193
