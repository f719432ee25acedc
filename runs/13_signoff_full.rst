Whole sign-off after the grid change
====================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
0b122ef (the RTL of 4a8d505 and the power grid of run 09), after its CI run
had built the layout. Verdict::

    SIGNOFF FAIL btb (not signed off): 26 passed; failed: electrical;
    open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote runs/signoff.csv, which later runs' record check compares with.

Results
-------

=============================  ========  =============================================
Check                          Verdict   Figure or failing item
=============================  ========  =============================================
bench, coverage, mutants       pass      lookup rate 100
gatesim, equiv, rtl            pass
slack, clocks, corners         pass      setup +53.8 ps, hold +8.0 ps
power, ir                      pass      144.7 mW; drop within 2.5% (run 09: 1.06%, 1.01%)
routing, drc, lvs              pass
electrical                     fail      slew 0.3248 ns (limit 0.32) at two clock-gate
                                         SE pins of bank 2 on the scan_en net; scan_out
                                         0, 3, 4 and 6 have no port buffer
goals                          open      bench_update_rate_pct 90.3 (listed)
=============================  ========  =============================================

The project's own checks in the same run: scan shift pass; SLVT share 943 of
58,838 cells, 1.60%; placed utilization 66.2%; clock report at TT pass
(insertion 252.0 to 272.8 ps, skew 20.8 ps, worst slew 53.5 ps); the 1 ps
slew limit fails as it must; four-state runs pass at 4 and 2 banks.

Cause and next step
-------------------

Run 12 passed electrical on the old grid's placement. The new grid moved
cells: one branch of the scan_en net now drives two clock-gate SE pins just
past the slew limit, and four chains now end on a flop that drives its
scan_out port directly. The flow builds no buffer tree for scan_en and adds
no buffer at the scan ports; both belong in the scan stitching. The three
items stand in signoff/pending until that lands.
