Whole sign-off of the base revision, before the grid change
===========================================================

``make signoff`` ran on a clean checkout of commit f5dced0: it rebuilt the
design from the RTL to GDS, ran the project's own checks and then every check
of the sign-off command. It is the first run to its verdict::

    SIGNOFF FAIL btb (not signed off): 26 passed; failed: ir, goals, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Results
-------

=============================  ========  =============================================
Check                          Verdict   Figure or failing item
=============================  ========  =============================================
bench, coverage, mutants       pass      lookup rate 100, mutants 28 of 30, 17 of 20
gatesim                        pass      22 of 22 (synthesized and final netlist)
equiv, rtl                     pass      compared with scan_en = 0
structure, crossings           pass
slack, clocks, electrical      pass      setup +49.8 ps, hold +7.5 ps
sdc, constrained, exceptions   pass
placement, macros, grid        pass
routing, lvs, drc              pass      no judged DRC marker on 87 windows
power                          pass      144.2 mW
ir                             fail      VDD 3.00%, VSS 3.46% (limit 2.5%)
goals                          fail      bench_update_rate_pct 90.3 (at least 100)
record                         error     runs/signoff.csv has no row yet
=============================  ========  =============================================

The project's own checks in the same run:

==================  =============================================================
Check               Result
==================  =============================================================
scan shift          pass: chains of 1,095 or 1,096 flops, every pattern returned
SLVT share          pass: 2,121 of 57,496 cells, 3.69% (limit 25%)
utilization         65.9% placed, from 62% at the floorplan
clock report (TT)   pass: insertion 223.8 to 243.0 ps, skew 19.1 ps, slew 42.4 ps
clock report test   a 1 ps slew limit fails, as it must
four-state runs     pass at 4 and 2 banks (reset, basic, config)
==================  =============================================================

What followed
-------------

The static drop is fixed in the power grid (run 09: 1.06% and 1.01%), at the
commit after this run. The update rate goal stays open, listed in
signoff/pending with its cause. The record check needs a whole run with
``--record``, whose file is then committed.
