Run 27: spare flops in the tree, clock spacing and ECO routes beside the clock
==============================================================================

Release 1.2 left the clock worse than 1.1 in two ways (run 26). The 38
spare flops that the tree builder clocked apart from every register moved
the whole tree (skew at TT 15.2 to 29.2 ps), and the ECO revisions' rerouted
wires ran beside clock trunks and moved clock pins by up to 6.6 ps. This run
built the 1.3 base and both ECO revisions on it, with trials on the way.
Every layout below comes from the flow of the named commit, built with
four threads unless a trial says otherwise. The flow's timing is on its own
extraction, at SS for setup and FF for hold.

Spare flops
-----------

The flops now move after global placement to the point nearest their
module's gates that lies within a planned distance of an ungated
register's clock pin, get one free site on each side, and stay sinks of
``clk`` for the tree builder (``flow/spare_flops.tcl``). The placed-design
check counts clock buffers and inverters that drive spare flops alone
(``spares.sinks``).

=========================================  ===============  ==============  =================
Anchors, planned distance                  Buffers driving  Flops beyond    Farthest flop
                                           spare flops      15 um           from its module
                                           alone
=========================================  ===============  ==============  =================
registers and SRAMs, 12 um                 13               0               22.4 um
registers only, 12 um                      2                8               104.8 um
registers only, 8 um (kept)                0                0               108.8 um
=========================================  ===============  ==============  =================

The tree builder clusters the SRAM clock pins apart from the registers, so
flops beside an SRAM in the channels were clustered only with each other,
over up to 56 um (``clkbuf_leaf_90_clk`` drove five spare flops of three
modules). With registers alone as anchors, the modules in the macro area
keep their gates and their flops move up to 108.8 um, because every
register there is gated. The flops' reach is 109.1 um on the final layout
(``make spare-reach``), against the 136 um that the specification derives.

Clock spacing
-------------

Every clock net above the leaves gets the tree builder's rule and the 575
leaf nets a rule of double spacing on M4 to M7. Three builds of one
placement and one tree, with the route and hold scripts of the time,
compare the rules:

==========================  =============  =================  ========  ===============
Rule                        Global route   Detailed route     Overflow  Skew at TT
                            wire length    wire length                  (clock report)
==========================  =============  =================  ========  ===============
root nets only (as 1.2)     896,263 um     749,911 um         0         18.7 ps
every net above the leaves  900,571 um     753,979 um         0         13.5 ps
and the leaves (kept)       899,533 um     754,054 um         0         16.8 ps
==========================  =============  =================  ========  ===============

The rules cost 0.55% of routed wire and no overflow. No congestion map was
drawn, because the router reported no gcell over capacity. The skew moves
by a few ps between the three, which is within the spread of the routing.

Setup and hold on the new tree
------------------------------

With the flops beside ungated registers the tree is built like 1.1's (mean
latency 326 ps at SS on the placement estimate, 320 ps in 1.1 and 298 ps
in 1.2), and the port budgets, which count from the mean register arrival,
move with it. The first build of this tree ended at +36.0 ps of setup. Its
worst path ran from ``flush_valid`` to the clock gates of the response
buffer entries, through a hold cell of 63.5 ps that route-stage hold
repair had put on the input's trunk. Hold repair on the global routes now
may not take a path below 60 ps of setup, setup repair there aims 20 ps
past zero, and the hold stage keeps 55 ps:

===========================================  ============  ==========
Route stage                                  Setup, flow   Hold cells
===========================================  ============  ==========
hold repair unlimited                        +36.0 ps      2,611
hold repair keeps 45 ps                      +46.9 ps      2,616
hold repair keeps 60 ps (kept)               +62.7 ps      2,616
hold repair keeps 60 ps, setup repair 35 ps  +70.4 ps      not counted
===========================================  ============  ==========

The last row cost 376 more cells after routing (54,195 against 53,819) for
7.7 ps and was not kept. The kept base has 53,889 placed cells.

A whole sign-off of this base (commit 7b99c09 with the route and hold
settings above, before the release run) passed every check but the view
rebuild and the record, which had not been brought to the new layout:
setup +75.9 ps at SS, hold +5.5 ps at FF, power 145.21 mW at TT, port
register spread 5.3 ps at SS (4.1 ps at TT, 4.9 ps at FF), worst clock-pin
slew 32.7 ps at TT, clock skew 18.1 ps.

ECO routes beside the clock
---------------------------

Both stages now route their changed nets while blockages fill the free
track stretches within 0.288 um of every clock wire on M4 to M7. Five ways
were tried on this base before the kept one, each on a copy of the base's
final database:

==============================================  ====================  ================
Way                                             Router violations     Worst clock pin
==============================================  ====================  ================
rule of the tables' spacing on the update nets  178,177, overflow     not routed
                                                70,970
