name,figure,value
btb,bench_cycles,1804
btb,bench_lookup_rate_pct,100
btb,bench_update_rate_pct,90.3
btb,cell_area_um2,8396.87
btb,core_area_um2,38355.1
btb,die_area_um2,39742.2
btb,excepted_endpoints,0
btb,exceptions,2
btb,hold_slack_ns,0.008005
btb,period_ns,0.90909
btb,power_mw,144.726
btb,setup_slack_ns,0.053794
btb,synth_cells,42421
btb,timed_endpoints,38932
btb,wire_length_um,706527
