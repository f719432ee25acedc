Run 32: clock skew of release 1.3 traced to its sinks
=====================================================

The sign-off of release 1.3 (run 28) gives a clock skew of 18.1 ps, against
16.7 ps for release 1.1, and the project's clock report gives 16.5 ps at TT.
The sign-off figure is the spread of the register clock arrivals at SS in
the functional mode (the shift mode gives the same). Each arrival is the
midpoint of the early and the late arrival under the derates of the
constraints, and the SRAM clock pins are left out. It is not a pair of
launch and capture pins on one timing path. At TT the same spread is
16.0 ps and at FF 16.1 ps, from the command's own timing tables of run 28.

===========  ============================================  ========
End          Register clock pin                            SS
===========  ============================================  ========
earliest     ``u_queue.queue_entry[4].addr[24]$_DFF_P_``   291.9 ps
latest       ``u_bank[2].rd_repeat[1]$_DFF_P_``            310.0 ps
===========  ============================================  ========

Trace
-----

Both paths were traced on the final DEF of release 1.3 with the SPEF, the
SS libraries and the functional constraints that the sign-off read. The
trace gives both arrivals to 0.01 ps of the command's figures. The two
paths share the root buffer and ``clkbuf_1_0_0_clk`` (65.2 ps at its output)
and part on its net. Arrivals are the midpoints at the driver's output and
at the next load's input, and every wire is the routed length on the layer:

=====  =====  ===============================================  =======  ======  =====  =========  ===============================  ====  ========  =========
Path   Level  Driver                                           Cell     Fanout  Sinks  Wire (um)  Layers (um)                      Rule  Out (ps)  Load (ps)
=====  =====  ===============================================  =======  ======  =====  =========  ===============================  ====  ========  =========
early  0      ``clk``                                          port     1       8476   2          M3 2 M4 1                        tree  -         3.67
early  1      ``clkbuf_0_clk``                                 BUFx16f  1       8476   89         M5 1 M6 22 M7 66                 tree  26.19     36.04
early  2      ``clkbuf_1_0_0_clk``                             BUFx12f  2       8476   116        M5 2 M6 85 M7 28                 tree  65.20     69.91
early  3      ``clkbuf_2_0__f_clk``                            BUFx24   3       4098   148        M6 67 M7 81                      tree  104.80    112.89
early  4      ``clkbuf_3_1__f_clk``                            BUFx16f  7       2770   134        M4 1 M5 4 M6 90 M7 39            tree  145.72    150.72
early  5      ``clkbuf_leaf_6_clk``                            BUFx12f  3       924    5          M2 2 M3 2 M4 1                   tree  174.44    174.75
early  6      ``clkbuf_leaf_15_clk``                           BUFx16f  9       756    10         M2 1 M3 3 M4 5 M5 2              tree  200.06    201.14
early  7      ``u_queue.queue_entry[4].u_payload_gate.u_icg``  ICGx1    1       84     1          M3 1                             tree  225.94    226.14
early  8      ``clkbuf_0__009912_``                            BUFx16f  7       84     123        M4 1 M5 4 M6 78 M7 39            tree  256.82    259.53
early  9      ``clkbuf_leaf_3__009912_``                       BUFx4f   8       8      38         M3 6 M4 14 M5 18                 leaf  290.92    291.93
late   0      ``clk``                                          port     1       8476   2          M3 2 M4 1                        tree  -         3.67
late   1      ``clkbuf_0_clk``                                 BUFx16f  1       8476   89         M5 1 M6 22 M7 66                 tree  26.19     36.04
late   2      ``clkbuf_1_0_0_clk``                             BUFx12f  2       8476   116        M5 2 M6 85 M7 28                 tree  65.20     72.47
late   3      ``clkbuf_2_1__f_clk``                            BUFx24   5       4378   162        M4 1 M5 3 M6 78 M7 80            tree  108.65    117.70
late   4      ``clkbuf_leaf_1_clk``                            BUFx6f   1       459    1                                           tree  141.21    141.38
late   5      ``u_bank[2].u_gate_read.u_icg``                  ICGx1    1       459    1          M3 1                             tree  164.74    164.98
late   6      ``clkbuf_0__009939_``                            BUFx16f  2       459    107        M4 1 M5 7 M6 30 M7 69            tree  193.33    197.80
late   7      ``clkbuf_2_0_0__009939_``                        BUFx24   3       208    122        M4 1 M6 99 M7 22                 tree  229.37    237.71
late   8      ``clkbuf_3_0__f__009939_``                       BUFx6f   3       28     83         M4 28 M5 17 M6 37 M7 2           tree  271.52    276.29
late   9      ``clkbuf_leaf_0__009939_``                       BUFx6f   6       6      53         M2 2 M3 2 M4 12 M5 5 M6 29 M7 4  leaf  307.52    309.98
=====  =====  ===============================================  =======  ======  =====  =========  ===============================  ====  ========  =========

