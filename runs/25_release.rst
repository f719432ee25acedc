Release 1.2 sign-off
====================

A clean checkout of commit fd09276, with an empty HOME, ran CI in one
checkout and the sign-off of the three revisions with the record in a
second, side by side, and then the release bars::

    ./.ci/run                                   (make test)
    make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12
    make release SIGNOFF_CORES=12               (after the record was committed)

CI passed (``ci: make test ended with exit 0 after 1694 s``, 28 minutes 14
seconds) with the whole sign-off running beside it. Both runs built the
layouts from scratch, and the base's final DEF equals the one of runs 23
and 24.

Verdicts
--------

::

    SIGNOFF PASS btb: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS btb_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS btb_meco: 30 passed; not applicable: antenna, levels, faults, record

The ``record`` check wrote the figures of each revision to runs/signoff.csv
instead of comparing them.
``make release`` ran after the record was committed (commit 239a772), in
the same checkout, and took 53 minutes::

    SIGNOFF PASS btb: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS btb_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS btb_meco: 31 passed; not applicable: antenna, levels, faults

Its record check found 17 of 17, 18 of 18 and 17 of 17 figures within 2%
of runs/signoff.csv.
``make signoff`` ended with exit status 2, because one own check failed,
``make meco-clock-report`` (below). Every other own check of the three
revisions passed, and each bad case was rejected: the reach without
``spare_33``, the floorplan and scan cases, the clock report and clock
comparison cases, the views and endpoint cases, the metal-only scan shift
case, the patch check with one gate changed, and the metal-only netlist
against the base RTL (``test-meco-equiv-bad``, NOT-EQUIVALENT).

Metal-only revision
-------------------

``make meco-patch`` compared the base's final netlist with the netlist
synthesized from the patched RTL::

    meco patch: 10292 endpoints compared, 272 change with the off bits set
    meco patch: 5 nets replaced, 12 pins rewired, 15 gates copied, 2 registers added
    meco patch: the patched base equals the patched netlist at every endpoint on a second set of signatures

The stage's first attempt left 6 router violations (end-of-line spacing on
M2) at the abutting AND2 and OR2 of ``spare_24``. The second attempt left
out ``spare_24_and2``, ``spare_24_or2`` and ``spare_24_flop0`` and routed
clean::

    meco: 3 spare cells left out after an earlier attempt: spare_24_and2, spare_24_flop0, spare_24_or2
    meco: 15 nets created, 34 nets changed
    meco: 0 router DRC violations
    meco: 0 of 762 clock nets and 0 other unchanged nets redrawn
    meco: changed nets on metal M1 M2 M3 M4 M5 M6 M7, vias V1 V2 V3 V4 V5 V6
    meco: 363764 cells with fill, 0 changed against the base
    meco: PASS, 17 spares used, 34 nets routed again

The 17 spare cells lie in six modules (``spare_16``, ``spare_18``,
``spare_22``, ``spare_24``, ``spare_27`` and ``spare_28``), 1.9 to 28.5 um
from the centre of the pins that they connect. Their farthest load is
59.6 um away (``spare_16_oa21`` to ``u_port0.l1_status[0]``). The two off
registers are ``spare_18_flop1`` (port 0) and ``spare_24_flop1`` (port 1).
With the flow's extraction, the new paths have at least +66.4 ps of setup
slack at SS (``spare_16_and2`` to the rewired request gate ``_061577_``)
and +34.6 ps of hold slack at FF (``spare_18_flop1/QN``).

================================  ==================  ==================
Figure, sign-off                  ``btb``             ``btb_meco``
================================  ==================  ==================
cells added, removed, moved       not applicable      0, 0, 0
cells resized                     not applicable      0
nets rerouted                     not applicable      34
frozen items changed              not applicable      0 of 11
setup, SS                         +60.5 ps            +60.5 ps
hold, FF                          +6.8 ps             +6.8 ps
power at TT                       144.53 mW           144.53 mW
static drop, VDD and VSS          1.063%, 1.040%      1.063%, 1.040%
port register spread, SS          17.8 ps             17.9 ps
clock skew, sign-off              35.1 ps             35.8 ps
rtl check                         8,403 of 8,404      8,361 of 8,361
mutants, control mutants          30 of 30, 17 of 20  30 of 30, 17 of 20
coverage, lines and branches      100%, 99.67%        100%, 99.68%
================================  ==================  ==================

