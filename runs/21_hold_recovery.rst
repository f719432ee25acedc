Hold repair on the scan hops
============================

Release 1.0 placed 8,628 hold buffers (6,258 BUFx2, 2,364 BUFx4 and 6
others), 15% of its 58,205 cells. This run reads where their delay was
needed, and puts the fixes that the reading supports into one flow.

Reading
-------

``flow/scan_hops.tcl`` times the hold check of every scan hop at FF on a
routed layout, in the functional mode, and sorts the hops by where their two
flops are clocked: from one clock leaf (leaf), from different leaves under
one clock gate or the root (gate), or under different gates (apart). On the
1.0 final layout (commit 9aba22b's flow)::

    DEF=build/btb/final/btb.def SPEF=build/btb/final/btb.spef OUT=hops.tsv \
        openroad -no_init -exit flow/scan_hops.tcl

gives the means below. The requirement is the capture clock's late arrival
less the launch clock's early arrival and the CRPR credit, plus the SI hold
time and the 8 ps uncertainty. It must be met by clock to QN and the hop.

=========  =====  =========  =====  ===========  =======  ===========  ======  ============
Clocks     Hops   With hold  Hold   Late less    SI hold  Requirement  Clock   Slack
                  cells      cells  early, CRPR                        to QN   without cells
=========  =====  =========  =====  ===========  =======  ===========  ======  ============
leaf       3,105  22         34     0.3 ps       6.2 ps   14.5 ps      35.5    21.0 ps
gate       781    46         65     4.2 ps       6.2 ps   18.4 ps      36.0    17.6 ps
apart      4,464  3,509      4,350  14.1 ps      6.4 ps   28.5 ps      36.4    7.9 ps
=========  =====  =========  =====  ===========  =======  ===========  ======  ============

The cell's own part (SI hold and uncertainty, 14 ps) is met by clock to QN
with over 20 ps to spare. A hop under two gates adds 14 ps of skew and
variation of the uncommon branches after the CRPR credit, which the 1.0
flow's hold margin of 10 ps and the repair's padding of narrow ends then
turned into one buffer on almost every such hop. The chains were stitched by
location before the tree existed, so 53% of the hops ran under two gates.
Hop cells were 4,449 of the 8,628; the others sat before register D pins
(1,835), SRAM write data (1,440, whose hold time is 50 ps) and other logic
(1,013).

Fixes
-----

- The chains are stitched again after the tree (``flow/scan_order.tcl``,
  sourced by ``flow/cts.tcl`` ahead of repair). The flops of each clock leaf
  are visited together, the leaves in the wedges and slices of the first
  stitching, and each chain keeps its two end flops near the north edge.
  The chains stay eight, of 1,044 or 1,045 flops.
- Hold repair uses the kit's HB3 and HB4 delay cells, with the plain
  buffers barred while it runs. It takes the smallest cell that it may use,
  so with every buffer free it chose HB1 and BUFx2 and paid one buffer's
  delay a cell. The fractional drives stay barred for everything else,
  because they crowd the pins; the delay cells have two pins, so that reason
  does not apply to them.
- No stage pads ends that meet hold before detailed routing
  (``-hold_margin -0.1`` after the tree, 2 ps on misses alone after global
  routing). A new hold stage (``flow/hold_fix.tcl``) times the extracted
  wires and mends only the ends under 8 ps, legalizes the changed cells with
  the others locked and routes their nets again.

Trials
------

Each trial ran the flow from the floorplan to the final layout at four
threads. Setup and hold are the flow's own figures, with both corners in one
session, which read the routed hold 3 to 4 ps worse than a session of the
fast corner alone.

=====================================  =========  ======  ======  ===========
Trial                                  Hold       Cells   Setup   Hold after
                                       cells              at SS   routing
=====================================  =========  ======  ======  ===========
1.0 flow                               8,628      58,205  46.1    6.9
order by leaf, any HB, margins 10, 5   4,317      54,020  34.1    10.4
HB4 only, margins 10, 5                3,427      53,081  32.0    9.9
HB3 and HB4, margins 10, 5             3,470      53,260  40.6    9.8
HB4 only, margins 4, 3                 3,203      52,851  33.7    9.9
HB4 only, margins 0, 0                 3,099      52,830  41.0    10.2
HB4, no padding                        2,085      51,841  31.3    -8.9
HB3 and HB4, no padding (kept)         2,004      51,758  48.4    -5.3
HB4, no padding, 4 ps after routing    2,144      51,900  31.5    -8.4
kept, with the hold stage at 8 ps      2,067      51,822  48.4    8.1
=====================================  =========  ======  ======  ===========

A margin of 0 still padded 1,116 ends after global routing, because the
repair pads ends that meet hold narrowly for coupling unless the margin is
under 0. Without that padding, detailed routing left two ends under 0 ps at
FF in a session of one corner (SRAM write data, -1.7 and -0.4 ps) and 58
under 8 ps. The hold stage changed 64 cells and routed 128 nets again.

On the kept layout, 7,726 of the 8,350 hops run from one leaf, and the hop
cells fell from 4,449 to 346:

=========  =====  =========  =====  ===========  ============
Clocks     Hops   With hold  Hold   Late less    Slack
                  cells      cells  early, CRPR  without cells
=========  =====  =========  =====  ===========  ============
leaf       7,726  57         103    0.3 ps       21.6 ps
gate       85     7          10     4.6 ps       18.0 ps
apart      539    211        233    14.4 ps      10.1 ps
=========  =====  =========  =====  ===========  ============

The hold cells before SRAM write data are 1,167 and before register D pins
664. The write data still needs one cell a bit, because the SRAM's 50 ps
hold time and the SRAM clock's later branch exceed what clock to QN and the
write mux give.

The kept layout is the one that run 22 signed off: setup +59.1 ps at SS,
hold +5.4 ps at FF, 7,839.3 um2 of cells (8,319.3 in release 1.0) and
144.51 mW at TT (144.82 mW). The figures before and after stand in the
record of run 22.
