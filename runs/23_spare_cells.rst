Spare cells in the base revision
================================

Release 1.2 places spare modules in the base layout before global
placement (``flow/spares.tcl``, section Spare cells of the specification).
This run built the base with them from commit 704dd3a and the uncommitted
changes of this record, and compared it with release 1.1, which was built
again from the same commit without the changes and gave the 1.1 layout
exactly (51,822 cells, flow setup +48.4 ps, hold +8.1 ps).

::

    THREADS=4 make final
    THREADS=4 make test-floorplan-final test-bad-case test-spare-reach scan-shift \
        vt-share utilization clock-report equiv
    signoff run signoff/btb.toml --only timing,layout,logic -j 4 --out build/signoff_spares

Modules
-------

The placement log of the final flow::

    spares: rows of 12150 um2 in the south strip, 3295 um2 between the macros, 1275 um2 in the north strip
    spares: 6 channels at x 20.47-25.87, 67.39-72.79, 114.32-119.77, 161.30-166.70, 208.22-213.62, 255.15-260.60 um
    spares: 7133 row points, 2732 of them hot, 3669 places; 5275 of 5442 registers of late-change units on row points
    spares: 42 modules reach every row point within 22.0 um, 49 also every hot point within 16.0 um
    spares: 49 modules of 14 cells, 686 cells in 88.6 um2, farthest row point 23.1 um from a module
    spares: 25 modules in the south strip, 17 between the macros, 7 in the north strip

The reach check on the final DEF::

    spare reach: 49 modules, 51728 placed cells, reach 25.0 um
    spare reach: farthest cell u_bank[2].ms_data[350]$_DFF_P_ at 21.6 um from spare_25
    spare reach: spare_33 alone reaches 693 cells, the most of any module
    test-spare-reach: removing spare_33, which alone reaches 693 cells
    spare reach: FAIL 693 cells lie beyond 25.0 um of every module

The first cover took the place that reached the most open points each
time and needed 48 modules for the reach alone. Serving first the open
point that the fewest places reach needed 39, but left pairs of modules 2
to 4 um apart once the closer reach was added. Weighing each point by one
over the number of places that reach it, as the flow now does, gives 42
for the reach alone and 49 in all, spread evenly.

Clocking the spare flops
------------------------

Three ways of clocking the spare flops were built in turn on the same
placement.

============================================  ============  ===========  ============  =============
Spare flops                                   Clock cells   Flow setup   Sign-off      Spare CLK
                                              after tree    at SS        setup, hold   slew at SS
============================================  ============  ===========  ============  =============
1.1, no spares (rebuilt)                      907           +48.4 ps     +59.1, +5.4   none
all on ``clk`` for the tree builder           996           +30.3 ps     not run       not read
all hung after the tree on the nearest leaf   950           +42.7 ps     +53.0, +6.1   124 ps
within 15 um hung, the others on ``clk``      761           +54.1 ps     +60.5, +6.8   53 ps
============================================  ============  ===========  ============  =============

With every spare flop as a sink, the tree builder added 89 clock cells,
about one for each flop, because the modules lie apart from the ungated
registers. The worst path then ran from ``u_queue.queue_entry[2].packet``
to ``u_queue.update0_ready`` at +30.3 ps, against +83.3 ps in 1.1: its
launch clock came 13.8 ps later, the common part of the two clock paths
shrank and cost 20.4 ps of pessimism credit, and the launch flop drove
20 fF unbuffered (+21 ps).

Hung on the nearest register or SRAM leaf after the tree, without a limit
on distance, eight modules of the south-east corner, where the queue's
registers are gated, shared one ``BUFx4f`` leaf (``clknet_leaf_100_clk``)
with stubs of up to 53 um, and their clock pins saw 124 ps of slew at SS
against the tree's limit of 60 ps. A first form that took leaves of clock
gates too gave some spare flops their clock over 100 ps before the
registers.

The flow keeps the third form: a spare flop within 15 um of an ungated
register or SRAM is hung on that register's leaf after the tree, and the
other 38 are sinks of the tree builder, which gives them 21 buffers of
their own. That tree has 26.2 ps of skew by the tree builder's own count,
within its bound of 30 ps, against 11.6 ps in 1.1.

Before and after
----------------

Sign-off figures of ``--only timing,layout,logic``, against release 1.1
(run 22)::

    SIGNOFF PARTIAL btb (not signed off): 19 passed; not applicable: frozen, antenna;
        not run: lock, design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults, record

==================================  ==================  ==================
Figure                              1.1 (run 22)        1.2 (this run)
==================================  ==================  ==================
spare modules, cells                none                49, 686
placed cells                        51,822              52,414
hold cells (``hold*``)              2,067               2,348
cell area                           7,839.3 um2         7,886.2 um2
placed utilization                  64.5%               64.6%
SLVT share                          2.03%               2.12%
power at TT, test=workload          144.51 mW           144.53 mW
setup, func and shift, SS           +59.1 ps            +60.5 ps
hold, func and shift, FF            +5.4 ps             +6.8 ps
shift setup, SS                     +5.12 ns            +5.22 ns
static drop, VDD and VSS            1.062%, 1.055%      1.063%, 1.040%
clock skew, TT (clock report)       15.2 ps             29.2 ps
clock-pin slew, TT                  32.5 ps             34.8 ps
port register spread, TT            5.0 ps              12.8 ps
worst data slew                     0.2296 ns           0.2235 ns
wire length                         734,472 um          729,529 um
die                                 281.232 x 142.02    281.232 x 142.02
==================================  ==================  ==================

The worst setup path in sign-off now runs in bank 0's merge engine, from
``u_bank[0].rd_data[166]`` to ``u_bank[0].ms_data[164]``, and the worst
hold end is ``u_bank[3].rd_tag[5]`` from ``u_bank[3].d_tag[5]``. The spare
cells draw 0.137 mW at TT on the workload, nearly all
in the flops' clock pins, and the 21 clock buffers that serve spare flops
alone 0.058 mW (``power/instances.tsv`` of the sign-off run). The gates and
ties draw 0.6 uW of leakage.

The clock skew and the port register spread got worse. By the flow's
extraction the earliest and latest registers are not spare flops (283.1
and 318.6 ps at SS, the spare flops 283.6 to 314.6 ps), so the cause is the
tree that the tree builder made with the 38 spare flops among its sinks,
not the hung flops' wires. The port registers stay 12.8 ps from the mean
arrival at TT and 17.8 ps at SS, inside the 30 ps window of the port
budgets, and sign-off's clocks check passes.

Own checks
----------

- ``make test-floorplan-final``: every item passes, with
  ``spares.modules`` (49 modules), ``spares.chains`` and ``spares.clock``
  (98 spare flops); ``make test-bad-case`` fails every expected item of the
  four cases.
- ``make scan-shift``: eight chains of 1,057 flops trace and shift.
- ``make equiv``: the final netlist proved equivalent to the RTL with
  ``scan_en`` held low. Sign-off's equiv and rtl checks also pass with the
  spare cells, and signoff/btb.toml needed no entry for them.
- ``make vt-share``: 1,110 SLVT of 52,414 cells, 2.12%.

Not run
-------

The whole sign-off, DRC and LVS, the views and their checks, the ECO
revision ``btb_eco`` on this base and CI were not run. The port register
spread for 1.1 is taken from run 22, whose corner for it is not stated
there.
