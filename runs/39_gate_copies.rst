Run 39: clock gate copies by region
===================================

The 1.5 base of Robin-BTB is built at 1.2 GHz, and run 38 left it with
+37.6 ps of setup at SS after detailed routing. Its 73 clock gates
(``ICGx1``) each drive up to 459 registers, and in this placement many
gates sit far from most of their registers. The tree step can now give a
gate one copy for each far group of its registers before the tree is
built. This run built the tree step and the routing of the run 38
placement with the copies and compared them with the run 38 base.

Spread of the gated registers
-----------------------------

``runs/scripts/39/gate_spread.tcl`` measured every gate's clock pins on the
placed database. Distances are Manhattan, from the median point of the
gate's clock pins. 39 of the 73 gates have no pin beyond 60 um, and the
others are:

========================================  =========  ============  ===============  ===============
Gate                                      Registers  Beyond 60 um  Farthest         Gate to median
========================================  =========  ============  ===============  ===============
``u_bank[0].u_gate_dispatch.u_icg``       76         37            136.5 um         114.7 um
``u_bank[0].u_gate_merged.u_icg``         400        78            229.7 um         188.1 um
``u_bank[0].u_gate_read.u_icg``           459        93            224.6 um         196.0 um
``u_bank[1].u_gate_dispatch.u_icg``       76         6             115.4 um         84.3 um
``u_bank[1].u_gate_merged.u_icg``         400        206           222.8 um         82.4 um
``u_bank[1].u_gate_read.u_icg``           459        184           204.9 um         162.2 um
``u_bank[2].u_gate_dispatch.u_icg``       76         4             75.7 um          50.7 um
``u_bank[2].u_gate_merged.u_icg``         400        178           163.0 um         107.9 um
``u_bank[2].u_gate_read.u_icg``           459        258           155.6 um         125.6 um
``u_bank[3].u_gate_dispatch.u_icg``       76         2             60.8 um          54.6 um
``u_bank[3].u_gate_merged.u_icg``         400        105           95.9 um          46.5 um
``u_bank[3].u_gate_read.u_icg``           459        149           100.4 um         36.8 um
``u_port0.u_l2_data_gate.u_icg``          380        46            81.2 um          32.3 um
``u_port1.u_l2_data_gate.u_icg``          380        15            74.0 um          63.7 um
present gates of the four dispatch slots  98 each    14 to 21      72.5 to 78.8 um  31.3 to 51.8 um
payload gates of the 16 queue entries     84 each    7 to 16       65.8 to 77.4 um  55.1 to 73.6 um
========================================  =========  ============  ===============  ===============

The bank gates are placed at x = 117 to 255 um and y = 25 to 42 um, up to
196 um from the median of their registers. In the 1.3 layout, run 32 found
12 registers of the read gate of bank 2 up to 107 um west of the gate. In
this placement 258 of its 459 registers lie beyond 60 um of their median.

Ends of the tree
----------------

The full skew trace of run 32, on the final DEF with the sign-off's
parasitics, was not run, because the base's sign-off comes later. The ends
below are the earliest and the latest register of the flow's clock report
at TT on the routed DEF of run 38. Their clock paths were then reported at
SS with the route stage's own parasitics
(``runs/scripts/39/clock_paths.tcl``). Arrivals are those of the capture
clock in the setup report, from the clock edge. Levels are the buffers
between the clock port and the gate:

=====  ==========================================  ============================================  ======  =========  ============================  ========
End    Register                                    Gate                                          Levels  Gate out   Behind the gate               At pin
=====  ==========================================  ============================================  ======  =========  ============================  ========
early  ``u_bank[0].ms_data[212]``                  ``u_bank[0].u_gate_merged.u_icg``             5       185.6 ps   BUFx16f (4), BUFx12f (6),     287.7 ps
                                                                                                                    BUFx6f (26)
late   ``u_port0.u_buffer.queued[4].entry[42]``    ``u_port0.u_buffer.queued[4].u_gate.u_icg``   8       244.4 ps   BUFx2 (6), BUFx4f (17)        317.8 ps
=====  ==========================================  ============================================  ======  =========  ============================  ========

The fanout of each buffer is in parentheses. At TT the clock report puts
the two at 248.3 and 274.4 ps, a skew of 26.0 ps.

Cause
-----

