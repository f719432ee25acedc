Release 1.1 sign-off
====================

A clean checkout of commit 6b1b88e, with an empty HOME, ran CI and the
sign-off of both revisions with the record, and then the release bars::

    ./.ci/run                                   (make test)
    make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12
    make release SIGNOFF_CORES=12               (after the record was committed)

CI passed in 18 minutes 20 seconds (``ci: make test ended with exit 0 after
1100 s``), with the first start of ``make signoff`` running beside it. That
first start stopped when the disk filled during the DRC check
(``Write error on file: .../drc//window38.gds (errno=28)``), because old
build folders of earlier runs had filled the disk. They were removed, and
``make signoff`` was started again in the same checkout on the same build.

Verdicts
--------

::

    SIGNOFF PASS btb: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS btb_eco: 30 passed; not applicable: antenna, levels, faults, record

The ``record`` check wrote 15 figures of ``btb`` and 16 of
``btb_eco`` to runs/signoff.csv instead of comparing them.
``make release`` ran after the record was committed (commit ebd9ddc), in
the same checkout, and took 45 minutes::

    SIGNOFF PASS btb: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS btb_eco: 31 passed; not applicable: antenna, levels, faults

Its record check found 17 of 17 and 18 of 18 figures within 2% of
runs/signoff.csv.

Before and after
----------------

Release 1.0 figures are those of run 19 and runs/signoff.csv of runs 14 and
16 (same layouts); hold cells were counted on the 1.0 final DEF in run 21.

==================================  ==================  ==================
Figure                              1.0 (run 19)        1.1 (run 22)
==================================  ==================  ==================
hold cells                          8,628               2,067
placed cells                        58,205              51,822
cell area                           8,319.3 um2         7,839.3 um2
placed utilization                  65.7%               64.5%
SLVT share                          2.60%               2.03%
power at TT, test=workload          144.82 mW           144.51 mW
setup, func and shift, SS           +62.1 ps            +59.1 ps
hold, func and shift, FF            +8.6 ps             +5.4 ps
shift setup, SS                     +5.50 ns            +5.12 ns
static drop, VDD and VSS            1.063%, 1.055%      1.062%, 1.055%
clock skew, TT (clock report)       15.4 ps             15.2 ps
clock-pin slew, TT                  32.7 ps             32.5 ps
port register spread                5.2 ps              5.0 ps
worst data slew                     0.2149 ns           0.2296 ns
wire length                         736,193 um          734,472 um
ECO setup, SS                       +15.6 ps            +20.8 ps
ECO hold, FF                        +8.6 ps             +5.4 ps
ECO cells changed                   0                   0
ECO nets rerouted                   206                 212
ECO clock nets redrawn              3                   0
==================================  ==================  ==================

Three figures got worse:

* Hold at FF fell from +8.6 to +5.4 ps. No stage pads narrow ends any more,
  and the hold stage mends ends under 8 ps as the flow times them, with both
  corners in one session and without the clock port's driver. The worst
  sign-off end, the write data of ``u_bank[0].u_way[2]`` from
  ``u_bank[0].ms_data[186]``, read 8.1 ps there and 5.4 ps in sign-off.
* The worst data slew rose from 0.2149 to 0.2296 ns, at pin ``A1`` of
  ``_076161_``, under the 0.32 ns limit. Its driver is the ``SN`` output of
  a full adder (FAx1) in bank 0's read parity, 25 um away, and the path from
  the SRAM to ``u_bank[0].rd_good[1]`` has 135 ps of slack at SS, so repair
  left the net as it was.
* Shift setup fell from 5.50 to 5.12 ns, because the shift constraints now
  time ``scan_en`` to the clock gates' test enables.

The timing models' minimum period at TT and FF rose by about 63 ps (TT
763.1 ps, FF 738.7 ps), because at those corners the worst path now runs
from bank 3's way 2 SRAM read data through 424 ps of AO32x1 and wire to
port 0's L2 register; the SRAM views are typical only, so the path does not
speed up with the corner. Setup at TT keeps 146 ps.

Worst paths of the base, from the slack check::

    setup/func/SS   +0.0591 ns  u_port1.u_buffer.queued[1].entry[58]/QN to u_port1.lookup_ready/D
    hold/func/FF    +0.0054 ns  u_bank[0].ms_data[186]/QN to u_bank[0].u_way[2] wd_in[58]
    setup/shift/SS  +5.1198 ns  scan_en to u_bank[1].u_gate_read.u_icg/SE
    hold/shift/FF   +0.0054 ns  (the same write data)

Worst paths of the ECO revision::

    setup/func/SS   +0.0208 ns  update0_valid to u_queue.update1_ready/D
    hold/func/FF    +0.0054 ns  u_bank[0].ms_data[186]/QN to u_bank[0].u_way[2] wd_in[58]

Own checks
----------

Every own check of ``make signoff`` passed on both revisions, and each
check's bad case was rejected:

==========================  ===========================================  ============================
Own check                   ``btb``                                      ``btb_eco``
==========================  ===========================================  ============================
scan shift                  8 chains of 1,044 or 1,045 flops shift       the same
SLVT share                  1,054 of 51,822 cells, 2.03%                 the same
utilization                 placed 64.5%                                 the same
clock report, TT            registers 234.6 to 249.8 ps, skew 15.2 ps,   equal to the base's; 426
                            worst tree slew 48.7 ps                      pins moved up to 5.7 ps
views check                 within 3 ps of flat timing at SS, TT, FF     the same
stand-alone SDC             within 1 ps, 22 figures, 6 mode and corner   the same
                            pairs, scan ports included
unconstrained endpoints     0 in func and shift at SS and FF; the 1.0    0 in both modes
                            shift constraints leave 11,836
four-state runs             banks 4 and 2, after reset                   (RTL, shared)
==========================  ===========================================  ============================

Notes of the command
--------------------

The DRC deck ran on 87 of the die's 435 windows, and 111,243 markers of 13
rules that stock blocks break too were not judged. The SRAMs have typical
timing views only, so paths that touch them are estimates, and their power
is what Liberty and the specification's figures give, so the power and the
drop are estimates. The rtl check proved all but 2 of 26,955 compare points;
``u_port0.l3_hit`` and ``u_port0.l3_status[0]`` rest on 20,000 random
cycles. The mutant survivors are 95, 99 and 106 of the update queue.

Not run
-------

The two-bank build of the testbench (in CI) does not include
``test=parity``.
