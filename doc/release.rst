=====================
Robin-BTB release 1.3
=====================

Release 1.3 delivers the fetch-block branch target buffer ``btb`` in three
revisions of one base layout, on the frozen RTL, outline, macros, pins,
chain count and spare gates of release 1.2. Its base is a new base revision
whose clock tree is built with the spare flops among its real sinks, with
double spacing on every clock net, and both ECO revisions are rebuilt on it
with their changed nets routed clear of the clock wires. ``btb_eco`` moves
the update buses 60 um east, and ``btb_meco`` lets the enable packet turn
each lookup port off in metal alone. The two ECO revisions are separate
changes of the same base, and no revision holds both. All three come from
commit 2eaf599 and were signed off from one clean checkout of it in run 28.
Releases 1.0 (commit 9aba22b), 1.1 (commit 6b1b88e) and 1.2 (commit
fd09276) stay buildable from their commits.


Changes from release 1.2
========================

* The spare flops move after global placement to within 8 um (planned) of
  an ungated register's clock pin, as near their module's gates as that
  allows, with one free site on each side, and stay sinks of the tree
  builder. No clock buffer drives spare flops alone, which the floorplan
  check holds (``spares.sinks``), and the module gates stand one site apart
  (``spares.access``). ``make spare-reach`` measures the flops' own reach
  too (runs 27 and 28).
* Every clock net above the leaves gets the tree builder's rule and every
  leaf net a rule of double spacing on M4 to M7.
* Hold repair keeps 60 ps of setup on the global routes and 55 ps in the
  hold stage, and setup repair there aims 20 ps past zero.
* Both ECO stages block every free track stretch within 0.288 um of a clock
  wire on M4 to M7 while they route (specification, section ECO routes
  beside the clock). The I/O stage repairs setup below 40 ps. The
  metal-only stage fails on any timing miss of the layout and on a router
  violation before extraction, and its patch finder taps the equal net
  with the most drive for each load.
* The clock comparison of each ECO revision checks every clock net and
  cell word for word and bounds every clock pin's move by 0.29 ps, derived
  in the specification, section Clock comparison bound.
* ``make clock-pin-slew`` gives the slew of every clock pin at SS.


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

The three revisions share the outline, the clock tree and the scan chains.
The I/O revision resized 4 cells and moved 1 of the base's 53,889, and the
metal-only revision only connects spare cells that the base already holds.


Checks
======

Run 28 ran, on clean checkouts of commit 2eaf599 with an empty HOME:

1. ``.ci/run``, which calls ``make test``: passed in 27 minutes 20 seconds,
   with the whole sign-off running beside it.
2. ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12 THREADS=4``, which
   built the three revisions and their views, ran the sign-off command on
   each, wrote runs/signoff.csv, and ran the project's own checks of all
   three.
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
     - +75.9 ps
     - +47.9 ps
     - +68.9 ps
   * - Hold, at FF
     - +5.5 ps
     - +5.5 ps
     - +5.5 ps
   * - Frozen against the base
     - not applicable
     - ports, clock tree, logic, pin order and outline unchanged; 4 cells
       resized and 1 moved
     - ports, pins, pin order, outline, clock tree, placement, base layers
       and the M8, V7, M9 and V8 layers unchanged; 0 cells added, removed,
       moved or resized, 39 nets rerouted
   * - Clock, sign-off
     - skew 18.1 ps, port registers within 5.3 ps, clock-pin slew 32.7 ps
     - skew 18.1 ps, port registers within 5.3 ps
     - skew 18.1 ps, port registers within 5.3 ps
   * - Mutants, coverage
     - 30 of 30 and 17 of 20; 100% lines, 99.67% branches
     - the same
     - 30 of 30 and 17 of 20; 100% lines, 99.68% branches
   * - Static drop, power at TT
     - 1.084% and 1.021%, 145.2 mW
     - 1.084% and 1.021%, 145.2 mW
     - 1.084% and 1.021%, 145.2 mW
   * - Views compared with a rebuild
     - 4 of 4
     - 4 of 4
     - 4 of 4

The project's own clock comparisons against the base (TT, bound 0.29 ps):

=============  ======================  ==========================  =============
Revision       Clock nets and cells    Clock pins over the bound   Worst pin
=============  ======================  ==========================  =============
``btb_eco``    858 nets, 0 differ      214 of 8,549                +0.613 ps
``btb_meco``   858 nets, 0 differ      0 of 8,549                  +0.274 ps
=============  ======================  ==========================  =============

Step 3, with the release bars, gave SIGNOFF PASS for ``btb`` (30 checks,
17 figures within 2% of the record) and ``btb_eco`` (31 checks, 18
figures) in ``make release``. Its run of ``btb_meco`` was killed by the
kernel's out-of-memory killer in the sign-off command's crossings check,
while a second CI ran beside it on the later commit 2c0bdb4 (passed in 26
minutes 16 seconds). That run was then made again on its own in the same
checkout, with the same command as ``make release``, and gave SIGNOFF PASS
for ``btb_meco`` (31 checks, 17 figures within 2% of the record).


Known weaknesses
================

* The own clock comparison of ``btb_eco`` fails: 214 clock pins of the
  response buffers move by more than the 0.29 ps bound, the worst by
  +0.613 ps, which is inside the 1.0 ps target for the I/O revision. The
  bound allows one changed net across a clock net, and many update nets
  cross each leaf there. Part of the move comes from wires beside the
  clock's pin stubs on M2, which the blockages leave open. So ``make
  signoff`` ends with a failing status.
* The metal-only stage still needs its second attempt. The first leaves
  four violations where a changed net meets ``spare_24``'s tie net on M2.
* The sign-off clock skew is 18.1 ps, against 16.7 ps in release 1.1; the
  tree skew at TT (16.5 ps), the port register spread (5.3 ps at SS) and
  the clock-pin slew (32.7 ps) are within 2 ps of 1.1's.
* Hold at FF is +5.5 ps in every revision, 0.1 ps above the 5.4 ps target.
* The worst data slew is 0.3069 ns at SS, against 0.2235 ns in 1.2 (limit
  0.32 ns), at ``scan_en_buffer_87``, which a BUFx2 of setup repair drives
  on the ``scan_en`` tree with three other buffers up to 140 um apart.
* The spare flops of the modules in the macro area lie up to 109 um from
  their gates, because every register there is gated, so the flops reach
  every cell only within 136 um.
* The 1.3 base has 53,889 cells against 52,414 in 1.2, and draws 145.2 mW
  against 144.5 mW, inside the 145.96 mW bound.
* The equivalence proof of ``btb_meco`` against the patched RTL starts from
  a reset.
* The SRAMs have typical timing views only, so their paths, the power and
  the drop are estimates.


Not run
=======

* The DRC deck on the die's other windows; the command draws 87 of 435.
* ``test=parity`` at two banks: the two-bank build of the testbench runs the
  other tests only.
* The patched testbench (``make meco-bench``) runs at make signoff, in the
  sign-off command's bench check of ``btb_meco``, not in CI.
* CI on the release commit alone, without a sign-off beside it.
