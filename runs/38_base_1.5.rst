Run 38: the 1.5 base and both ECO revisions at 1.2 GHz
======================================================

This run built the base again to the 1.2 GHz constraints, from synthesis
on, and both ECO revisions on it, at four threads in the main build folder.
It took several builds, each started from the stage that its fix changed.
Figures are the flow's own unless a line names the sign-off command, whose
``--only slack`` runs timed the layouts in between.

Synthesis and placement
-----------------------

Synthesis at 833.33 ps gave 44,772 cells and 22,988.6 um2 (44,363 cells
and 22,944.9 um2 at 909.09 ps), and its estimate met the clock with 1 ps to
spare. The first placement stopped on its own check of the ``scan_en``
tree::

    place: scan_en tree of 428 buffers, 0 changed, 1 other loads
    Error: place.tcl, 102 place: scan_en tree changed:  rebuffer398/A

Timing-driven global placement had put a tree of inverters and buffers
behind the ``scan_en`` port (``rebuffer398`` to ``rebuffer402``), which the
stitching takes out only when it is a single buffer. The placer's repair now
leaves the ``scan_en`` net alone (``set_dont_touch`` until global placement
ends), and the stitching also takes out a buffer that shares the port's net
with other loads.

First build, to the base's own budgets
--------------------------------------

============================  ===========================================
Stage                         Result
============================  ===========================================
final, flow                   setup +53.6 ps at SS, hold +8.1 ps at FF
``btb_1200``, sign-off        setup +60.1 ps, hold +7.4 ps (``--only timing``, all 8 checks passed)
I/O stage, base budgets       prediction ready input of port 0 at -22.9 ps under the I/O budgets
============================  ===========================================

The base must keep every port group positive under the I/O revision's
budgets, so every layout stage from placement on now repairs to
``constraints/btb_eco_budgets.sdc`` (``SDC_LAYOUT``). Synthesis keeps the
base's constraints.

Hold under the I/O budgets
--------------------------

With the tighter budgets the route stage left the update ready registers
short of hold, and the hold stage's repair could not mend them::

    hold fix: routed setup 37.6 ps at SS, hold 0.6 ps, tns 0.0 ps at FF
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    hold fix: repaired setup 30.3 ps at SS, hold 2.6 ps, tns 0.0 ps at FF

Lowering the stage's setup floor from 55 to 30 ps did not change that. The
stage now puts one buffer in front of each pin that its repair leaves under
the floor, where the pin's setup can pay for it. The smallest delay cell,
``HB3xp67``, took 66 ps of setup at SS for the 5.5 ps of hold that the pins
lacked, so a ``BUFx2`` serves::

    hold fix: u_queue.update0_ready$_SDFF_PP0_/D at 2.6 ps of hold and 74.5 ps of setup gets a HB3xp67_ASAP7_75t_L

Spare flops with a clock buffer of their own
--------------------------------------------

The floorplan check failed ``spares.sinks`` on this base: the tree builder
had given five leaf buffers to spare flops alone. The tree step now hangs
such spare flops on the nearest ungated leaf that clocks flops and takes the
buffer out. Its first version also took nets that feed clock gates as
leaves and hung spare flops 150 ps early (register latency 200.3 to
359.2 ps). The corrected version gives::

    cts: 5 clock buffers of spare flops alone taken out
    cts: registers latency 342.3 to 358.0 ps, mean 347.0 ps, over 8462 pins

Clock gate copies by region were tried on this placement and are not kept
(run 39).

The base
--------

==============================================  ==================================
Figure                                          1.5 base (flow)
==============================================  ==================================
placed cells after placement                    49,829, SLVT 1,488 (3.0%)
global route setup, before and after repair     -46.6 ps, +28.6 ps
detailed route setup, hold                      +39.9 ps, -3.3 ps
final setup at SS, I/O budgets                  +36.1 ps
final hold at FF                                +8.1 ps
cells after the final stage                     54,225
floorplan check of the final DEF                0 failed
==============================================  ==================================

