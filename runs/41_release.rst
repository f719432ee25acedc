Run 41: release 1.5 sign-off
============================

Release 1.5 is commit 8ae4f0d. A clean checkout of it, with the project's
locked folder beside it and an empty HOME, built the three revisions with
``make final``, ``make -j 2 eco meco`` and ``make -j 3 views eco-views
meco-views`` (THREADS=4) and then ran, alone on the machine::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12 THREADS=4

A first start on commit c0fe226 was stopped after 20 minutes, because its
signoff/pending held the two geometric rows with each other's counts and
the own check of ``btb_eco`` would have failed on that. Commit 8ae4f0d
changes only signoff/pending, and the layouts and views built from it
equalled the committed views and those of run 38.

Verdicts
--------

::

    SIGNOFF PASS btb: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS btb_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS btb_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS btb_eco_1200: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF FAIL btb_meco (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record
    SIGNOFF FAIL btb_meco_1200 (not signed off): 28 passed; failed: electrical; open: slack; not applicable: antenna, levels, faults, record

``btb_meco`` fails the slew limit of the kit's Liberty at SS on four pins
of its new nets::

    fail slew/func/SS: 4 pins over; worst spare_42_flop0/D 0.394 ns (at most 0.32), spare_17_oa21/A2 0.3601 ns (at most 0.32)

The metal-only stage of this release places a port off flop beside the
gates that it drives, so its data input comes over a long wire from an
``AO22x1`` spare among the configuration logic, and the stage itself
reports slew violations but does not fail on them. Run 38's slack checks
did not include the electrical check, so the fault was first seen here.
Every other check of ``btb_meco`` passed, setup +24.0 ps and hold +7.7 ps
among them.

The own checks: 46 passed, 2 open (the geometric checks of both ECO
revisions, listed in signoff/pending), 0 failed. The bad case of the
metal-only equivalence proof took 1,056 s. ``make signoff`` exited with a failing status, because the sign-off command failed ``btb_meco`` and ``btb_meco_1200``.

Figures
-------

================================  ====================  ====================  ====================
Figure                            ``btb``               ``btb_eco``           ``btb_meco``
================================  ====================  ====================  ====================
setup at SS, 1.1 GHz              +123.0 ps             +118.7 ps             +24.0 ps
setup at SS, 1.2 GHz              +47.3 ps              +42.9 ps              -51.7 ps (listed)
hold at FF, both modes            +7.7 ps               +7.7 ps               +7.7 ps
power at TT, 1.1 GHz              145.19 mW             145.20 mW             145.19 mW
power at TT, 1.2 GHz              158.29 mW             158.31 mW             158.30 mW (not offered)
static drop, 1.1 GHz              1.070%, 0.987%        as the base           as the base
static drop, 1.2 GHz              1.167%, 1.076%        as the base           as the base
clock skew                        16.24 ps              16.25 ps              16.24 ps
port register spread              5.68 ps               5.67 ps               5.67 ps
clock-pin slew at TT              35.05 ps              35.05 ps              35.05 ps
SLVT share                        10.79% (5,853)        10.83% (5,870)        10.79% (5,853)
hold cells                        2,562                 2,562                 2,562
cells changed against the base    not applicable        0.33% (176 resized,   0 added, removed,
                                                        2 moved)              moved or resized
worst data slew at SS             0.2471 ns             0.2471 ns             0.394 ns (fails)
================================  ====================  ====================  ====================

The clock skew is the sign-off command's spread of the register clock
arrivals, at its worst corner (TT); the release 1.4 figure was 20.4 ps
(run 36). The clock report of the flow gives 16.7 ps at TT (1.4: 17.9 ps).
The port register spread is the worst corner's (FF; 1.4: 7.0 ps), and the
clock-pin slew is the worst register clock pin at TT (1.4: 34.9 ps).
Register, gate and SRAM clock pins stay under 49.4 ps at SS (``make
clock-pin-slew``), and the clock report's worst tree pin is 44.9 ps at TT.

Each revision against its base: the clock structure of both is unchanged
word for word, their skew and port register spread lie within 0.01 ps of
the base's, every clock pin moves at most 0.466 ps (``btb_eco``, budget
1.0 ps) and 0.234 ps (``btb_meco``, budget 0.5 ps) at one and at twice the
coupling, the I/O revision's SLVT share rises by its own 17 resized cells,
neither adds a hold cell, and power stays within 0.01 mW of the base's.

The base timed with the I/O revision's budgets at 1.2 GHz (``make
eco-budget-trial``, run 38) keeps every port group positive, the update
inputs of port 0 lowest at +40.9 ps.

Worst data slew
---------------

