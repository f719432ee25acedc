=====================
Robin-BTB release 1.2
=====================

Release 1.2 delivers the fetch-block branch target buffer ``btb`` in three
revisions of one base layout, on the frozen RTL, outline, macros and pins of
release 1.0. The base now carries spare modules for changes made in metal
alone, so it is a new base revision with its own placement, clock tree and
views. The ECO revision ``btb_eco`` moves the update buses 60 um east as
before, and the metal-only revision ``btb_meco`` lets the enable packet turn
each lookup port off, built on the base's spare cells. The two ECO
revisions are separate changes of the same base, and no revision holds
both. All three come from commit fd09276 and were signed off from one clean
checkout of it in run 25. Releases 1.0 (commit 9aba22b) and 1.1 (commit
6b1b88e) stay buildable from their commits.


Changes from release 1.1
========================

* 49 spare modules of 14 cells (11 LVT gates of whole drives, 2 scan flops
  and a tie cell) are placed by ``flow/spares.tcl`` after the macros and
  before global placement, in the rows that it finds in the south strip, the
  six macro channels and the north strip. Every placed cell lies within
  25 um of a module (``make spare-reach``, with a bad case). The spare flops
  sit on the scan chains and on ungated clock leaves (runs 23 and 24).
* ``btb_meco``: patches of the RTL, model and testbench in ``eco/meco``,
  which make applies to copies; ``test=portoff`` in the patched testbench;
  the patch finder (``make meco-patch``), which compares the base's final
  netlist with the patched RTL's; and the stage ``flow/meco.tcl``, which
  maps the patch onto the nearest free spare cells and routes only the
  changed nets.
* The ECO revision is rebuilt by its script on the 1.2 base. The 1.2 base
  was timed with the ECO's budgets first (run 24).


Revisions
=========

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Item
     - ``btb``
     - ``btb_eco``
     - ``btb_meco``
   * - Layout
     - ``make final``, ``build/btb/final``
     - ``make eco``, ``build/btb_eco/final``
     - ``make meco``, ``build/btb_meco/final``
   * - Sign-off configuration
     - ``signoff/btb.toml``
     - ``signoff/btb_eco.toml``, with ``signoff/btb_eco.limits.toml``
       ahead of the locked limits
     - ``signoff/btb_meco.toml``, with the base's limits
   * - Function
     - the frozen RTL
     - the frozen RTL
     - the frozen RTL with ``eco/meco/rtl.patch``
   * - Update pins
     - 161.92 to 202.43 um
     - 221.92 to 262.43 um
     - as the base
   * - Budgets, update and prediction
     - 409 and 364 ps
     - 500 and 455 ps
     - 409 and 364 ps
   * - Committed views
     - ``views/btb.lef``, ``views/btb_SS.lib``, ``btb_TT.lib``,
       ``btb_FF.lib``
     - ``views/btb_eco/`` with the same names
     - ``views/btb_meco/`` with the same names

The three revisions share the outline, the clock tree, the scan chains and
every cell's place. The ECO changed no cell, and the metal-only revision
only connects spare cells that the base already holds.


Checks
======

Run 25 ran, on clean checkouts of commit fd09276 with an empty HOME:

1. ``.ci/run``, which calls ``make test``: passed in 28 minutes 14 seconds,
   with the whole sign-off running beside it.
2. ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``, which built the
   three revisions' views, ran the sign-off command on each, wrote
   runs/signoff.csv, and ran the project's own checks of all three.
3. ``make release``, after the record was committed, in the same checkout.

The sign-off command gave, in step 2:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - ``btb``
     - ``btb_eco``
     - ``btb_meco``
   * - Verdict
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - Setup, worst of both modes and all corners
     - +60.5 ps
     - +43.9 ps, ``predict1_ready`` at 455 ps
     - +60.5 ps
   * - Hold, at FF
     - +6.8 ps
     - +4.1 ps
     - +6.8 ps
   * - Frozen against the base
     - not applicable
     - ports, clock tree, logic, pin order and outline unchanged; 0 cells
       changed, 200 nets rerouted
     - ports, pins, pin order, outline, clock tree, placement, base layers
       and the M8, V7, M9 and V8 layers unchanged; 0 cells added, removed,
       moved or resized, 34 nets rerouted
   * - Equivalence
     - with the RTL and its synthesis
     - with the RTL and the base's synthesis
     - with the patched RTL and its synthesis
   * - Mutants, coverage
     - 30 of 30 and 17 of 20; 100% lines, 99.67% branches
     - the same
     - 30 of 30 and 17 of 20; 100% lines, 99.68% branches
   * - Static drop, power at TT
     - 1.063% and 1.040%, 144.5 mW
     - 1.063%, 144.5 mW
     - 1.063% and 1.040%, 144.5 mW
   * - Views compared with a rebuild
     - 4 of 4
     - 4 of 4
     - 4 of 4

The record of run 25 has the own checks, the metal-only revision's spare
cells, nets and new paths, and the before-and-after table against release
1.1. Step 3, with the release bars, gave SIGNOFF PASS for ``btb``
(30 checks, 17 figures within 2% of the record), ``btb_eco`` (31 checks,
18 figures) and ``btb_meco`` (31 checks, 17 figures). Step 2 ended with a
failing status, because the own clock comparison of ``btb_meco`` with the
base failed; every other own check passed.


Known weaknesses
================

* The own clock comparison of ``btb_meco`` with the base fails: the new
  nets couple to the configuration unit's clock leaf, the latest register
  is clocked 0.7 ps later and the register skew reads 30.0 ps against
  29.2 ps, where the comparison allows 0.1 ps. No clock cell or wire
  changed, and three spacings of the new nets missed the tolerance.
* The spare flops raise the clock skew from 15.2 to 29.2 ps at TT and the
  port register spread from 5.0 to 17.8 ps at SS, inside their bounds.
* ``btb_eco``'s hold slack is +4.1 ps at FF, down from +5.4 ps in 1.1.
* The equivalence proof of ``btb_meco`` against the patched RTL starts from
  a reset.
* The rtl check of the base leaves one of 8,404 register next states to
  20,000 random cycles.
* Mutants 95, 99 and 106 of the update queue survive, as the Robin-BTB
  integration notes explain.
* The SRAMs have typical timing views only, so their paths, the power and
  the drop are estimates.


Not run
=======

* The DRC deck on the die's other windows; the command draws 87 of 435.
* ``test=parity`` at two banks: the two-bank build of the testbench runs the
  other tests only.
* The patched testbench (``make meco-bench``) runs at make signoff, in the
  sign-off command's bench check of ``btb_meco``, not in CI.
