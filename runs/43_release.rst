Run 43: release 1.6 sign-off
============================

Release 1.6 is commit 6478a92. A clean checkout of commit 5a8dc57, with
the project's locked folder beside it and an empty HOME, built the three
revisions with ``make final``, ``make -j 2 eco meco`` and ``make -j 3 views
eco-views meco-views`` (THREADS=4). Its metal-only stage failed on hold at
that commit (run 42), so the checkout took commit bb3a132, which built the
metal-only revision again, and then commit 6478a92, which changes the
committed views, signoff/pending and the run record of run 42 and no input
of a stage. The layouts and views equalled those of the main build folder.
It then ran, alone on the machine but for the equivalence proofs and the
metal-only bad cases of the main build folder, which used two threads::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12 THREADS=4

Verdicts
--------

::

    SIGNOFF PASS btb: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS btb_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS btb_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS btb_eco_1200: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS btb_meco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS btb_meco_1200: 30 passed; not applicable: antenna, levels, faults, record

Every revision is signed off at both grades. ``btb_meco_1200``, which
release 1.5 listed with a setup miss of 51.7 ps, gave +20.2 ps.

The own checks: 47 passed, 2 open (the geometric checks of both ECO
revisions, listed in signoff/pending), 0 failed. ``make signoff`` printed ``make signoff: OPEN, rows in signoff/pending: 2``
and exited with 0.

Figures
-------

================================  ====================  ====================  ====================
Figure                            ``btb``               ``btb_eco``           ``btb_meco``
================================  ====================  ====================  ====================
setup at SS, 1.1 GHz              +136.2 ps             +122.5 ps             +95.9 ps
setup at SS, 1.2 GHz              +60.5 ps              +46.8 ps              +20.2 ps
hold at FF, both modes            +7.7 ps               +7.7 ps               +7.7 ps
power at TT, 1.1 GHz              145.08 mW             145.09 mW             145.08 mW
power at TT, 1.2 GHz              158.17 mW             158.18 mW             158.18 mW
static drop, 1.1 GHz              1.067%, 0.949%        as the base           as the base
static drop, 1.2 GHz              1.163%, 1.035%        as the base           as the base
clock skew                        21.91 ps              21.92 ps              21.89 ps
port register spread              8.11 ps               8.10 ps               8.20 ps
clock-pin slew at TT              39.36 ps              39.36 ps              39.35 ps
SLVT share                        10.47% (5,737)        10.48% (5,740)        10.47% (5,737)
hold cells                        2,822                 2,822                 2,822
cells changed against the base    not applicable        0.34% (188 resized)   0 added, removed,
                                                                              moved or resized
worst data slew at SS             0.2117 ns             0.2117 ns             0.2389 ns
================================  ====================  ====================  ====================

The clock skew is the sign-off command's spread of the register clock
arrivals at its worst corner, SS (release 1.5: 16.24 ps at TT, run 41). The
port register spread is the worst corner's (SS; release 1.5: 5.68 ps at FF), and
the clock-pin slew is the worst register clock pin at TT (release 1.5:
35.05 ps). ``make clock-pin-slew`` gives register clock pins 11.2 to
55.8 ps at SS, clock gate pins up to 42.1 ps and SRAM clock pins up to
27.6 ps, and the clock report's worst tree pin is 46.7 ps at TT. The worst
data slew at SS is 0.2117 ns at ``u_bank[0].d_tag[18]``, under 1.2's
0.2235 ns. That of ``btb_meco`` is 0.2389 ns at input A of the used spare
``spare_15_and2``, over that figure and under the Liberty limit of 0.32 ns. Hold cells are the 2,822 instances named ``hold*`` in the final
DEF of each revision (release 1.5: 2,562).

Skew trace
----------

The sign-off skew is the spread at SS, from ``u_bank[0].ms_good[6]`` at
298.32 ps to ``u_queue.queue_entry[4].packet`` at 320.23 ps. The trace of
run 32 (``runs/scripts/32``) ran on the final DEF with the sign-off
command's SS parasitics and libraries:

