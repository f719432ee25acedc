Whole sign-off of the frozen base revision
==========================================

A clean checkout of commit 4d24eca ran CI (``.ci/run``, with an empty
HOME; it passed in 20 minutes) and then ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` on the layout that CI had built.
The RTL is that of commit bc409fd, with the one-write split and the
last-gate select of the prediction readies, and the outline is frozen at a
core of 277.776 by 138.78 um. The flow adds the scan_en buffer tree and the
scan port buffers, and the chains take their ends from the flops nearest the
scan pins. Verdict::

    SIGNOFF PASS btb: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The run wrote runs/signoff.csv. Commit e543b2a, which only adds the
reference model to the merge unit bench, came after it.

Results
-------

=============================  ========  =============================================
Check                          Verdict   Figure
=============================  ========  =============================================
bench, goals                   pass      lookup rate 100, update rate 100
coverage                       pass      lines 100% (568 of 568), branches 99.67%
mutants                        pass      29 of 30, control 17 of 20
gatesim, equiv, rtl            pass      22 of 22 runs; 8,358 registers proved
slack, corners                 pass      setup +62.1 ps at SS, hold +8.6 ps at FF
clocks                         pass      clock slew 32.7 ps at TT, port skew 5.2 ps
electrical                     pass      worst slew 0.2149 ns (limit 0.32), no port
                                         without a buffer
power, ir                      pass      145.0 mW at TT; drop 1.063% VDD, 1.056% VSS
routing, drc, lvs              pass      0 router violations, 0 judged deck markers
size, placement, structure     pass      44,343 synthesized cells, 58,205 placed
=============================  ========  =============================================

The mutant survivors are 18 (a merge engine's good flag of a way stuck at
1, which needs a stored parity error that the ports cannot make), 95 and 106
(values of the update queue's entry state that already hold the same value
in that branch, so equivalent by reading, though the command did not prove
it) and 99 (the cancel term of the presentation register's withdraw, which
the requeue hold makes redundant, since the requeue's own withdraw always
comes first). The one uncovered branch, ``btb_update_queue.v`` line 645, is
an else that no state reaches.

The project's own checks in the same run: scan shift passes through all
eight chains (1,044 and 1,045 flops); SLVT share 1,515 of 58,205 cells,
2.60%; placed utilization 65.7%; clock report at TT passes (register
insertion 235.7 to 251.0 ps, skew 15.4 ps, SRAM clock pins 233.7 to
248.9 ps, worst tree slew 51.2 ps) and its 1 ps limit fails as it must;
four-state runs pass at 4 and 2 banks.

Flow figures
------------

=================================  ===================  ===================
Stage                              Before (run)         Run 14
=================================  ===================  ===================
Synthesized cells, registers       42,421, 8,762 (13)   44,343, 8,358
Placed WNS at SS                   +50.3 ps (05)        +55.3 ps
Routed cells                       58,838 (13)          58,205
Hold buffers                       10,338 (06, 07)      8,628
scan_en tree buffers               none                 453
Final setup, hold (flow)           +47.7, +8.9 ps (09)  +46.1, +6.9 ps
Sign-off setup, hold               +53.8, +8.0 ps (13)  +62.1, +8.6 ps
=================================  ===================  ===================

The placed design has 48,630 cells. The flow's global route read -78.0 ps
before its repair, and detailed routing ended with no violation.

Not checked
-----------

The deck ran on 87 of the die's 435 windows, as the command draws them, and
111,728 markers in 13 rules that stock blocks break too were not judged.
Power and drop count the SRAMs at what their Liberty and the specification's
per-macro power state. The ECO budgets are timed in run 15.
