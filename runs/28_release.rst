Run 28: release 1.3
===================

Release 1.3 is commit 2eaf599. Two clean clones of it were made, each with
an empty HOME and only PATH, TERM and the kit's and flow's folders in the
environment. One ran CI, the other ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=12 THREADS=4``, side by side. The record that the second
wrote (runs/signoff.csv) was committed in that clone as 55e2132, and ``make
release SIGNOFF_CORES=12`` ran there after it.

CI
--

``.ci/run`` passed in 27 minutes 20 seconds (``/usr/bin/time``: 27:19.75
elapsed, exit 0), with the base, the ECO and the metal-only builds of the
sign-off clone running beside it. It was not run alone.

Sign-off
--------

``make signoff`` built the three revisions from scratch (the base's layout
equals the one of run 27 byte for byte), their views, and ran::

    SIGNOFF PASS btb: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS btb_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS btb_meco: 30 passed; not applicable: antenna, levels, faults, record

It exited with status 2, because one own check failed, the clock
comparison of ``btb_eco`` with the base::

    clock compare: 858 clock nets, 9333 clock cells, 0 generated vias and 2 routing rules compared, 0 differ
    clock compare: 8549 clock pins (8456 register, 73 clock gate, 20 SRAM), 574 moved by more than 0.01 ps, 214 by more than the bound of 0.29 ps
    clock compare: register pin u_port0.u_buffer.predict_addr[41]$_DFF_P_/CLK moved +0.613 ps, 243.797 to 244.410 ps
    clock compare: FAIL 214 clock pins moved by more than 0.29 ps

The metal-only revision's comparison passed, its worst pin
``u_queue.queue_entry[1].addr[17]`` at +0.274 ps. Every other own check
passed: scan shift through the eight chains of 1,057 flops of each
revision, the two used spare flops among them in ``btb_meco``; SLVT 2.91%
(2.92% in ``btb_eco``); the spare reach (21.7 um to a module's gates, 109.1
um to a spare flop); the clock reports; the four-state runs; the views
checks. Every bad case was rejected. ``make test-clock-compare`` did not
run inside ``make signoff``, because it waits for ``make eco-clock-report``
to pass. It was run on its own afterwards in the same clone (``make -o
eco-clock-report test-clock-compare``), and every one of its four bad cases
failed as it must::

    clock compare: FAIL cannot read build/btb_eco/clock_compare_bad/input/clock_latency.tsv
    clock compare: 1 clock pins of the base are missing, 0 are new: u_bank[3].ms_entry[2]$_DFF_P_/CLK
    clock compare: register pin spare_30_flop0/CLK moved +0.410 ps, 244.099 to 244.509 ps
    clock compare: FAIL 1 clock nets, cells, vias or rules differ
    test-clock-compare: rejected as expected

====================================  ================  ================  ================
Figure, sign-off                      ``btb``           ``btb_eco``       ``btb_meco``
====================================  ================  ================  ================
setup, SS, worst of both modes        +75.9 ps          +47.9 ps          +68.9 ps
hold, FF                              +5.5 ps           +5.5 ps           +5.5 ps
cells changed against the base        n/a               5 (0.01%)         0
clock skew                            18.1 ps           18.1 ps           18.1 ps
port register spread, worst corner    5.3 ps            5.3 ps            5.3 ps
power at TT, test=workload            145.21 mW         145.21 mW         145.21 mW
static drop, VDD                      1.084%            1.084%            1.084%
static drop, VSS                      1.021%            1.021%            1.021%
rtl check, register next states       8,386 of 8,386    as the base       8,330 of 8,330
====================================  ================  ================  ================

The worst data slew is 0.3069 ns at SS, at ``scan_en_buffer_87/A``, whose
net a BUFx2 of setup repair (``rebuffer398``) drives together with three
other ``scan_en`` buffers up to 140 um apart.

Before and after
----------------

The 1.1 clock figures come from run 26, the others from the record of each
release.

==================================  =============  =============  =============
Figure                              1.1            1.2            1.3
==================================  =============  =============  =============
setup, SS                           +59.1 ps       +60.5 ps       +75.9 ps
hold, FF                            +5.4 ps        +6.8 ps        +5.5 ps
hold cells                          2,067          2,348          2,616
placed cells                        51,822         52,414         53,889
cell area                           7,839.3 um2    7,886.2 um2    8,061.4 um2
power at TT                         144.51 mW      144.53 mW      145.21 mW
static drop, VDD and VSS            1.062%,        1.063%,        1.084%,
                                    1.055%         1.040%         1.021%
SLVT share                          2.03%          2.12%          2.91%
tree skew at TT (clock report)      15.2 ps        29.2 ps        16.5 ps
port register spread at SS          4.6 ps         17.8 ps        5.3 ps
clock-pin slew at TT                32.5 ps        34.8 ps        32.7 ps
register clock-pin slew at SS       46.8 ps        51.0 ps        46.6 ps
clock skew, sign-off                16.7 ps        35.1 ps        18.1 ps
mean register arrival at SS         not recorded   279.1 ps       299.4 ps
worst data slew                     0.2296 ns      0.2235 ns      0.3069 ns
wire length                         734,472 um     729,529 um     758,265 um
``btb_eco`` setup, SS               n/a            +43.9 ps       +47.9 ps
``btb_eco`` hold, FF                n/a            +4.1 ps        +5.5 ps
``btb_eco`` worst clock pin move    n/a            +6.6 ps        +0.613 ps
``btb_meco`` worst clock pin move   n/a            +0.777 ps      +0.274 ps
==================================  =============  =============  =============

The 1.2 clock pin moves are those of run 26 at 0.001 ps. The register
clock-pin slew at SS of 1.3 comes from ``make clock-pin-slew`` on the base
of run 27, which equals this one.

Release
-------

Step 3, with the release bars, gave SIGNOFF PASS for ``btb`` (30 checks,
17 figures within 2% of the record) and ``btb_eco`` (31 checks, 18
figures) in ``make release``. Its run of ``btb_meco`` was killed by the
kernel's out-of-memory killer in the sign-off command's crossings check,
while a second CI ran beside it on the later commit 2c0bdb4 (passed in 26
minutes 16 seconds). That run was then made again on its own in the same
checkout, with the same command as ``make release``, and gave SIGNOFF PASS
for ``btb_meco`` (31 checks, 17 figures within 2% of the record).

Not checked
-----------

CI was not run alone on the release commit. The DRC deck drew 87 of the
die's 435 windows. The SRAMs have typical timing views only, so their
paths, the power and the drop are estimates.
