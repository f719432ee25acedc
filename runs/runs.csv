run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
01_first_place,2026-12-23,uncommitted,place,61.9,0.0,-8.7,0,not routed,24058,46839
02_scan_ends,2026-12-23,uncommitted,place (check failed),51.0,0.0,-8.3,0,not routed,24283,48363
03_scan_ends_fixed,2026-12-23,uncommitted,place,52.5,0.0,-9.1,0,not routed,24278,48332
04_turned_pin_access,2026-12-23,uncommitted,detailed route probe,63.5,0.0,-9.0,not kept,7101,not kept,48421
05_upright_columns,2026-12-23,uncommitted,place and detailed route probe,50.3,0.0,-9.1,0,0,24220,46753
