=====================
Robin-BTB release 1.0
=====================

Release 1.0 delivers the fetch-block branch target buffer ``btb`` in two
revisions: the base revision at the specification's targets, and the ECO
revision ``btb_eco``, which moves the update buses 60 um east and tightens
their budgets as the specification's ECO section asks. Both come from commit
@COMMIT@ and were signed off from one clean checkout of it in run 19.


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
     - @V_BASE@
     - @V_ECO@

Both revisions share the RTL (frozen at commit bc409fd), the outline, the
clock tree and the scan chains. The ECO changed @ECO_CHANGED@ cells.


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

Run 19 ran, on a clean checkout of commit @COMMIT@ with an empty HOME:

1. ``.ci/run``, which calls ``make test``: @CI@.
2. ``make signoff SIGNOFF_ARGS="--record --release" SIGNOFF_CORES=12``,
   which rebuilds both revisions' views and runs the sign-off command with
   ``--release`` on ``signoff/btb.toml`` and ``signoff/btb_eco.toml``, and
   the project's own checks of both revisions beside it.

@CHECKS_TABLE@

@OWN_TABLE@


Known weaknesses
================

@WEAK@


Not run
=======

@NOTRUN@