=====  =====  ===============================================  =======  ======  =====  =========  ========  =========
Path   Level  Driver                                           Cell     Fanout  Sinks  Wire (um)  Out (ps)  Load (ps)
=====  =====  ===============================================  =======  ======  =====  =========  ========  =========
early  3      ``clkbuf_2_0__f_clk``                            BUFx16f  4       3166   150        114.82    116.66
early  4      ``clkbuf_leaf_0_clk``                            BUFx12f  2       859    58         141.62    142.38
early  5      ``u_bank[0].u_gate_merged.u_icg``                ICGx1    1       400    1          166.93    167.12
early  6      ``clkbuf_0__009933_``                            BUFx16f  3       400    178        197.54    205.89
early  7      ``clkbuf_2_1_0__009933_``                        BUFx4    1       11     1          238.99    239.05
early  8      ``clkbuf_3_2__f__009933_``                       BUFx4f   2       11     55         265.34    267.59
early  9      ``clkbuf_leaf_15__009933_``                      BUFx4f   8       8      34         297.97    298.32
late   3      ``clkbuf_2_2_0_clk``                             BUFx24   1       3086   70         109.92    117.05
late   4      ``clkbuf_3_5__f_clk``                            BUFx16f  4       3086   152        147.46    157.46
late   5      ``clkbuf_4_11_0_clk``                            BUFx8    1       236    1          190.25    190.44
late   6      ``clkbuf_5_8__f_clk``                            BUFx12f  4       236    43         211.12    212.26
late   7      ``clkbuf_6_12_0_clk``                            BUFx6f   1       10     0          229.43    229.47
late   8      ``clkbuf_7_14__f_clk``                           BUFx2    1       10     1          246.80    246.85
late   9      ``clkbuf_leaf_43_clk``                           BUFx3    2       10     2          269.46    269.71
late   10     ``u_queue.queue_entry[4].u_control_gate.u_icg``  ICGx1    1       5      1          294.25    294.44
late   11     ``clkbuf_0__009928_``                            BUFx16f  5       5      20         319.39    320.23
=====  =====  ===============================================  =======  ======  =====  =========  ========  =========

Both paths share the port, the root buffer and ``clkbuf_1_0_0_clk``
(levels 0 to 2). The early end is the merged-set registers of bank 0,
behind their clock gate and four levels of a 400-sink subtree. The late end
is the five control registers of queue entry 4: the tree builder reached
their clock gate through a branch of four small buffers (levels 7 to 9,
about 57 ps for 10 sinks) and put a ``BUFx16f`` behind the gate. The twelve
latest registers at SS are the control registers of queue entries 2 and 4,
a port register of update 0 and one spare flop (319.23 to 320.23 ps). The spread stays inside the tree
step's bound of 30 ps, and setup and hold include it. The trace ran as in
run 41::

    BTB_PERIOD=909.09 RELEASE=$R DEF=$R/build/btb/final/btb.def SPEF=$S/parasitics/SS.spef \
        SDC=constraints/btb_func.sdc CORNER=SS LIBS="<libraries of $S/timing/func/SS/sta.tcl>" \
        EARLY_SINK='u_bank[0].ms_good[6]$_DFF_P_/CLK' LATE_SINK='u_queue.queue_entry[4].packet$_DFFE_PP_/CLK' \
        OUT_DIR=$PWD/ss openroad -no_init -exit -threads 1 skew_trace.tcl
    python3 net_wires.py $R/build/btb/final/btb.def ss/nets.txt --out ss/wires.tsv
    python3 path_table.py ss/paths.tsv ss/wires.tsv

where ``R`` is the release checkout, ``S`` its ``build/btb/signoff/full``,
and ``nets.txt`` the first column of ``clock_nets.tsv`` without its header.

Beside the sign-off
-------------------

In the main build folder, on the same layouts: the equivalence proofs of the
synthesized, final, I/O and metal-only netlists passed (``make equiv-synth
equiv eco-equiv meco-equiv``, the metal-only netlist against the patched
RTL from a reset), ``make test-equiv-bad`` rejected its bad netlist, and
``make test-meco-bad test-meco-src-bad`` rejected their bad patches.

Not run
-------

``make release`` was not run: the sign-off of the six configurations took
about three hours, and a second run with the release bars did not fit in
this session. CI was not timed alone on the release commit before the
sign-off.