The base's worst data slew at SS is 0.2471 ns, over release 1.2's
0.2235 ns and 1.4's 0.2164 ns. It is a full adder of bank 1's set hash
(``FAx1``) that drives 23 um of wire to ``u_bank[1].d_set[2]``. The path has
293 ps of setup slack at 1.1 GHz, so the setup repair leaves it, and the
slew stays under the Liberty limit of 0.32 ns, so the electrical repair
leaves it too.

Skew trace
----------

The sign-off skew is the spread at TT, from ``u_bank[0].ms_data[212]`` at
232.00 ps to ``spare_48_flop1`` at 248.24 ps. ``runs/scripts/32`` traced both
clock paths on the final DEF with the sign-off command's TT parasitics and
libraries, and gives both arrivals to 0.01 ps:

=====  =====  =================================  =======  ======  =====  =========  ========  =========
Path   Level  Driver                             Cell     Fanout  Sinks  Wire (um)  Out (ps)  Load (ps)
=====  =====  =================================  =======  ======  =====  =========  ========  =========
early  3      ``clkbuf_2_0__f_clk``              BUFx12f  3       4795   125        81.35     87.89
early  4      ``clkbuf_leaf_0_clk``              BUFx12f  4       1266   134        108.56    111.06
early  5      ``clkbuf_leaf_2_clk``              BUFx4    1       400    1          134.44    134.61
early  6      ``u_bank[0].u_gate_merged.u_icg``  ICGx1    1       400    1          151.30    151.50
early  7      ``clkbuf_0__009933_``              BUFx16f  4       400    153        172.81    179.11
early  8      ``clkbuf_2_2__f__009933_``         BUFx12f  6       128    135        200.71    207.27
early  9      ``clkbuf_leaf_16__009933_``        BUFx6f   26      26     24         231.71    232.00
late   3      ``clkbuf_2_1_0_clk``               BUFx24   2       3687   115        92.84     98.81
late   4      ``clkbuf_3_2__f_clk``              BUFx12f  3       1138   79         117.62    121.08
late   5      ``clkbuf_leaf_4_clk``              BUFx16f  2       735    56         140.10    142.58
late   6      ``clkbuf_5_6_0_clk``               BUFx12f  5       276    44         159.32    160.43
late   7      ``clkbuf_6_27_0_clk``              BUFx5    1       64     0          177.74    177.79
late   8      ``clkbuf_7_9_0_clk``               BUFx3    1       64     0          190.44    190.53
late   9      ``clkbuf_8_12__f_clk``             BUFx6f   1       64     2          202.73    203.03
late   10     ``clkbuf_leaf_41_clk``             BUFx12f  8       64     63         218.38    219.85
late   11     ``clkbuf_leaf_131_clk``            BUFx3    14      14     30         244.33    248.24
=====  =====  =================================  =======  ======  =====  =========  ========  =========

Both paths share the port, the root buffer and ``clkbuf_1_0_0_clk``
(levels 0 to 2). The late end is the leaf ``clkbuf_leaf_131_clk``, a BUFx3
at the end of an ungated branch that the tree builder lengthened with three
delay buffers. The tree step hung eight spare flops on it (run 38), so it
drives 14 pins where it drove 6, and those eight spare flops are the eight
latest pins of the design (247.93 to 248.24 ps), against 244.66 to 245.17 ps
for its own registers. Without the hung flops the spread would end about
3 ps earlier. At SS the ends are ``u_queue.queue_entry[15].addr[2]``
(313.01 ps) and ``spare_38_flop0`` (327.35 ps), which the tree step hung on
``clkbuf_leaf_124_clk`` the same way. The trace ran as in run 32::

    BTB_PERIOD=833.33 RELEASE=$R DEF=$R/build/btb/final/btb.def SPEF=$S/parasitics/TT.spef \
        SDC=constraints/btb_func.sdc CORNER=TT LIBS="<libraries of $S/timing/func/TT/sta.tcl>" \
        EARLY_SINK='u_bank[0].ms_data[212]$_DFF_P_/CLK' LATE_SINK='spare_48_flop1/CLK' \
        OUT_DIR=$PWD/tt openroad -no_init -exit -threads 1 skew_trace.tcl
    python3 net_wires.py $R/build/btb/final/btb.def tt/nets.txt --out tt/wires.tsv
    python3 path_table.py tt/paths.tsv tt/wires.tsv

where ``R`` is the release checkout, ``S`` its ``build/btb/signoff/full``, and
``nets.txt`` the first column of ``clock_nets.tsv``.

Not run
-------

``make release`` was not run: the record of this run was committed, but the
release bars would fail ``btb_meco`` on its slew, and no time was left for a
second sign-off in this session. CI was not timed alone on the release
commit before the sign-off.
