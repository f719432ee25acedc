=====================
Robin-BTB release 1.1
=====================

Release 1.1 delivers the fetch-block branch target buffer ``btb`` in two
revisions on the frozen RTL, outline, floorplan, macros and pins of release
1.0: the base revision, and the ECO revision ``btb_eco``, which moves the
update buses 60 um east and tightens their budgets. It recovers the area and
power that hold repair spent on the scan hops, and it corrects the scan shift
constraints. Both revisions come from commit 6b1b88e and were signed off from
one clean checkout of it in run 22. Release 1.0 stays buildable from commit
9aba22b.


Changes from release 1.0
========================

* The scan chains are ordered again after the clock tree, so that 7,726 of
  the 8,350 hops run between flops of one clock leaf. Hold repair uses the
  kit's HB3 and HB4 delay cells, pads no end before detailed routing, and a
  hold stage on the routed design mends the ends under 8 ps (run 21).
* The scan shift constraints hold scan on at the scan flops' ``SE`` pins, so
  that a timer that reads the kit's clock gate model clocks every register.
  ``make check-endpoints`` finds no unconstrained endpoint in either mode at
  SS and FF, and it rejects the 1.0 shift constraints.
* The ECO holds the clock nets' wires as they are while the moved pins' nets
  are routed, and fails if a clock net's wires change.
* CI runs its tests in two chains side by side (run 20).


Revisions
=========

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``btb``
     - ``btb_eco``
   * - Layout
     - ``make final``, ``build/btb/final``
     - ``make eco``, ``build/btb_eco/final``, a script on the base's final
       database
   * - Sign-off configuration
     - ``signoff/btb.toml``
     - ``signoff/btb_eco.toml``, with ``signoff/btb_eco.limits.toml``
       ahead of the locked limits
   * - Update pins
     - 161.92 to 202.43 um
     - 221.92 to 262.43 um
   * - Budgets, update and prediction
     - 409 and 364 ps
     - 500 and 455 ps
   * - Committed views
     - ``views/btb.lef``, ``views/btb_SS.lib``, ``btb_TT.lib``,
       ``btb_FF.lib``
     - ``views/btb_eco/`` with the same names

Both revisions share the RTL (frozen at commit bc409fd), the outline, the
clock tree and the scan chains. The ECO changed no cell.


Checks
======

Run 22 ran, on a clean checkout of commit 6b1b88e with an empty HOME:

1. ``.ci/run``, which calls ``make test``: passed in 18 minutes 20 seconds,
   with a whole sign-off running beside it.
2. ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``, which built both
   revisions' views, ran the sign-off command on each, wrote runs/signoff.csv,
   and ran the project's own checks of both. A first start of it stopped
   when the disk filled during the DRC check; it was started again in the
   same checkout after other build folders were removed.
3. ``make release``, after the record was committed, in the same checkout.

The sign-off command gave, in step 2:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - ``btb``
     - ``btb_eco``
   * - Verdict
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - Setup, worst of both modes and all corners
     - +59.1 ps
     - +20.8 ps, ``update0_valid`` at 500 ps
   * - Hold, at FF
     - +5.4 ps
     - +5.4 ps
   * - Frozen against the base
     - not applicable
     - ports, clock tree, logic, pin order and outline unchanged; 0 cells
       changed, 212 nets rerouted, no clock wire changed
   * - Mutants, coverage
     - 30 of 30 and 17 of 20; 100% lines, 99.67% branches
     - the same
   * - Static drop, power at TT
     - 1.062% and 1.055%, 144.5 mW
     - the same
   * - Views compared with a rebuild
     - 4 of 4
     - 4 of 4

The record of run 22 has the own checks, the before-and-after table and the
worst paths. Step 3, with the release bars, gave SIGNOFF PASS for ``btb``
(30 checks, 17 figures within 2% of the record) and for ``btb_eco`` (31
checks, 18 figures within 2%).


Known weaknesses
================

* Hold at FF is +5.4 ps, down from +8.6 ps in release 1.0, because no stage
  pads narrow ends any more and the hold stage judges its 8 ps floor in the
  flow's own timing, which read the worst end 2.7 ps better than sign-off.
* The worst data slew rose from 0.2149 to 0.2296 ns, under the 0.32 ns
  limit, on a full adder's 25 um net in bank 0's read parity, whose path has
  135 ps of slack.
* In the ECO revision 426 clock pins arrive up to 5.7 ps later than in the
  base, through the coupling of the moved update nets to the update queue's
  clock trunk. No clock cell or wire changed.
* The rtl check proved all but 2 of 26,955 compare points, which rest on
  20,000 random cycles.
* Mutants 95, 99 and 106 of the update queue survive, as the Robin-BTB
  integration notes explain.
* The SRAMs have typical timing views only, so their paths, the power and
  the drop are estimates.


Not run
=======

* The DRC deck on the die's other 348 windows; the command draws 87 of 435.
* ``test=parity`` at two banks: the two-bank build of the testbench runs the
  other tests only.
