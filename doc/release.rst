=====================
Robin-BTB release 1.4
=====================

Release 1.4 delivers the fetch-block branch target buffer ``btb`` in three
revisions of one base layout, on the frozen RTL, outline, macros, pins,
chain count and spare gates of release 1.3. Its base is a new base revision
whose ``scan_en`` tree is rooted at its own port buffer and held whole
through every later stage, and both ECO revisions are rebuilt on it.
``btb_eco`` moves the update buses 60 um east, and ``btb_meco`` lets the
enable packet turn each lookup port off in metal alone. The two ECO
revisions are separate changes of the same base, and no revision holds
both. All three come from commit a96f313 and were signed off in run 36.
Releases 1.0 (commit 9aba22b), 1.1 (commit 6b1b88e), 1.2 (commit fd09276)
and 1.3 (commit 2eaf599) stay buildable from their commits.


Changes from release 1.3
========================

* The scan stitching takes out any buffer that placement's repair put behind
  a scan port and places its own at the port. Every stage from placement to
  both ECO stages holds the ``scan_en`` tree under dont_touch and stops if
  it changed, and the placed-design check compares the final tree with the
  one that placement built (``scan.enable_tree``, with
  ``make test-scan-enable-tree``).
* Setup repair on the global routes aims 40 ps past zero. The clock tree's
  skew bound stays at 30 ps (run 35).
* Both ECO stages block, while they route, the free tracks within the
  coupling reach of a clock wire on M2 to M7, and on M4 to M7 the track
  over or under a clock wire two layers away, with windows at the pins of
  the nets being routed (specification, section ECO routes beside the
  clock). Both keep the flow's hold figure for 5.4 ps at sign-off, 8.1 ps:
  the I/O stage repairs the endpoints under it and setup under 48 ps, and
  the metal-only stage fails below it.
* The metal-only stage keeps the used modules' tie wires, trimmed of the cut
  pins' pieces, lets the router move the signal nets near the used spares,
  and reads the constraints before the parasitics. Its first attempt now
  routes clean, and ``make meco-attempts`` fails when it does not.
* The clock comparison is three own checks for each ECO revision: clock
  structure word for word, every clock pin's move against the revision's
  budget (specification, section Clock pin budgets), and the geometry of
  the changed wires (section Geometric check of changed wires). The flat
  0.29 ps bound of 1.3 is withdrawn.
* ``make signoff`` judges every own check against the project's rows of
  signoff/pending and runs every bad case whatever its check gives
  (``flow/own_checks.py``, ``flow/own_checks.tsv``).
* The metal-only equivalence proof takes the base's synthesis stages as
  hints as well as the patched synthesis' (commit 851b1c3).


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
The I/O revision added 4 cells and resized 2 of the base's 54,159, and the
metal-only revision only connects spare cells that the base already holds.


Checks
======

Run 36 ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12
THREADS=4`` on a clean checkout, brought from beb00d9 to a96f313 when the
committed views were found stale, with every stage's inputs unchanged. The
sign-off command gave:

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
     - SIGNOFF PASS, 30 checks passed, in a run of its own
   * - Setup, worst of both modes and all corners
     - +81.3 ps
     - +49.3 ps
     - +54.4 ps
   * - Hold, at FF
     - +5.7 ps
     - +5.7 ps
     - +5.7 ps
   * - Frozen against the base
     - not applicable
     - ports, clock tree, logic, pin order and outline unchanged; 4 cells
       added and 2 resized
     - ports, pins, pin order, outline, clock tree, placement, base layers
       and the M8, V7, M9 and V8 layers unchanged; 0 cells added, removed,
       moved or resized, 31 nets changed
   * - Clock, sign-off
     - skew 20.4 ps, port registers within 7.0 ps, clock-pin slew 34.9 ps
     - skew 20.4 ps, port registers within 7.0 ps
     - skew 20.3 ps, port registers within 6.9 ps
   * - Worst data slew at SS
     - 0.2164 ns
     - 0.2193 ns
     - 0.2164 ns
   * - Static drop, power at TT
     - 1.083% and 1.024%, 144.9 mW
     - 1.083% and 1.024%, 144.9 mW
     - as the base, 144.9 mW
   * - Views compared with a rebuild
     - 4 of 4
     - 4 of 4
     - 4 of 4

The own clock checks against the base (TT, extracted):

=============  ==========  ==========================  =====================
Revision       Structure   Worst pin (budget)          Geometric check
=============  ==========  ==========================  =====================
``btb_eco``    unchanged   +0.331 ps (1.0 ps)          221 pieces, open
``btb_meco``   unchanged   +0.233 ps (0.5 ps)          249 pieces, open
=============  ==========  ==========================  =====================

After the record was committed as 3e10603, ``make release`` ran in the
same checkout, alone. It gave SIGNOFF PASS with the release bars for
``btb`` (30 checks), ``btb_eco`` (31) and ``btb_meco`` (31), every recorded
figure within the command's band of the record.


Known weaknesses
================

* The geometric clock checks of both ECO revisions fail and stand in
  signoff/pending. Most of the pieces are shorter than 0.1 um and lie beside
  clock wires on M2 to M4 in the room that the guard keeps at line ends for
  the spacing rules, and the rest run along clock wires two layers away
  inside the pin windows. Three guards were tried (runs 34 and 35).
* The sign-off clock skew is 20.4 ps, against 16.7 ps in 1.1 and 18.1 ps in
  1.3, and the tree skew, port register spread and clock-pin slew are 1.4
  to 2.2 ps over 1.3's. The placement with the ``scan_en`` root at its port
  gave the tree builder a different tree (run 35). The 1.3 figure was
  traced to registers placed far from their clock gate (run 32).
* ``make signoff`` exited with a failing status in run 36, on the bad case
  of the metal-only equivalence proof, which had no answer in 1,200 s; the
  proof and its bad case passed in the same checkout after commit 851b1c3.
  The ``btb_meco`` sign-off was killed once by the out-of-memory killer,
  beside a CI.
* The spare flops of the modules in the macro area lie up to 109 um from
  their gates, because every register there is gated.
* The equivalence proof of ``btb_meco`` against the patched RTL starts from
  a reset.
* No survivor of the mutation check is decided with ``scan_en`` low (runs 29
  and 31).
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