``make eco-budget-trial`` timed the final layout with the I/O revision's
budgets at 1.2 GHz. Every port group is positive; the smallest setup is the
update inputs of port 0 (+40.9 ps) and the smallest hold the update inputs
of port 1 (+9.4 ps)::

    eco trial: update0 in   setup    40.9 ps, tns      0.0 ps, 0 of 89 endpoints failing
    eco trial: predict0 in  setup    69.6 ps, tns      0.0 ps, 0 of 362 endpoints failing

I/O revision
------------

The first I/O stage on this base moved the update pins to -9.4 ps and its
setup repair, which only resized cells, reached +3.5 ps. The paths of the
moved update inputs hold the base's hold cells, up to three ``HB3xp67`` of
about 60 ps each at SS, and the longer wires to the moved pins give those
paths hold of their own. The stage now trades those cells for ``BUFx2``
and takes out the hold stage's pin buffers there wherever hold at FF keeps
the ECO target of 8.1 ps::

    eco: 178 changed of the base's 54225 cells (0.33%), 0 clock cells or nets changed
    eco: final setup 38.8 ps, tns 0.0 ps at SS, hold 8.1 ps, tns 0.0 ps at FF

The sign-off command's slack check of ``btb_eco_1200`` on that layout gave
setup +42.9 ps and hold +7.7 ps.

Metal-only revision
-------------------

The patch of this base replaces 5 nets, copies 16 gates and adds the two
port off flops. Their new paths run from the configuration registers in
the west to the bank requests about 100 um east, through spare gates of one
or two drive. Five ways of choosing the spares were built, on the base of their time:

==========================================================  ======================  ============
Choice of spares                                            Base                    Worst new
                                                                                    path, 1.2 GHz
==========================================================  ======================  ============
by what each item reads (release 1.4)                       first build             -5.5 ps
by what each item reads (release 1.4)                       this base               -193.1 ps
spare buffer on each new flop's output, beside its loads    I/O budgets, before     -12.1 ps
                                                            the hanging fix
spare buffer beside the flop                                the same                -33.4 ps
flop beside its loads                                       the same                +22.6 ps
flop beside its loads                                       this base               -166.5 ps
flop in the middle of its driver and its loads              this base               -94.5 ps
by the paths that go on through base logic in the cycle     this base               -74.8 ps
==========================================================  ======================  ============

Placed by its loads on this base,
the first flop drove an inverter that sat between loads 50 um apart and
sent a bank request west and back. The kept rule marks the items whose
paths go on through base logic in the same cycle, places them by those
paths alone, and places a new flop only once its loads are placed. Its
worst path is then on the flop's own input, from the configuration logic,
and the metal-only revision is timed to 1.1 GHz alone (``MECO_PERIOD``)::

    meco: setup 0.9 ps, tns 0.0 ps at SS, hold 8.1 ps, tns 0.0 ps at FF
    meco: PASS, 22 spares used, 35 nets routed again

The sign-off command's slack check gave ``btb_meco`` setup +24.0 ps and
hold +7.7 ps, and ``btb_meco_1200`` one failing endpoint::

    setup/func/SS: -0.051718 ns (at least 0), rst_q$_DFF_P_/QN to spare_42_flop0/D; 1 of 18631 endpoints miss

That miss stands in signoff/pending, and the integration notes offer the
metal-only revision at 1.1 GHz only.

Clock comparison on the 1.5 layouts
-----------------------------------

The comparison of run 40 ran on these layouts (``make eco-clock-pins
eco-clock-geometry meco-clock-pins meco-clock-geometry``)::

    clock pins: PASS 0.466 ps worst move within the budget of 1.0 ps at 8555 pins
    clock pins: PASS 0.234 ps worst move within the budget of 0.5 ps at 8555 pins
    clock geometry: FAIL 137 changed wires near clock wires without coupling in the extraction
    clock geometry: FAIL 295 changed wires near clock wires without coupling in the extraction

Both geometric rows stay in signoff/pending.

Not checked
-----------

The layouts were not signed off as a whole in this run (run 41 does that).
The ``--only slack`` figures above came from layouts equal to the final
ones, except the first build's. Only the five rules in the table were tried
for the metal-only revision, and the patch finder was not changed.
