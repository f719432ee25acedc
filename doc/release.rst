=====================
Robin-BTB release 1.6
=====================

Release 1.6 mends two faults of the RTL. With all four banks kept busy, the
block took 1.78 updates a cycle instead of 2 whenever the banks came in an
order other than that of their engines, and with ways disabled the victim
kept to the lowest enabled way, so that some ways were never replaced and a
split could write its tail over its own head. The base is built again from
synthesis on the mended RTL, with the outline, macros, pins, scan chains and
constraints of release 1.5, and both ECO revisions are built again on it.
Every revision is offered at 1.1 GHz and at 1.2 GHz. All revisions come from
commit 6478a92 and were signed off in run 43. Releases 1.0 (commit
9aba22b), 1.1 (commit 6b1b88e), 1.2 (commit fd09276), 1.3 (commit 2eaf599),
1.4 (commit a96f313) and 1.5 (commit 8ae4f0d) stay buildable from their
commits.


Changes from release 1.5
========================

* The update readies count an entry that a write or an acknowledgement
  frees as free in the sum taken at that edge, so four busy banks take two
  updates a cycle in any bank order (interface specification, section
  Update readies). An M step with nothing to write frees its entry as
  before and is counted one edge later.
* With ways disabled, the victim is the PLRU victim among the enabled ways,
  and a split's tail lands in the covering way only when that is the only
  enabled way (specification, section Merge rules). Software that disables
  a way now sees every enabled way replaced.
* The lookup port keeps its disable term as one net in synthesis, so the
  metal-only patch extends it at one point. The patch is 2 flops and 13
  gates on 15 spare cells (release 1.5: 2 flops and 16 gates on 22).
* The metal-only stage is timed at 1.2 GHz, fails on any pin over the slew
  or load limit, and asks the base's paths for the hold target less the
  revision's clock pin budget of 0.5 ps. Release 1.5's ``btb_meco`` was not
  signed off: the sign-off command failed it on four pins over the slew
  limit at SS (worst 0.394 ns against 0.32 ns, run 41), and
  ``btb_meco_1200`` also missed setup by 51.7 ps.
* ``make release`` runs all six configurations.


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
   * - Grades offered
     - 1.1 and 1.2 GHz
     - 1.1 and 1.2 GHz
     - 1.1 and 1.2 GHz
   * - Sign-off configurations
     - ``signoff/btb.toml``, ``signoff/btb_1200.toml``
     - ``signoff/btb_eco.toml``, ``signoff/btb_eco_1200.toml``, with
       ``signoff/btb_eco.limits.toml`` ahead of the locked limits
     - ``signoff/btb_meco.toml``, ``signoff/btb_meco_1200.toml``
   * - Function
     - the RTL of release 1.6
     - the RTL of release 1.6
     - the RTL of release 1.6 with ``eco/meco/rtl.patch``
   * - Update pins
     - 161.92 to 202.43 um
     - 221.92 to 262.43 um
     - as the base
   * - Budgets, update and prediction
     - 409 and 364 ps at both grades
     - 500 and 455 ps at both grades
     - 409 and 364 ps at both grades
   * - Committed views
     - ``views/btb.lef``, ``views/btb_SS.lib``, ``btb_TT.lib``,
       ``btb_FF.lib``
     - ``views/btb_eco/`` with the same names
     - ``views/btb_meco/`` with the same names

The three revisions share the outline, the clock tree and the scan chains.


Checks
======

Run 43 ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12
THREADS=4`` on a clean checkout of 6478a92. The sign-off command gave
SIGNOFF PASS for ``btb`` and ``btb_1200`` (29 checks each) and for
``btb_eco``, ``btb_eco_1200``, ``btb_meco`` and ``btb_meco_1200`` (30
checks each).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``btb``
     - ``btb_eco``
     - ``btb_meco``
   * - Setup at SS, 1.1 and 1.2 GHz
     - +136.2 ps, +60.5 ps
     - +122.5 ps, +46.8 ps
     - +95.9 ps, +20.2 ps
   * - Hold at FF, both modes
     - +7.7 ps
     - +7.7 ps
     - +7.7 ps
   * - Power at TT, 1.1 and 1.2 GHz
     - 145.08 mW, 158.17 mW
     - 145.09 mW, 158.18 mW
     - 145.08 mW, 158.18 mW
   * - Static drop at 1.2 GHz
     - 1.163% and 1.035%
     - as the base
     - as the base
   * - Clock skew, port registers
     - 21.91 ps, 8.11 ps
     - 21.92 ps, 8.10 ps
     - 21.89 ps, 8.20 ps
   * - SLVT share, hold cells
     - 10.47%, 2,822
     - 10.48%, 2,822
     - 10.47%, 2,822
   * - Cells changed against the base
     - not applicable
     - 188 resized (0.34%)
     - none; 15 spare cells used
   * - Clock pins against the base, at one and twice the coupling
     - not applicable
     - worst 0.543 and 0.744 ps (budget 1.0 ps)
     - worst 0.130 and 0.257 ps (budget 0.5 ps)

The own checks gave 47 passed, 2 open (the geometric clock checks of both
ECO revisions, listed) and 0 failed, and ``make signoff`` exited with 0.
The update rate on the testbench's workload is 100.0% with the banks in a
new random order in every group of four updates. The record of run 43 is
in ``runs/43_release.rst``, with the skew trace of the base, and run 42
records the mends and the layouts.


Known weaknesses
================

* The sign-off skew is 21.91 ps at SS (release 1.5: 16.24 ps at TT). The
  tree builder reached the clock gates of some queue entries through
  branches of small delay buffers. Setup and hold include it.
* Hold cells are 2,822 against the ceiling of 2,900.
* The worst data slew of ``btb_meco`` is 0.2389 ns, at a used spare gate,
  over 1.2's 0.2235 ns and under the Liberty limit of 0.32 ns.
* The geometric clock checks of both ECO revisions stay open: 381 and 242
  pieces are not found as coupling in the extraction (runs 40 and 42).
* The rtl check covers the update ready register by random runs.
* The SRAMs have typical timing views only, so their paths, the power and
  the drop are estimates.


Not run
=======

* ``make release`` on release 1.6. ``.ci/run`` alone on a clean checkout of
  commit 2cf596d passed in 2,418 s, over the target of 25 minutes.
* The DRC deck on the die's other windows; the command draws 87 of 435.
* ``test=parity`` at two banks.
