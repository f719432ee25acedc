run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
01_first_place,2026-12-23,uncommitted,place,61.9,0.0,-8.7,0,not routed,24058,46839
02_scan_ends,2026-12-23,uncommitted,place (check failed),51.0,0.0,-8.3,0,not routed,24283,48363
03_scan_ends_fixed,2026-12-23,uncommitted,place,52.5,0.0,-9.1,0,not routed,24278,48332
04_turned_pin_access,2026-12-23,uncommitted,detailed route probe,63.5,0.0,-9.0,not kept,7101,not kept,48421
05_upright_columns,2026-12-23,uncommitted,place and detailed route probe,50.3,0.0,-9.1,0,0,24220,46753
06_clock_tree,2026-12-23,uncommitted,clock tree with SRAMs on ungated leaves (dropped),-193.5,-31880.6,-305.4,not routed,not routed,25200,58322
06_clock_tree,2026-12-23,uncommitted,clock tree with SRAMs on the tree,8.9,0.0,10.0,not routed,not routed,24721,54433
06_clock_tree,2026-12-23,uncommitted,clock tree (upright columns),12.9,0.0,10.0,not routed,not routed,25058,55688
07_route,2026-12-23,uncommitted,global route with layer adjustment 0.25 (turned SRAMs),-6.0,-18.3,8.5,1358,not started,not kept,not kept
07_route,2026-12-23,uncommitted,route (upright columns),40.6,0.0,7.4,0,0,25263,57492
08_final,2026-12-23,uncommitted,final and GDS (upright columns),40.6,0.0,7.4,0,0,25263,57496
10_signoff_trial,2026-12-23,4a8d505,sign-off without netlist simulation,49.8,0.0,7.5,0,280 deck markers (M4.S.2 278; M4.W.5 2),25263,57496
00_bank_count,2026-12-23,4a8d505,synthesis (cell count),,,,,,22754,42441
11_eco_budget_trial,2026-12-24,6da57f7,final layout timed with ECO port budgets,-31.2,-219.8,7.4,0 (run 08),0 (run 08),25263,57496
09_power_grid,2026-12-24,uncommitted,grid with core M5 at 5.4 um on run 08 routing (power and ir only),,,,,,,
09_power_grid,2026-12-24,uncommitted,final grid on run 08 routing (power and ir only),,,,,,,
09_power_grid,2026-12-24,uncommitted,route and final with the old grid (same scripts and netlist),40.6,0.0,7.4,0,0,25263,57496
09_power_grid,2026-12-24,uncommitted,route and final with the new grid,47.7,0.0,8.9,0,0,25408,58838
09_power_grid,2026-12-24,uncommitted,sign-off power ir routing slack (new grid),53.8,0.0,8.0,0,0,25408,58838
09_power_grid,2026-12-24,uncommitted,sign-off grid macros lvs drc (new grid),,,,,0 judged deck markers (87 windows),25408,58838
12_signoff_full,2026-12-24,f5dced0,make signoff (verdict FAIL: ir goals record),49.8,0.0,7.5,0,0 judged deck markers,25263,57496
13_signoff_full,2026-12-24,0b122ef,make signoff --record (verdict FAIL: electrical; goals open),53.8,0.0,8.0,0,0 judged deck markers,25408,58838
14_signoff_frozen,2026-12-24,4d24eca,place (frozen RTL and outline),55.3,0.0,11.5,0,not routed,24438,48630
14_signoff_frozen,2026-12-24,4d24eca,route and final,46.1,0.0,6.9,0,0,25331,58205
14_signoff_frozen,2026-12-24,4d24eca,make signoff --record (verdict PASS),62.1,0.0,8.6,0,0 judged deck markers,25173,58205
15_eco_budget_trial_frozen,2026-12-24,4d24eca,final layout timed with ECO port budgets,9.2,0.0,6.9,0 (run 14),0 (run 14),25331,58205
16_eco_trial,2026-12-24,cdf7b8f + ECO files (landed as d3932aa),ECO pin move and make eco-signoff --record (verdict PASS),15.6,0.0,8.6,0,0 judged deck markers,25173,58205
18_eco_limits,2026-12-24,uncommitted (landed with the ECO limits file),sdc check of btb_eco with update inputs at 480 ps (FAIL) and 500 ps (PASS),n/a,n/a,n/a,n/a,n/a,n/a,n/a
17_ready_margin_A,2026-12-24,d3932aa flow + trunk lock in route stage (not kept),final + ECO budget trial + partial sign-off,50.0,0.0,6.4,0,not run,n/a,58209
17_ready_margin_B,2026-12-24,d3932aa flow + response-buffer regions (not kept),final + ECO budget trial,44.5,0.0,6.4,n/a,not run,n/a,59967
17_ready_margin_C,2026-12-24,d3932aa flow + double-spaced trunk nets (not kept),final + ECO budget trial,n/a,n/a,n/a,n/a,not run,n/a,58286
19_release,2026-12-24,9aba22b,CI + make signoff own checks + signoff --release on btb and btb_eco (both PASS),62.1 (btb) / 15.6 (btb_eco),0.0,8.6,0,0 judged deck markers,25173,58205
20_ci_parallel,2026-12-24,5d66371 + test chains,CI (make test in two chains; PASS),62.1 (btb) / 15.6 (btb_eco),n/a,8.6,n/a,n/a,n/a,n/a
21_hold_recovery,2026-12-24,dc6a565 (trials uncommitted),final (flow only; trials of hold cells and margins),48.4,0.0,8.1,0,0,24845,51822
22_release,2026-12-24,6b1b88e,CI + make signoff --record + make release on btb and btb_eco (all PASS),59.1 (btb) / 20.8 (btb_eco),0.0,5.4,0,0 judged deck markers,24693,51822
23_spare_cells,2026-12-25,704dd3a + spare cells (uncommitted),final + signoff --only timing layout logic (all PASS),60.5,0.0,6.8,0,0,24740,52414
24_eco_budget_trial_1.2,2026-12-25,6f6edbc,make eco-budget-trial on the 1.2 base (flow timing; every port group positive),54.1 (base budgets) / 39.3 (ECO budgets),0.0,8.1,n/a,n/a,n/a,52414
25_release,2026-12-25,fd09276,CI + make signoff --record + make release on btb btb_eco btb_meco (all PASS; own clock comparison of btb_meco fails),60.5 (btb) / 43.9 (btb_eco) / 60.5 (btb_meco),0.0,6.8 (btb) / 4.1 (btb_eco) / 6.8 (btb_meco),0,0 judged deck markers,24740,52414
26_clock_trace,2026-12-25,fd09276 and 6b1b88e (analysis scripts in runs/scripts/26),trace of the 1.2 ECO clock pin moves and release 1.1 rebuilt (no new layout),n/a,n/a,n/a,n/a,n/a,n/a,51822 (1.1)
27_clock_protection,2026-12-25,7b99c09 to 2eaf599 (trials uncommitted),final + eco + meco on the 1.3 base (flow timing; trials of spare flop anchors clock rules repair margins and ECO routing),62.7 (btb) / 46.0 (btb_eco) / 48.3 (btb_meco),0.0,8.2,0,0,25073,53889
28_release,2026-12-25,2eaf599,CI + make signoff --record + make release on btb btb_eco btb_meco (all PASS; own clock comparison of btb_eco fails),75.9 (btb) / 47.9 (btb_eco) / 68.9 (btb_meco),0.0,5.5,0,0 judged deck markers,25073,53889
29_mutant_proofs,2026-12-25,fb29546,make mutant-equiv and make test-mutant-equiv-bad (95 and 106 differ with scan_en free; none decided with scan_en low),n/a,n/a,n/a,n/a,n/a,n/a,n/a
30_ci_alone,2026-12-25,0d5b8a2,.ci/run alone on a clean checkout with an empty HOME (exit 0 after 1297 s),n/a,n/a,n/a,n/a,n/a,n/a,n/a
31_mutant_proofs_functional,2026-12-25,d9c9ad1,make test-mutant-proof-bad and the proof cases of tests/mutants/proof (95 99 106 undecided; 103 fails as expected),n/a,n/a,n/a,n/a,n/a,n/a,n/a
32_skew_trace,2026-12-25,0d5b8a2 (trace scripts in runs/scripts/32),trace of the 1.3 sign-off clock skew and repeated routes of one tree (no new layout kept),n/a,n/a,n/a,n/a,n/a,n/a,53889 (1.3)
33_spare_ties,2026-12-25,0d5b8a2 with the tie trim,metal-only stage on the 1.3 base (first attempt 4 violations between new nets; trials cutting every input of spare_24),44.8 (btb_meco flow),0.0,8.2,0,0 after attempt 2,n/a,53889
34_guard_extension,2026-12-25,0d5b8a2 with the extended guard,eco + meco on the 1.3 base with the guard on M2 to M7 and two layers away,48.6 (btb_eco flow) / 29.3 (btb_meco flow),0.0,n/a,0,0,n/a,53889
35_base_1.4,2026-12-25,beb00d9 (trials uncommitted),final + eco + meco on the 1.4 base (scan_en root at its port; tree bound and repair aim trials; third guard),71.6 (btb) / 51.2 (btb_eco) / 44.9 (btb_meco),0.0,8.1,0,0,n/a,54159
36_release,2026-12-25,a96f313 (record 3e10603),make signoff --record + make release on btb btb_eco btb_meco (all PASS; geometric clock checks of both ECO revisions open in signoff/pending; btb_meco sign-off run again alone after an OOM kill beside CI),81.3 (btb) / 49.3 (btb_eco) / 54.4 (btb_meco),0.0,5.7,0,0 judged deck markers,25069,54159
37_1.4_at_1.2,2026-12-25,c2e5ee8 (configuration uncommitted),sign-off timing group of the 1.4 layout at 1.2 GHz (btb_1200 --only timing; all 8 checks passed) and the worst path of each class,5.5 (btb_1200 sign-off),0.0,5.7,n/a,n/a,n/a,54159
38_base_1.5,2026-12-25,d0c6751 to 0ae4a8b (fixes committed between builds),synthesis to final at 1.2 GHz and both ECO stages (scan_en inverters; layout stages to the I/O budgets; hold pin buffers; spare flops hung on register leaves; hold cell trade; six ways of choosing the metal-only spares; metal-only at 1.1 GHz only),36.1 (btb flow at the I/O budgets) / 38.8 (btb_eco flow) / 0.9 (btb_meco flow at 1.1 GHz),0.0,8.1,0,0,n/a,54225
39_gate_copies,2026-12-25,6c9af69 and 28ff877,clock gate copies by region on the 1.5 placement (route stage +53.0 against +37.6; built through both revisions: metal-only -505.1 and I/O 3.88% of cells changed; not kept),53.0 (route stage with copies),0.0,-0.9,0,0,n/a,n/a
40_clock_crosstalk,2026-12-25,ce46a7c on the 1.4 layouts,clock comparison at one and twice the coupling and the geometric listing against the extraction (btb_eco 0.316/0.241 ps; btb_meco 0.258/0.417 ps; 76 and 89 pieces without coupling),n/a,n/a,n/a,n/a,n/a,n/a,54159
41_release,2026-12-26,8ae4f0d,make signoff --record on btb btb_1200 btb_eco btb_eco_1200 btb_meco btb_meco_1200 (PASS for the base and the I/O revision at both grades; btb_meco and btb_meco_1200 FAIL on 4 pins over the slew limit; btb_meco_1200 setup -51.7 listed; make release not run),47.3 (btb_1200) / 123.0 (btb) / 42.9 (btb_eco_1200) / 24.0 (btb_meco),0.0,7.7,0,0 judged deck markers,25064,54225
42_base_1.6,2026-12-26,5034daa to 6478a92,mended RTL (ready sum frees written entries at their edge; victim among the enabled ways) with block_off kept; synthesis to final at 1.2 GHz and both ECO stages (patch finder on the carried value; metal-only stage at 1.2 GHz with the hold floor less the clock pin budget and failing on slew),52.2 (btb flow at the I/O budgets) / 45.7 (btb_eco flow) / 16.3 (btb_meco flow),0.0,8.1,0,0,n/a,54773
43_release,2026-12-26,6478a92,make signoff --record on btb btb_1200 btb_eco btb_eco_1200 btb_meco btb_meco_1200 (SIGNOFF PASS for all six; own checks 47 passed and 2 open as listed; make release not run),60.5 (btb_1200) / 136.2 (btb) / 46.8 (btb_eco_1200) / 20.2 (btb_meco_1200),0.0,7.7,0,0 judged deck markers,24967,54773