The rtl and equiv checks of ``btb_meco`` compare the final netlist with the
patched RTL and with its synthesized netlist. ``make meco-scan-shift``
passed with the two used spare flops on their chains, and its bad case
(a spare gate given as a chain flop) was rejected.

The own clock comparison of ``btb_meco`` with the base failed::

    clock compare: register insertion latest 240.8, base 240.1 (+0.7)
    clock compare: register skew 30.0, base 29.2 (+0.8)
    clock compare: 1101 of 8476 clock pins moved by more than 0.1 ps
    clock compare: latency at u_config.seed_q[5]$_DFFE_PP_/CLK moved by +0.8 ps
    clock compare: FAIL 2 figures differ from the base's

No clock cell or clock wire changed (the stage checks both). The new nets
run beside the clock leaf of the configuration unit's settings registers
and load it by coupling. The changed nets are routed at three times the
minimum spacing. At the minimum spacing the mean register insertion moved
by 0.2 ps in one build and 0.5 ps in another, and at five times it the
earliest moved by 0.4 ps, so three spacings missed the 0.1 ps tolerance.
The ECO revision's comparison passed, with 1,267 pins moved by up to
6.6 ps and no summary figure changed.

Before and after
----------------

Release 1.1 figures are those of run 22. Hold cells of 1.2 were counted in
run 23 on the same base layout.

==================================  ==================  ==================
Figure                              1.1 (run 22)        1.2 (run 25)
==================================  ==================  ==================
spare modules, spare cells          none                49, 686 (88.6 um2)
hold cells                          2,067               2,348
placed cells                        51,822              52,414
cell area                           7,839.3 um2         7,886.2 um2
placed utilization                  64.5%               64.6%
SLVT share                          2.03%               2.12%
power at TT, test=workload          144.51 mW           144.53 mW
setup, func and shift, SS           +59.1 ps            +60.5 ps
hold, func and shift, FF            +5.4 ps             +6.8 ps
shift setup, SS                     +5.12 ns            +5.22 ns
static drop, VDD and VSS            1.062%, 1.055%      1.063%, 1.040%
clock skew, TT (clock report)       15.2 ps             29.2 ps
clock skew, sign-off                not recorded here   35.1 ps
clock-pin slew, TT                  32.5 ps             34.8 ps
port register spread, SS            5.0 ps              17.8 ps
worst data slew                     0.2296 ns           0.2235 ns
scan chains                         1,044 or 1,045      1,057 each
ECO setup, hold                     +20.8, +5.4 ps      +43.9, +4.1 ps
ECO nets rerouted                   212                 200
==================================  ==================  ==================

The spare flops raise the clock skew and the port register spread. 38 of
the 98 spare flops are sinks of the tree builder, which gives them 21
buffers of their own, and its tree then has 26.2 ps of skew by its own
count (run 23). Both stay inside their bounds: the tree's 30 ps at TT in
the clock report, and the specification's 30 ps for the port registers. The worst clock-pin slew is that of a spare flop,
``spare_34_flop0``. The spares draw 0.14 mW, almost all in the flops' clock
pins, and their 21 clock buffers 0.06 mW (run 23).

The ECO revision on the 1.2 base is thinner on hold: +4.1 ps at FF against
+5.4 ps in 1.1, still positive with the 8 ps uncertainty. Its setup rose
to +43.9 ps, on ``predict1_ready`` at 455 ps.

Not run
-------

* The metal-only revision's bench runs at ``make signoff`` only, in the
  sign-off command's bench check; CI runs its layout, frozen, slack and
  equivalence checks.
* The DRC deck on the die's other windows; the command draws 87 of 435.