Both paths hold seven cells after they part. The early path passes four
more buffers of the main tree to the payload gate of queue entry 4, which
the edge reaches at 201 ps, and two buffers behind it. The late path
reaches the read gate of bank 2 after two buffers (141 ps) and runs four
levels behind the gate, on 107, 122, 83 and 53 um of wire. After the parting
the late path has 36.8 ps of net delay against 23.1 ps and 208.0 ps of cell
delay against 203.6 ps, and a BUFx6f drives its 83 um branch. Neither path
has a spare flop, an SRAM or a rebuffered trunk. Both leaves carry the
double-spacing rule, and neither detours (the late leaf has 53 um of wire
in a 50.5 um box).

Cause
-----

The read gate of bank 2 clocks 459 registers. Most of them lie east of
x = 120 um around the gate (164.6, 96.4 um), but 12 lie up to 107 um west of
it, next to the logic that they feed (``rd_entry[0..3]`` at x = 59 um).
The gated branch reaches them through its own four levels, and the leaf
that ends it (``clkbuf_leaf_0__009939_``, six registers over 42 um) is the
latest of the design. The read and merged gates of bank 3 and the merged
gate of bank 2 have the same shape, with a few registers 120 to 180 um west
of the centre of the rest, and their registers make up the late end of
every route of the 1.3 tree below.

The tree builder leaves this spread in the tree as built. Timed on the
tree step's database with the step's own estimate, the registers lie
10.7 ps apart at SS, and ``u_bank[2].rd_repeat[1]`` is already the latest
(309.7 ps), so the builder passes it under its bound of 30 ps (CTS-0912).
Routing then moves the early end. The payload branch of queue entry 4,
routed mostly on M6 and M7, arrives earlier than estimated, and
``u_queue.queue_entry[4].addr[24]`` moves from 299.5 to 291.9 ps while
the late register moves by +0.3 ps. Of the 18.1 ps, 10.2 ps between the two
registers were built into the tree and 7.8 ps came with routing.

Gate copies
-----------

The tree builder can copy integrated clock gates (an option of its own, given
through ``CTS_ARGS`` in ``tools/tools.mk``),
which could give the stray registers a gate of their own on the main tree.
The flow bars every ``ICG*`` cell, so the option alone changes nothing: the
tree and the hold-stage DEF came out equal to the release's. Two more
builds of the 1.3 placement freed the gates while the tree was built, each
from the tree step through the hold stage with four threads:

=========================================  ======  ==============  =================  ========  ==============
Tree step                                  Copies  Tree skew, SS   Register latency   Setup     Skew at TT
                                                   (builder)       at SS (tree step)  (flow)    (clock report)
=========================================  ======  ==============  =================  ========  ==============
as released                                0       10.6 ps         321.9 to 332.6 ps  +62.7 ps  16.5 ps
every gate free (SLVT gates as well)       264     17.2 ps         260.9 to 279.0 ps  not run   not run
read and merged gates of banks 2 and 3     10      13.1 ps         334.9 to 348.7 ps  +52.3 ps  15.0 ps, FAIL
free, LVT only
=========================================  ======  ==============  =================  ========  ==============

The first of the two freed the SLVT gates as well, which the flow never
allows. The tree step stopped on its own check (137 SLVT clock cells). The
second held the other 69 gates with ``set_dont_touch`` and freed only the
LVT gates. It made one copy of the read gates of banks 2 and 3 and eight of
the merged gate of bank 3. Its skew at TT fell by 1.5 ps, three times the
spread of the routing below, and the two registers traced above now lie
5.4 ps apart (250.1 and 255.5 ps). The ends moved elsewhere
(``u_config.seed_q[3]`` earliest, ``u_queue.packet_operand[5]`` latest). It
cost 10 ps of mean insertion delay (252.2 against 242.2 ps at TT), 10.4 ps
of flow setup, and ten more clock gates in the netlist. One clock pin of the
tree, ``clkbuf_2_0_0__009897_/A``, reached 60.3 ps of slew at TT, so the
clock report fails it against its 60 ps limit.

The sign-off command's clock check (``--only clocks -j 4``) ran once, on the
final DEF of the gate copy trial. It passed all 10 items:

