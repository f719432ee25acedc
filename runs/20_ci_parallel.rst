CI in two chains
================

CI ran every test of ``make test`` one after the other and took 30 minutes
10 seconds in run 19. Most of that time is spent in the sign-off command's
four runs and in the layout flow, which do not depend on each other until
the sign-off command reads the layout. ``make test`` now starts two chains
with ``make -j 2 --output-sync=target``, each ordered with ``.WAIT``:

- the sign-off chain: test-function, test-early, test-routed, test-eco, one
  run at a time with SIGNOFF_CORES (8);
- the flow chain: the layout to GDS, the ECO, the placed and final layout
  checks, the unit benches, the four-state runs and the equivalence proofs,
  on THREADS (4).

The flow chain starts with placement, so a floorplan or placement failure
shows after about a minute instead of about eleven. The first failure in
either chain stops new jobs, and ``make test`` exits with status 2.
``.ci/run`` refuses a Make older than 4.4, which has no ``.WAIT``, and
prints the time that ``make test`` took.

Times
-----

"Serial" was measured on the commit 5d66371 tree, target by target, with
the machine loaded by other runs (load 6 to 20). "Two chains" is a clean
checkout of the same tree with the chains, run by ``.ci/run`` with an empty
HOME (load 8 to 14). Figures of the second column come from a process poll
every 5 seconds.

===================================  =========  ==========
Target                               Serial, s  Chains, s
===================================  =========  ==========
test-function                        216        198
test-units                           452        about 887
fourstate, test-fourstate-bad        5          about 5
synthesis, floorplan, placement      50         about 55
test-early                           144        132
clock tree, routing, final           146        about 135
test-routed                          406        340
ECO                                  66         about 70
test-eco                             380        386
equivalence proofs and bad netlist   105        about 65
===================================  =========  ==========

The clean run passed in 21 minutes 3 seconds. The sign-off chain ended after
18 minutes 6 seconds, and the flow chain after 21 minutes 3 seconds.

What limits it
--------------

The unit benches took twice as long inside the chains. Their compiler runs
its own make with ``-j 4``, which shared the two job slots of the chains.
The recipe of test-units now clears MAKEFLAGS for them. That change, the
hold stage and the check of the final layout's floorplan came after this
run, so their effect on the time is measured only by the release CI run.

A failing test still fails the run. Two scratch copies of the tree were run
with a broken test: with test-floorplan pointed at a missing DEF, the run
stopped after 191 seconds, and test-early and everything after it never
started; with test-function given a missing configuration, the run stopped
after 7 seconds. Both exited with status 2.
