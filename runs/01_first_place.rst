First placement of the full design
==================================

The RTL was synthesized at four banks to 41,825 cells (8,255 registers,
22,588 um2 with the SRAMs), and the design was floorplanned and placed
through ``make place``. Timing is at the slow corner (SS, 0.63 V, 100 C) with
the functional constraints: 27 ps setup uncertainty, 5% derates on cells and
nets, 10% on the SRAMs, scan flops and the RTL's clock gates in. Clocks are
still ideal, so hold is not repaired yet.

====================  ==========
Figure                Placed
====================  ==========
Worst setup slack     +61.9 ps
Total negative slack  0
Worst hold slack      -8.7 ps
Placed cells          46,839
Cell and macro area   24,058 um2 (63% of the core)
SLVT share            6.3%
Core                  288.1 x 131.8 um
====================  ==========

Worst paths
-----------

The worst paths run inside the update queue, from the port registers and
queue entries to the dispatch registers of each bank, and through the lookup
credit logic to ``lookupN_ready``. They are made of cells, not wire::

    u_queue.port1_addr[7] -> u_queue.bank_dispatch[3].start[0]   slack 61.9 ps
    u_bank[2].u_way[3].one_macro.u_ram/rd_out -> u_bank[2].rd_good[3]   slack 84.7 ps

The SRAM read path into the merge engine's read register (``rd_good``) has
85 ps of slack. Port paths have over 300 ps.

Congestion
----------

A global route of the placement ends without overflow. Its tightest gcells
lie over the target macro of bank 2, at its pin edge, at 121% of what
detailed routing fills with ease, and 9.6% of the die is above 100%. The
router reports that the design will route.

Not checked
-----------

Clock tree, hold repair, detailed routing and the fast corner are later
stages and were not run. The picture of this run was not kept; run 03 has
the picture of the same floorplan.
