Run 40: clock comparison by crosstalk timing
============================================

The clock comparison of both ECO revisions now judges the changed wires by
their effect on the clock pins. This run built the new checks on the
layouts of release 1.4 (run 36), whose stages were left as built, and the
same checks then ran on the 1.5 layouts in run 38.

Extraction and doubled coupling
-------------------------------

The clock report extracts with ``-coupling_threshold 0.001``, so coupling
down to 0.001 fF stays coupling, where the extractor's default grounds
everything under 0.1 fF. It writes the latencies twice, once from the SPEF
as extracted and once with every coupling capacitor at twice its value, for
the base and for each revision. Only clock-net capacitance enters a clock
arrival, so doubling every coupling capacitor is the case of each clock
net's neighbours all switching against the clock edge.

``read_spef -coupling_reduction_factor`` does not double the coupling in the
installed timer: factors 0.5, 1.5, 2 and 100 gave the same net capacitance
and arrival as 1, and only 0 dropped the coupling. The report therefore
scales the coupling with ``adjust_rc -cc_factor 2``, writes a second SPEF
and reads it. On ``clknet_leaf_2__009949_`` the coupling went from 2.213 to
4.427 fF and the grounded capacitance stayed at 4.231 fF.

``flow/clock_pins.tcl`` compares base and revision at one and at twice the
coupling, each pin against the revision's budget.

=====================================  ===========  ============
Worst clock pin move                   ``btb_eco``  ``btb_meco``
=====================================  ===========  ============
budget                                 1.0 ps       0.5 ps
1.4 layouts, one times the coupling    +0.316 ps    +0.258 ps
1.4 layouts, twice the coupling        0.241 ps     +0.417 ps
1.5 layouts, worst of both             0.466 ps     0.234 ps
=====================================  ===========  ============

On ``btb_eco`` the move at twice the coupling is smaller than at one times,
because that revision's changes near the clock sit mostly in grounded
capacitance (on ``clknet_leaf_76_clk`` the ground rose 0.234 fF while the
coupling fell 0.073 fF).

Geometric listing against the extraction
----------------------------------------

``flow/clock_geometry.py`` now looks up every listed piece of changed wire
near a clock wire as coupling between the same two nets in the revision's
SPEF. When every piece is found, the check reports the pieces by layer and
relation, with their wire, run and coupling, and passes. Otherwise it fails
with the pieces that were not found:

=====================================  ===========  ============
Pieces                                 ``btb_eco``  ``btb_meco``
=====================================  ===========  ============
1.4 layouts, listed                    221          249
1.4 layouts, found as coupling         145          160
1.5 layouts, not found                 137          295
=====================================  ===========  ============

The pieces of the 1.4 layouts that were not found were sorted by a script
that is not kept. On ``btb_eco`` 29 run along a clock wire two layers away,
31 lie beside a clock wire with another net's wire between, and 16 are runs
beside a clock wire of at most 0.054 um with nothing between (``btb_meco``:
9, 60 and 20 of at most 0.216 um). The extraction gives no capacitance two
layers away: a 5 um M6 run planted over an M4 clock wire left that net at
6.8657 fF. Both geometric checks therefore stay in signoff/pending.

Bad cases
---------

- ``make test-clock-pins-coupling`` takes the longest M4 to M7 wire of a net
  that drives only register or SRAM clock pins (on the 1.4 layout
  ``clknet_leaf_1__009896_``, 44.7 um on M4), measures the coupling of a
  5 um probe beside it (0.1031 fF per um) and the move of a clock pin per fF
  (0.4636 ps), and plants a run of the computed length, 14.644 um. The pin
  then moves +0.702 ps at one times (no pin over the 1.0 ps budget) and
  +1.545 ps at twice (three pins over), so the check fails at twice only.
- ``make test-clock-pins`` gained a report folder without the doubled
  latencies, which must fail as unreadable.
- ``make test-clock-geometry-spef`` removes the four coupling capacitors
  between ``_002520_`` and ``clknet_leaf_75_clk`` from a copy of the SPEF,
  and the check must list 82 pieces not found where it listed 76. A
  missing SPEF and one with an added unreadable line both fail as
  unreadable.
- ``make test-clock-geometry`` still plants a wire beside and over a clock
  wire, and now also fails on the pieces not found (77).

The judge of the own checks, on a table of these eight rows alone against
signoff/pending, gave 6 passed and 2 open, the listed geometric checks.

Not checked
-----------

Neither comparison sees a wire two layers away from a clock wire, because
the extraction models nothing there. The short runs without a coupling
capacitor were not examined one by one. The metal-only revision keeps
0.266 ps of its 0.5 ps budget at twice the coupling on the 1.5 layout
(0.083 ps on 1.4). CI, ``make test`` and ``make signoff`` were not run in
this run; the checks run inside ``make signoff`` of run 41.
