CI alone
========

CI was timed on a clean checkout of commit 0d5b8a2 (the last commit of
release 1.3's records) with an empty HOME and no other job on the machine.
``.ci/run`` ran ``make test`` in its two chains and ended with exit 0::

    ci: make test ended with exit 0 after 1297 s

That is 21 minutes 37 seconds, under the 25 minute target. Earlier figures
(27 minutes 20 seconds in run 28, 26 minutes 16 seconds on commit 2c0bdb4)
were taken beside a whole sign-off, and the stop CI of that release passed
in 1,319 seconds.

Longest steps
-------------

The sign-off chain is the critical path: its five runs of the sign-off
command follow each other, and each waits for the layout it reads. The
times below come from the start of the run and the time stamps of each
run's report.

============================================  ========  =========
Step                                          Ends at   Takes
============================================  ========  =========
test-function (lock, design, bench,           3:04      184 s
coverage, mutants)
test-early (constraints, taps of the          4:55      111 s
placed base)
test-routed (the base's routed layout)        9:37      282 s
test-eco (the I/O revision's layout)          15:58     383 s
test-meco (the metal-only revision's layout)  21:34     334 s
============================================  ========  =========

The flow chain (layout to GDS of the three revisions, the layout checks,
unit benches, four-state runs and equivalence proofs) ended about three
minutes before the sign-off chain. No step was shortened, because the run
is within its target.