rule on the held clock nets (metal-only)        0                     +1.40 ps
blockages over the whole band, wires held       100,288               not routed
blockages on free tracks, beside-track open     0                     +2.30 ps
blockages beside the track too, no end room     184 to 3,563          not routed
blockages with the rules of a wire (kept)       0                     +0.61 ps
==============================================  ====================  ================

The router does not keep a rule of a fixed net beside it, so the second
way left the coupling as it was. With the track beside the clock open,
``update0_addr[3]`` ran 7 um on M6 one track from ``clknet_7_9__f_clk``,
which gained 2.9 fF. The kept blockages take the layer's width as their
effective width and keep the line-end and wide-metal rules to every shape
around them, as run 26 worked out on the 1.2 databases.

``btb_eco`` on this base routes its 212 update nets and 11 nets of changed
cells clean, with 97,792 blockages. The ECO budgets leave ``predict0_ready``
+26.1 ps on the base (the stage's timing of the base, in which every port
group is positive), under the 38.9 ps target, so the stage now repairs
setup below 40 ps, which resized 4 cells and moved 1 (5 of 53,889 cells).
Flow setup +46.0 ps, hold +8.2 ps. The clock comparison found no clock net,
cell, wire or via changed, and 214 of 8,549 clock pins moved by more than
its 0.29 ps bound, the worst ``u_port0.u_buffer.predict_addr[41]`` by
+0.613 ps::

    clock compare: 858 clock nets, 9333 clock cells, 0 generated vias and 2 routing rules compared, 0 differ
    clock compare: 8549 clock pins (8456 register, 73 clock gate, 20 SRAM), 574 moved by more than 0.01 ps, 214 by more than the bound of 0.29 ps
    clock compare: FAIL 214 clock pins moved by more than 0.29 ps

The bound allows one changed net across a clock net. The update buses run
east beside the response buffer's clock leaves, and many of them cross one
leaf, which the bound does not cover. Run 26 found half of such a residue
on the 1.2 databases in M2 wires beside the leaf's pin stubs, which the
blockages leave open.

``btb_meco`` on this base first stopped in extraction: its first attempt
left four violations, one a short between ``meco_m5`` and the tie net of
``spare_24`` on M2, and extraction refuses a short. The stage now names the
spare cells beside a violation and fails right after routing. Its second
attempt, without three cells of ``spare_24``, routed clean. Before that, the
patch finder's choice of the equal net with the fewest loads had tapped
``rebuffer5408``, an INVx1 of the reset tree. The new wire gave it 38 fF
and a slew of 487 ps, and a clock gate's enable behind it missed setup by
76.4 ps, which the stage's check of the new paths did not see. The finder
now takes the equal net with the most drive for each load, and the stage
fails on any setup or hold miss in the layout. With both, the revision uses
18 spares, reroutes 39 nets, has flow setup +48.3 ps and hold +8.2 ps, and
its clock comparison passes: no clock net, cell, wire or via changed, and
the worst pin, ``u_queue.queue_entry[1].addr[17]``, moved +0.274 ps.

Cost and gain of the blockages
------------------------------

Both stages were also run on the same base with no blockages, as controls.
The changed nets' wire and vias are summed over their routes in the final
databases, and the clock figures come from the clock report and the
comparison against the base:

=====================  ==========================  ==========================
Figure                 ``btb_eco``: without, with  ``btb_meco``: without, with
=====================  ==========================  ==========================
blockages              none, 97,792                none, 97,845
changed nets' wire     12,400.8 um, 12,581.9 um    1,524.3 um, 1,626.7 um
                       (176 routed update nets)    (38 nets)
changed nets' vias     4,886, 5,254                1,190, 1,573
router violations      0, 0                        0, 0 (second attempt both)
setup at SS, flow      +43.9 ps, +46.0 ps          +45.2 ps, +48.3 ps
clock pins over bound  228, 214                    5,167, 0
worst clock pin move   +3.085 ps, +0.613 ps        +2.531 ps, +0.274 ps
=====================  ==========================  ==========================

In the I/O stage's global route the blockages left an overflow of 64 after
the first pass over the 176 nets, which the router's rerouting with the nets
around the congestion removed. The control had none, and the metal-only
stage none in either. The blockages cost the update nets 1.5% of wire and
7.5% more vias, and the metal-only nets 6.7% and 32%, with no loss of setup. The metal-only control
ran without the spacing rule of release 1.2 as well, so its moves show what
a route at the default spacing does beside these clock wires.

Not checked
-----------

The sign-off command ran on none of the trial layouts, only on the base
above. The ECO revisions' figures are the flow's and the clock report's,
at TT for the clock. The crossing count of
the comparison's bound was not taken again on the 1.3 tree. The spare
module cells' pin access held for the I/O revision, but the metal-only
revision still needed its second attempt.
