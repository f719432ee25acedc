=====================
Robin-BTB release 1.0
=====================

Release 1.0 delivers the fetch-block branch target buffer ``btb`` in two
revisions: the base revision at the specification's targets, and the ECO
revision ``btb_eco``, which moves the update buses 60 um east and tightens
their budgets as the specification's ECO section asks. Both come from commit
9aba22b and were signed off from one clean checkout of it in run 19.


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
   * - Verdict in run 19
     - SIGNOFF PASS
     - SIGNOFF PASS

Both revisions share the RTL (frozen at commit bc409fd), the outline, the
clock tree and the scan chains. The ECO changed no cell.


Views
=====

``make views`` and ``make eco-views`` write the views of each revision into
its build folder: the GDS, the LEF abstract, Liberty timing models at SS, TT
and FF (each corner in a session of its own), the netlist without fillers
and taps, the SPEF of each corner, and stand-alone SDC of the functional and
scan shift modes. The LEF and Liberty files are committed, and sign-off
compares them with fresh ones. The guide in ``views/`` says how to read
them, and the Robin-BTB integration notes give the pins, budgets, clock,
power and scan figures.


Checks
======

Run 19 ran, on a clean checkout of commit 9aba22b with an empty HOME:

1. ``.ci/run``, which calls ``make test``: passed in 30 minutes 10 seconds.
2. ``make signoff SIGNOFF_ARGS="--record --release" SIGNOFF_CORES=12``,
   which built both revisions' views and ran the project's own checks of
   both. Its sign-off runs stopped at once, because the command takes no
   ``--record`` with ``--release``.
3. ``signoff run signoff/btb.toml --release`` and ``signoff run
   signoff/btb_eco.toml --release``, by hand in the same checkout, which
   ``make release`` now holds.

The sign-off command gave, with the release bars:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - ``btb``
     - ``btb_eco``
   * - Verdict
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
   * - Setup, worst of both modes and all corners
     - +62.1 ps
     - +15.6 ps, ``predict1_ready`` at 455 ps
   * - Hold, at FF
     - +8.6 ps
     - +8.6 ps
   * - Frozen against the base
     - not applicable
     - ports, clock tree, logic, pin order and outline unchanged; 0 cells
       changed, 206 nets rerouted
   * - Mutants, coverage
     - 30 of 30 and 17 of 20; 100% lines, 99.67% branches
     - the same
   * - Static drop, power at TT
     - 1.063% and 1.055%, 144.8 mW
     - the same
   * - Views compared with a rebuild
     - 4 of 4
     - 4 of 4
   * - Figures against runs/signoff.csv
     - 17 within 2%
     - 18 within 2%

Every own check of ``make signoff`` passed on both revisions, and each
check's bad case was rejected:

==========================  ===========================================  ============================
Own check                   ``btb``                                      ``btb_eco``
==========================  ===========================================  ============================
scan shift                  8 chains of 1,044 or 1,045 flops shift       the same
SLVT share                  1,515 of 58,205 cells, 2.60%                 the same
utilization                 placed 65.7%                                 the same
clock report, TT            registers 235.7 to 251.0 ps, skew 15.4 ps,   equal to the base's, 305
                            worst tree slew 51.2 ps                      pins moved up to 3.8 ps
views check                 within 3 ps of flat timing at SS, TT, FF     the same
stand-alone SDC             within 1 ps, 6 mode and corner pairs         the same
four-state runs             banks 4 and 2, after reset                   (RTL, shared)
==========================  ===========================================  ============================


Known weaknesses
================

* The ECO revision's thinnest port path is ``predict1_ready``, +15.6 ps
  with the ECO's budgets, behind two hold buffers on the ready's trunk and
  80 um of wire to the response buffer. The trials of run 17 did not widen
  it without losing elsewhere.
* The ECO's router redrew parts of three clock nets near the update queue.
  No clock cell changed, but 305 clock pins arrive up to 3.8 ps
  later than in the base.
* Mutants 95, 99 and 106 of the update queue survive, as the Robin-BTB
  integration notes explain.
* Hold repair adds 8,628 buffers, 15% of the cells, and the hold slack at FF
  is +8.6 ps.
* The SRAMs have typical timing views only, so their paths, the power and
  the drop are estimates.


Not run
=======

* ``--record``: the command refuses it together with ``--release``, and
  ``make signoff`` was started with both, so its two sign-off runs stopped
  at once and the release runs followed by hand. runs/signoff.csv still
  holds runs 14 and 16, which the release runs matched within 2%.
* The DRC deck on the die's other 348 windows; the command draws 87 of 435.
* ``test=parity`` at two banks: the two-bank build of the testbench runs the
  other tests only.
* Sign-off of the trial layouts of run 17 beyond slack, clocks and
  electrical.