The late end does not come from a spread gate. The payload gate of
``queued[4]`` in port 0 drives 59 registers that all lie within 18.1 um of
their median, but the main tree reaches it through eight buffers, and the
tree builder put a BUFx2 with six loads and a BUFx4f with 17 loads behind it,
73.4 ps from the gate's output to the register. The early end lies behind
the merged gate of bank 0, whose registers reach 229.7 um from their
median. The tree builder put three levels of buffers behind that gate and
four behind the read gate of bank 0, whose registers are spread as far.
Every spread gate costs a tree of its own of that depth.

Gate copies
-----------

``flow/gate_copies.tcl`` runs in the tree step before the tree is built
when ``gate_copies`` is set in ``flow/config.tcl``. For each gate it
collects the clock pins behind the gate, through any buffers (there were
none at this stage). Pins within 60 um (Manhattan) of their median point
stay on the gate. The others are grouped in turn around the far pin
nearest the median of the pins still left, each group taking every pin
within 60 um. Each group of eight pins or more gets a copy of the gate with
the same master and the same ``CLK``, ``ENA`` and ``SE`` nets, placed at the
group's centre, and its clock pins move to the copy's output. Smaller
groups stay on the gate. The script then legalizes the copies with
``detailed_placement``, which moved none by more than 3.6 um.

The copies' ``SE`` pins join the scan_en leaf of their gate, and the tree
step then moves every enable pin that lies over 40 um from its leaf to the
nearest leaf, as for any gate that the tree builder moves. The leaf nets
are dont_touch from placement on, so the script frees the gate's nets while
the copies join them and holds them again afterwards. The tree step
reported::

    gate copies: u_bank\[2\].u_gate_read.u_icg -> u_bank\[2\].u_gate_read.u_icg_copy1, 171 of 459 registers, 69.0 um from the main group
    gate copies: u_bank\[2\].u_gate_read.u_icg -> u_bank\[2\].u_gate_read.u_icg_copy2, 72 of 459 registers, 68.0 um from the main group
    gate copies: u_bank\[2\].u_gate_read.u_icg -> u_bank\[2\].u_gate_read.u_icg_copy3, 11 of 459 registers, 61.6 um from the main group
    gate copies: 42 copies of 73 gates, 1527 clock pins moved
    cts: 310 scan_en leaves, 71 enable pins moved to a nearer leaf
    cts: scan_en tree of 420 buffers, 0 changed, 0 other loads

In all, 28 gates got 42 copies:

=================================================================  ======  ==========  ================================
Gates                                                              Copies  Pins moved  Group centre from the main group
=================================================================  ======  ==========  ================================
read and merged gates of banks 0 to 3, dispatch gate of bank 0     23      1,251       58.3 to 122.2 um
L2 data gates of ports 0 and 1                                     2       61          67.3 and 69.3 um
present gates of the four dispatch slots                           4       69          65.3 to 70.5 um
payload gates of queue entries 0, 1, 3 to 7, 9 to 11 and 13 to 15  13      146         60.8 to 66.2 um
=================================================================  ======  ==========  ================================

The base moved 36 enable pins to a nearer leaf, and the copies raise that to
71. The spare modules and the scan_en tree are unchanged at the tree and route
stages.

Results
-------

Both builds read the same placement. The figures of the base are those of
run 38 (tree step and route logs). The clock report, the floorplan check
and the path classes of the base were run in this run on run 38's routed
layout:

