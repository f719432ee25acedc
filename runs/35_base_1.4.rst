Run 35: the 1.4 base and both ECO stages on it
==============================================

This run found where ``rebuffer398`` joined the ``scan_en`` tree, fixed it,
and then built the base and both ECO revisions again with the late-change
fixes of release 1.4, at four threads in ``/work/main``'s build folder.
Every figure below is the flow's own, before sign-off.

Where the BUFx2 came from
-------------------------

A copy of the 1.3 placement script printed the loads of the ``scan_en``
port after stitching, after ``repair_design`` and after ``repair_timing``::

    probe stitched: port net scan_en dnt=0 loads rebuffer398(BUFx2_ASAP7_75t_L,dnt=1) root=gone
    probe repair_design: port net scan_en dnt=0 loads rebuffer398(BUFx2_ASAP7_75t_L,dnt=1) root=gone
    probe repair_timing: port net scan_en dnt=0 loads rebuffer398(BUFx2_ASAP7_75t_L,dnt=1) root=gone

The buffer was already there when the tree was built. Timing-driven global
placement keeps the buffers of its repair, and it had put one behind the
``scan_en`` port, in the middle of the die. The stitching takes a single
buffer behind a scan port as the port buffer, so it kept that BUFx2 under
dont_touch as the root of the tree, and no later stage changed the tree.
The protection held. What it held was a root that no step had chosen.

The stitching now takes every buffer behind a scan port out and places a
BUFx4 at the port::

    scan stitch: rebuffer398 taken out behind scan_en
    scan stitch: scan_en tree of 426 buffers, 313 leaves, over 8529 enable pins, 4 old buffers removed

Each stage from placement to both ECO stages now also holds the tree's
buffers and nets under the timer's dont_touch and stops if the tree has
changed, and the placed-design check compares the final tree with the
placement's list. Every stage of this run printed, for example::

    hold fix: scan_en tree of 427 buffers, 0 changed, 0 other loads

The clock tree on the new placement
-----------------------------------

The root at the port changed the repair at placement (worst setup 49.1 ps
against 58.0 ps), and the tree builder answered with a different tree:
540 buffers instead of 784, 18.1 ps of skew in its own estimate instead of
10.6 ps. The 1.3 scripts on the 1.3 floorplan gave the 1.3 tree again
exactly, so the change comes from the placement and not from the flow's
determinism. Four builds of the new placement compare the tree's skew
bound and the setup margin of repair on the global routes:

========================  =====  =====  ======  ======  ======  ======  ======
Build                     Bound  Aim    Clock   Setup   Hold    Placed  Tree
                          (ps)   (ps)   bufs    (ps)    (ps)    cells   skew TT
========================  =====  =====  ======  ======  ======  ======  ======
1.3 (rebuilt)             30     20     784     62.7    8.2     53,889  16.5
new root                  30     20     540     46.1    8.3     53,277  18.7
new root                  15     20     838     53.0    8.2     52,501  16.8
new root                  15     40     838     63.1    8.4     53,582  16.7
new root (kept)           30     40     540     71.6    8.1     54,159  17.9
========================  =====  =====  ======  ======  ======  ======  ======

Setup and hold are the final stage's at SS and FF, and the tree skew is
``make clock-report`` at TT. The build with a 15 ps bound and a 40 ps aim
was taken first. Its metal-only patch missed setup by 0.7 ps on a path from
``u_config.walk_active`` through ``spare_14_and2`` to an SRAM's chip
enable, which already carries two hold cells (167 ps), because the nearest
free AND2 lay 27 um from the gate that it follows. The kept build's own
patch meets setup with 44.9 ps on its worst new path, and its base holds
2,530 hold cells (2,616 in 1.3).

The I/O stage
-------------

With the ECO hold target of 8.1 ps the first build padded every endpoint
that met hold narrowly (1,075 hold buffers, 2.06% of the cells), because
repair keeps margin at endpoints that meet the target unless it is told to
pad only the missed ones. With ``-hold_missed_only`` and a setup floor of
48 ps (40 ps left 40.2 ps) the stage gave::

    eco: 6 changed of the base's 54159 cells (0.01%), 0 clock cells or nets changed
    eco: final setup 51.2 ps, tns 0.0 ps at SS, hold 8.1 ps, tns 0.0 ps at FF

The metal-only stage
--------------------

The first build routed clean on its first attempt but failed hold against
the target (7.0 ps), at the ``update0_valid`` input. The stage read the
parasitics before the constraints, and the timer then gave that input
1.1 ps less hold than with the constraints first, as the base's stages
read them. Reading the parasitics again after the constraints did not
change it. With the constraints read first::

    meco: 709 nets near the used spares left free to move
    meco: 0 router DRC violations
    meco: 0 of 614 clock nets and 0 other unchanged nets redrawn
    meco: setup 44.9 ps, tns 0.0 ps at SS, hold 8.1 ps, tns 0.0 ps at FF
    meco: routed clean on attempt 1 of 3

46 of the 709 freed nets were moved by the router. The used modules'
tie wires were kept and trimmed (run 33), and none was moved.

Clock checks of the two revisions
---------------------------------

================================  =================  =================
Check                             ``btb_eco``        ``btb_meco``
================================  =================  =================
Clock structure                   PASS               PASS
Latest pin move                   +0.331 ps          +0.233 ps
Earliest pin move                 -0.063 ps          -0.062 ps
Pins over 0.1 ps                  198                2,532
Budget                            1.0 ps, PASS       0.5 ps, PASS
Geometric check                   FAIL, 221 pieces   FAIL, 249 pieces
================================  =================  =================

The geometric pieces are short (mean run 0.04 to 0.09 um by layer, the
longest 0.744 um on M4). Most lie beside clock wires on M2 to M4, in the
room that the guard keeps at line ends for the spacing rules, and the rest
run along clock wires two layers away on M2 to M5. Before the count, a
crossing two layers away was counted as a run along the clock, and the
check now counts only runs longer than either wire is wide (224 pieces
became 221 in the I/O revision).

A third guard also blocked the M2 and M3 tracks under and over clock wires
two layers away. It took the I/O revision to 206 pieces and the metal-only
revision to 272, both still routed clean, and was not kept. With the guard
of 1.3 (run 28 layouts) and the extended guard (run 34) that makes three
guards, and the two checks stand in signoff/pending with their counts.

Not checked
-----------

The sign-off command was not run on these builds. The release run does
that. The four tree builds were single builds, and the spread of the
tree builder over placements was not measured.
