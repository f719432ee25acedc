Run 36: release 1.4
===================

Release 1.4 is commit a96f313. A clean clone of commit beb00d9 was made
with an empty HOME and only PATH, TERM and the kit's and flow's folders in
the environment, and ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12
THREADS=4`` started in it. Its views check found the committed Liberty
views of the 1.3 layouts (``rebuilt``: 1 of 4 items), so that run was
stopped, the views built there were committed as a96f313, the clone was
brought to a96f313 with ``git pull``, and the command started again. Make
found the inputs of every stage unchanged and built nothing but the
sign-off. A CI of commit 851b1c3 ran beside it.

Sign-off
--------

::

    SIGNOFF PASS btb: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS btb_eco: 30 passed; not applicable: antenna, levels, faults, record

The run of ``btb_meco`` was killed by the kernel's out-of-memory killer
(``Killed process ... python3``, 6.9 GB) while the CI ran its own sign-off
checks beside it. That run was made again alone in the same checkout, with
the same command and ``--record``, after the CI had ended::

    SIGNOFF PASS btb_meco: 30 passed; not applicable: antenna, levels, faults, record

The own checks, judged against signoff/pending::

    open: eco-clock-geometry 221 changed wires near clock wires: ...
    open: meco-clock-geometry 249 changed wires near clock wires: ...
    own checks: 43 passed, 2 open (listed), 1 failed
    own checks: OPEN, 2 listed in signoff/pending: eco-clock-geometry, meco-clock-geometry

The failure was ``test-meco-equiv-bad``, the bad case of the metal-only
equivalence proof, which waits for that proof, and the proof had no answer
in its 1,200 s with the patched synthesis' stages as its only hints.
Commit 851b1c3 adds the base's stages as hints. The clone was brought to
3e10603 and the check run again there through the same judge: the proof
found the layout equal to the patched RTL, and the bad case found its
difference after 866 s (55 s in the CI of 851b1c3) and was rejected as
expected. ``make signoff``
exited with status 2 in this run, and printed ``make signoff: OPEN, rows in
signoff/pending: 2``.

Every bad case ran whatever its check gave, and each was rejected:
``test-scan-enable-tree``, ``test-scan-shift-bad``, ``test-vt-share-bad``,
``test-spare-reach``, ``test-clock-report``, ``test-clock-pin-slew``,
``test-fourstate-bad``, ``test-check-views`` and ``test-check-endpoints``
for each revision, ``test-clock-structure``, ``test-clock-pins``,
``test-clock-geometry``, ``test-meco-attempts-bad``, ``test-meco-hold-bad``,
``test-meco-scan-shift-bad`` and ``test-meco-check-bad``.

Figures against 1.3
-------------------

==================================  ================  ================
Figure (sign-off unless named)      1.3 (run 28)      1.4 (run 36)
==================================  ================  ================
``btb`` setup at SS                 +75.9 ps          +81.3 ps
``btb`` hold at FF                  +5.5 ps           +5.7 ps
Placed cells, hold cells            53,889, 2,616     54,159, 2,530
Cell area                           8,061.4 um2       8,057.3 um2
Power at TT, workload               145.21 mW         144.89 mW
IR drop VDD, VSS                    1.084%, 1.021%    1.083%, 1.024%
SLVT share                          2.91%             3.49%
Worst data slew at SS               0.3069 ns         0.2164 ns
Clock skew                          18.1 ps           20.4 ps
Port register spread at SS          5.3 ps            6.7 ps
Clock-pin slew at TT                32.7 ps           34.9 ps
Tree skew at TT (clock report)      16.5 ps           17.9 ps
``btb_eco`` setup, hold             +47.9, +5.5 ps    +49.3, +5.7 ps
``btb_eco`` cells changed           5                 6
``btb_eco`` worst clock pin         +0.613 ps         +0.331 ps
``btb_meco`` setup, hold            +68.9, +5.5 ps    +54.4, +5.7 ps
``btb_meco`` worst clock pin        +0.274 ps         +0.233 ps
``btb_meco`` first attempt          4 violations      clean
==================================  ================  ================

The clock pin moves are the own checks' (TT, extracted), the tree skew the
clock report's, and the worst data slew the sign-off command's electrical
check, now at ``_070739_/B``.

CI
--

``.ci/run`` on a clean clone of commit 851b1c3 with an empty HOME passed in
1,791 s (29 minutes 51 seconds) beside the sign-off. On commit beb00d9 it
had failed after 1,852 s on ``meco-equiv``, with no answer in 1,200 s, which
851b1c3 mends (proved in 90 s in that CI).

Release
-------

With the record committed as 3e10603 and the clone brought to it,
``make release SIGNOFF_CORES=12 THREADS=4`` ran alone and exited 0::

    SIGNOFF PASS btb: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS btb_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS btb_meco: 31 passed; not applicable: antenna, levels, faults

Every recorded figure was within the command's band of the record (15, 16
and 15 figures).

Not checked
-----------

The CI was not timed alone on the release commit (run 30 timed it alone on
0d5b8a2). The sign-off skew of 1.4 was not traced again; run 32 traced
1.3's.
