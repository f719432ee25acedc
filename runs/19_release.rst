Release 1.0 sign-off
====================

A clean checkout of commit 9aba22b, with an empty HOME, ran CI and then the
sign-off of both revisions::

    ./.ci/run                                   (make test)
    make signoff SIGNOFF_ARGS="--record --release" SIGNOFF_CORES=12
    signoff run signoff/btb.toml --release -j 12 --out build/btb/signoff/release
    signoff run signoff/btb_eco.toml --release -j 12 --out build/btb_eco/signoff/release

CI passed in 30 minutes 10 seconds (14:46:49 to 15:16:59), with the ECO
revision, its checks and its equivalence proof now in it. ``make signoff``
built the views of both revisions and ran the project's own checks of both.
Its two sign-off runs stopped at once, because the command refuses
``--record`` together with ``--release``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release runs were then started by hand in the same checkout, one after
the other, while the own checks went on. The record was not written again.
The release runs compare every main figure with runs/signoff.csv, which
holds runs 14 and 16 on byte-identical layouts (the final DEF of each
revision equals that of the clean checkout of commit d3932aa), and every
figure lay within 2% of it. ``make release`` now holds the two release
commands.

Verdicts
--------

::

    SIGNOFF PASS btb: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS btb_eco: 31 passed; not applicable: antenna, levels, faults

=============================  ===============================  ===============================
Check                          ``btb``                          ``btb_eco``
=============================  ===============================  ===============================
bench, goals                   lookup 100, update 100           lookup 100, update 100
coverage                       lines 100%, branches 99.67%      lines 100%, branches 99.67%
mutants                        30 of 30, control 17 of 20       30 of 30, control 17 of 20
gatesim                        24 of 24 (12 runs, 2 netlists)   24 of 24
equiv, rtl                     8,358 registers proved           8,358 registers proved
slack                          setup +62.1 ps, hold +8.6 ps     setup +15.6 ps, hold +8.6 ps
clocks                         slew 32.7 ps, port skew 5.2 ps   slew 32.7 ps, port skew 5.1 ps
electrical                     worst slew 0.2149 ns             worst slew 0.2149 ns
power, ir                      144.8 mW; 1.063% and 1.055%      144.8 mW; 1.063% and 1.055%
frozen, goals                  n/a                              0 changes; 0 cells changed, 206 nets rerouted
rebuilt                        4 of 4 views                     4 of 4 views
record                         17 figures within 2%             18 figures within 2%
=============================  ===============================  ===============================

Worst paths of the base, from the slack check::

    setup/func/SS   +0.0621 ns  u_port1.u_buffer.queued[3].entry[58]/QN to u_port1.lookup_ready/D
    hold/func/FF    +0.0086 ns  u_queue.queue_entry[13].addr[47]/QN to u_queue.queue_entry[15].addr[47]/SI
    setup/shift/SS  +5.5002 ns  rst_n to u_port0.lookup_ready/D
    hold/shift/FF   +0.0086 ns  (the same scan hop)

Worst paths of the ECO revision::

    setup/func/SS   +0.0156 ns  predict1_ready to u_port1.u_buffer.predict_type[1]/D
    hold/func/FF    +0.0086 ns  u_queue.bank_dispatch[3].addr[39]/QN to u_queue.queue_entry[5].addr[39]/SI

Own checks
----------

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

Pictures
--------

``runs/img/19_btb.png`` is the base's final picture from ``make final``,
and ``runs/img/19_btb_eco.png`` the ECO's from ``make eco-picture``, on the
ECO DEF of this run, with a grey bar under the update pins' old place and a
red one under the new.

Notes of the command
--------------------

The DRC deck ran on 87 of the die's 435 windows, and 111,728 markers of 13
rules that stock blocks break too were not judged. The SRAMs have typical
timing views only, so paths that touch them are estimates, and their power
is what Liberty and the specification's figures give, so the power and the
drop are estimates. One set of RC rules serves every corner. The kit has no
LVS deck, so the GDS's metal and vias were traced to the cells' pins. The
mutant survivors are 95, 99 and 106 of the update queue.

Not run
-------

``--record`` on this commit, as said above. The two-bank build of the
testbench (in CI) does not include ``test=parity``.