===========================================  ============  ===========
Figure                                       1.3 (run 28)  Gate copies
===========================================  ============  ===========
clock skew (SS)                              18.1 ps       16.3 ps
register spread at TT                        16.0 ps       14.2 ps
register spread at FF                        16.1 ps       16.1 ps
mean register arrival at SS                  299.4 ps      311.9 ps
port register spread, worst corner           5.3 ps (SS)   5.8 ps (FF)
worst register clock-pin slew at TT          32.7 ps       34.6 ps
===========================================  ============  ===========

At SS the copies bring the traced pair to 309.2 and 317.2 ps, and the new
ends are ``u_queue.queue_entry[5].addr[34]`` and
``u_queue.packet_operand[5]``. The check judges register clock pins alone,
so it does not see the 60.3 ps at the buffer input that the clock report
fails.

No change of the tree step is proposed on these results. The copies take
1.8 ps off the sign-off skew, but they add 12.5 ps of mean latency at SS,
cost 10.4 ps of setup, leave one tree slew over the clock report's limit,
and change the netlist that the equivalence check and both ECO revisions
start from. The stray registers come from the placement, which is where a
fix would start.

Spread of the routing
---------------------

The router gives the same route at any thread count. The 1.3 tree routed
with three and four threads gave hold-stage DEFs equal byte for byte to the
release's, so thread counts are no source of spread. Seeds of the detailed
router (``-or_seed``, a trial setting of the route step) give other routes
of the same global route and cells:

=======================  ===========  ==============  =========================================
Route of the 1.3 tree    Setup, flow  Skew at TT      Latest register at TT
=======================  ===========  ==============  =========================================
as released (seed 0)     +62.7 ps     16.51 ps        ``u_bank[3].rd_set[7]`` 250.7 ps
three threads            +62.7 ps     16.51 ps        ``u_bank[3].rd_set[7]`` 250.7 ps
seed 1                   +62.8 ps     16.85 ps        ``u_bank[3].rd_set[7]`` 251.2 ps
seed 2                   +63.7 ps     16.34 ps        ``u_bank[2].rd_repeat[1]`` 250.6 ps
=======================  ===========  ==============  =========================================

The detailed router moves the skew by 0.5 ps. That is far below the 5.2 ps
between the clock rules of run 27, whose builds also differed in their
global routes.

The trace is made by ``runs/scripts/32/skew_trace.tcl`` (levels, sinks and
clock nets), ``runs/scripts/32/net_wires.py`` (routed wire by layer from
the DEF), ``runs/scripts/32/path_table.py`` (the table of the two paths),
``runs/scripts/32/tree_estimate.tcl`` (the builder's estimate on the tree
step's database) and ``runs/scripts/32/spread_table.py`` (skew and ends of
the clock reports). ``R`` is the 1.3 checkout and ``S`` its sign-off
folder, ``build/btb/signoff/full``::

    RELEASE=$R DEF=$R/build/btb/final/btb.def SPEF=$S/parasitics/SS.spef \
        SDC=constraints/btb_func.sdc CORNER=SS LIBS="<libraries of $S/timing/func/SS/sta.tcl>" \
        EARLY_SINK='u_queue.queue_entry[4].addr[24]$_DFF_P_/CLK' \
        LATE_SINK='u_bank[2].rd_repeat[1]$_DFF_P_/CLK' OUT_DIR=$PWD/trace \
        openroad -no_init -exit -threads 1 skew_trace.tcl
    python3 net_wires.py $R/build/btb/final/btb.def trace/nets.txt --out trace/wires.tsv
    python3 path_table.py trace/paths.tsv trace/wires.tsv
    RELEASE=$R DB=$R/build/btb/cts/btb.odb SDC=constraints/btb_func.sdc \
        EARLY_SINK=... LATE_SINK=... $LAYOUT_RUN tree_estimate.tcl

where ``$LAYOUT_RUN`` is the layout tool's command line of ``tools/tools.mk``.

Each build copied the 1.3 tree (or placement) into a folder of its own and
ran, for example::

    ROUTE_SEED=1 make BUILD=build/seed1 THREADS=4 -o build/seed1/cts/btb.odb hold-fix clock-report
    make BUILD=build/copies THREADS=4 CTS_ARGS="-max_skew 30 <the gate copy option>" \
        -o build/copies/place/btb.odb hold-fix clock-report

Not checked
-----------

Only the SS corner was traced. The sign-off command ran once, on the gate
copy trial; every other layout was measured by the clock report at TT.
The spread covers the detailed router alone, because a new global route
changes the repair on the global routes as well. Neither the ECO revisions
nor the equivalence check were run on a trial tree, and no change of the
placement of the stray registers was tried. The seed setting of the route
step and the freed gates of the tree step were trial edits and are not in
the flow.