=============================================  ====================  ====================
Figure                                         Base (run 38)         Gate copies
=============================================  ====================  ====================
clock gates                                    73                    115
clock cells of the tree step, gates included   1,006                 871
tree wire (builder's estimate)                 27,984 um             26,268 um
register latency at SS (builder's estimate)    326.2 to 336.4 ps     322.3 to 333.2 ps
skew at SS (builder's estimate)                10.2 ps               10.9 ps
register latency at SS, tree step              342.5 to 353.2 ps     337.8 to 349.8 ps
setup and hold, tree step after repair         +8.7 and +6.2 ps      +8.2 and +6.9 ps
ENA pins over the slew limit, tree step        0                     7 (up to 538 ps)
setup on the global routes                     -54.1 ps              -38.3 ps
setup and hold after repair on them            +27.5 and +3.0 ps     +43.6 and +2.7 ps
setup after detailed routing (SS)              **+37.6 ps**          **+53.0 ps**
hold after detailed routing (FF)               +0.6 ps               -0.9 ps
cells after routing                            54,647                54,110
register insertion delay at TT, routed         248.3 to 274.4 ps     247.6 to 263.8 ps
skew at TT, routed                             26.0 ps               16.2 ps
worst clock slew at TT, routed                 44.9 ps               48.0 ps
=============================================  ====================  ====================

The route stage reported::

    route: global route setup -38.3 ps, tns -123.1 ps, hold -2.2 ps
    route: repaired global route setup 43.6 ps, tns 0.0 ps, hold 2.7 ps
    route: 0 router DRC violations
    route: detailed route setup 53.0 ps, tns 0.0 ps, hold -0.9 ps

The worst setup path of each class on the routed layouts, at SS with the
route stage's parasitics and the layout constraints (``flow/path_classes.tcl``):

===============  =========  ===========  =====================================================================
Class            Base       Gate copies  Worst path with the copies
===============  =========  ===========  =====================================================================
input ports      +37.8 ps   +69.2 ps     ``flush_valid`` to ``u_port0.u_buffer.occupied[1]``
output ports     +85.1 ps   +84.9 ps     ``u_queue.update1_ready`` to ``update1_ready``
from macros      +84.6 ps   +106.7 ps    ``u_bank[2].u_target`` SRAM to ``u_bank[2].rd_good[7]``
to macros        +57.5 ps   +55.9 ps     ``u_bank[3].ms_data[222]`` to ``u_bank[3].u_way[3]`` SRAM
gate enables     +56.5 ps   +70.9 ps     ``u_queue.age_column[3]`` to the first copy of the present gate
                                         of bank dispatch slot 0
slot select      +90.3 ps   +93.8 ps     ``u_port1.l3_addr[7]`` to ``u_port1.u_buffer.queued[3]``
lookup pipeline  +101.3 ps  +133.3 ps    ``u_port0.l0_addr[39]`` to ``u_port1.l1_status[1]``
merge loop       +59.7 ps   +61.4 ps     ``u_bank[2].rd_data[147]`` to ``u_bank[2].ms_data[197]``
update queue     +43.3 ps   +61.6 ps     ``u_queue.age_column[3]`` to ``u_queue.bank_dispatch[0].target[25]``
configuration    +222.3 ps  +202.1 ps    ``rst_q`` to ``u_config.way_disable_q[1]``
===============  =========  ===========  =====================================================================

The copies leave 15.4 ps more setup after detailed routing, 135 clock
cells fewer, 1,716 um less tree wire and 9.8 ps less skew at TT. Little of
the setup gain can be traced to the copies themselves:

- The worst path of the base runs from the input ``update1_target[26]``
  to ``u_queue.port1_target[26]``, a register on the main tree, through
  three hold cells. With the copies that register's clock arrives 3.5 ps
  earlier at SS, the path carries two hold cells, and it keeps
  +91.6 ps.
- The worst path with the copies, +53.0 ps, runs from
  ``u_port1.l3_valid`` to ``u_port1.ack_slot``, which no class of the
  table covers. It kept +152.5 ps in the base. Both registers are on the
  main tree, and the worst path now runs through another branch of the
  same logic cone, 63.1 ps longer than the base's.
- The late end of the base's skew, ``queued[4]`` of port 0, sits behind a
  gate that got no copy. With the copies the tree builder put one BUFx16f
  behind that gate for all 59 registers, and the register arrives at
  295.5 ps at SS against 317.8 ps.
- The update queue class gained 18.3 ps. Its worst path now ends behind
  the first copy of the present gate of dispatch slot 0, whose one buffer
  reaches its 18 registers 27.7 ps after the copy, against 84.4 ps behind
  the present gate of slot 1 in the base. The capture clocks of the two
  worst paths differ by 2.6 ps, and most of the gain is a data path
  14.1 ps shorter.
- The gate enable class gained 14.4 ps, and its worst path ends at a
  copy. That path was not traced.

The tree step also left seven ``ENA`` pins of the read gates of banks 1 and
2 and of their copies over the 320 ps slew limit (up to 538.4 ps at
``u_bank[1].u_gate_read.u_icg_copy3``), because each enable net now runs to
several regions. The route stage's electrical repair mended them, and the
routed layout has no slew, capacitance or fanout violation.

A second build of the committed scripts gave a routed DEF equal byte for
byte to the first, so the figures with the copies do not move from build to
build. How far an unrelated change of the tree's inputs moves the setup
after repair was not measured.

Decision
--------

Not kept. The rule of the trial was to keep the copies if the setup at
1.2 GHz after detailed routing beat the base's +37.6 ps, and the copies
gave +53.0 ps there. ``gate_copies`` was then set to 1 and the whole flow
and both ECO revisions were built with it, at four threads in the main
build folder:

=====================================================  ==================  =====================
Figure (flow's own timing)                             Without copies      With copies
=====================================================  ==================  =====================
Base, setup at SS after the final stage                +36.1 ps            +43.8 ps
Base, hold at FF after the final stage                 +8.1 ps             +8.2 ps
I/O revision, cells changed                            0.02% (10 resized)  3.88% (107 added,
                                                                           1,820 resized, 189
                                                                           moved), over the 3%
                                                                           limit
Metal-only patch                                       5 nets replaced,    9 nets replaced,
                                                       16 gates            28 gates
Metal-only revision, setup at SS, 1.2 GHz              -193.1 ps           -505.1 ps, 31 misses
                                                                           on the new paths
=====================================================  ==================  =====================

Both builds came before the I/O stage traded hold cells and before the
metal-only stage chose its spares by the critical paths (run 38). The build
with copies used the first version of the tree step's hanging of spare
flops, which could hang them on nets that feed clock gates, and the build
without copies the corrected one, so the columns differ in that too.

The copies pay at the base, but both revisions fail on them. The patch
finder compares the base's final netlist with the netlist synthesized from
the patched RTL, which has no copies, and with 42 more gates in the base it
replaced 9 nets instead of 5, which the spare cells could not meet. The
I/O stage's setup repair, which starts from the moved pins at +14.6 ps,
resized 1,820 cells. Neither was traced further. Since every revision is
built on the one base, ``gate_copies`` is set to 0 again, and the script
stays in the flow for a later release that also teaches the patch finder
about copies.

Commands
--------

The switch in ``flow/config.tcl`` is an input of the floorplan and
placement stages as well, so the build held the placement of run 38 with
``-o``. The base's route folder was kept aside as ``base_route`` before the
build::

    make -o build/btb/place/btb.odb build/btb/route/btb.odb THREADS=4
    DEF=build/btb/route/btb.def SDC=constraints/btb_func.sdc OUT_DIR=$OUT \
        openroad -no_init -threads 4 -exit flow/clock_report.tcl
    DEF=build/btb/route/btb.def SCAN_EN_TREE=build/btb/place/scan_en_tree.tsv \
        openroad -no_init -threads 4 -exit flow/check_floorplan.tcl
    ODB=build/btb/route/btb.odb SPEF=build/btb/route/btb.spef \
        SDC=constraints/btb_eco_budgets.sdc $LAYOUT_RUN flow/path_classes.tcl
    DB=build/btb/place/btb.odb $LAYOUT_RUN runs/scripts/39/gate_spread.tcl
    REGISTERS='u_port0.u_buffer.queued[4].entry[42]$_DFF_P_ u_bank[0].ms_data[212]$_DFF_P_' \
        ODB=build/btb/route/btb.odb SPEF=build/btb/route/btb.spef \
        SDC=constraints/btb_func.sdc $LAYOUT_RUN runs/scripts/39/clock_paths.tcl
    FROM='u_port1.l3_valid$_DFF_P_' REGISTERS='u_port1.ack_slot$_DFF_P_' \
        ODB=build/btb/route/btb.odb SPEF=build/btb/route/btb.spef \
        SDC=constraints/btb_eco_budgets.sdc $LAYOUT_RUN runs/scripts/39/clock_paths.tcl

The paths into ``u_queue.port1_target[26]``, ``u_queue.bank_dispatch[0].target[25]``
and ``u_queue.bank_dispatch[1].addr[4]`` were reported the same way with the
layout constraints. The same commands ran on ``base_route`` for the base. ``$LAYOUT_RUN`` is the
layout tool's command line of ``tools/tools.mk``, and every command ran with
``BTB_PERIOD=833.33``.

Not checked
-----------

The builds with the copies were not signed off, and the equivalence check
was not run on them. Only one rule and one distance were built. The
spares.sinks failure that the floorplan check showed on both routed DEFs
came from the tree builder's clustering, not from the copies, and the tree
step now hangs such spare flops on a register leaf (run 38).
