Placement with the chain ends fixed
===================================

This is the placement of the RTL of run 02 with the chain ends of the
stitching fixed. ``make test`` passes: the floorplan check finds every target
met, and it still rejects the bad case in ``tests/cases/floorplan_bad``.

====================  ==================  ==================
Figure                Run 02              Run 03
====================  ==================  ==================
Worst setup slack     +51.0 ps            +52.5 ps
Total negative slack  0                   0
Worst hold slack      -8.3 ps             -9.1 ps
Placed cells          48,363              48,332
SLVT share            6.7%                7.6%
Scan chain ends       3 over 40 um        all within 40 um
====================  ==================  ==================

Worst paths
-----------

No path misses. The five worst have 16 to 20 stages after the clock-to-Q
delay, and their wire delay is 26 to 40 ps of about 800 ps, so they are set
by the logic depth of the RTL, not by the floorplan:

=====================================================  ======================================  =====  ======  ============  ===========
Start                                                  End                                     Slack  Stages  Cells (ps)    Wires (ps)
=====================================================  ======================================  =====  ======  ============  ===========
``u_port1.ack_slot``                                   ``u_port1.lookup_ready``                52.5   20      779.0         26.3
``u_queue.age_column[12].entry_older[10]``             ``u_queue.bank_dispatch[0].addr[2]``    55.3   20      763.9         30.4
``u_port0.u_buffer.occupied[3]``                       ``u_port0.lookup_ready``                57.5   16      764.3         30.9
``u_queue.age_column[9].entry_older[2]``               ``u_queue.bank_dispatch[0].addr[4]``    57.9   18      766.9         33.2
``u_queue.age_column[12].entry_older[10]``             ``u_queue.bank_dispatch[3].addr[4]``    58.4   17      746.6         39.8
=====================================================  ======================================  =====  ======  ============  ===========

The update queue's oldest-first dispatch (age matrix to dispatch registers)
and the credit count behind ``lookupN_ready`` are the paths to watch once the
clock tree adds skew. Synthesis names the merge step of the banks
(``u_bank[0].rd_data`` to ``u_bank[0].ms_data``) as its own latest path.

The worst hold paths run from ``scan_in`` into the first flops of the
chains (-9.1 ps with ideal clocks and a 0 ps input delay). They are left for
the hold repair after the clock tree. In scan shift the placement has
5,557 ps of setup slack and the same hold misses.

Congestion
----------

A global route ends without overflow (25% of the tracks used). The
tightest gcells reach 120% of what detailed routing fills with ease, and 9.8%
of the die is above 100%, mostly in the two channels and over the macros at
their pin edges.

.. image:: img/03_place.png

Sign-off, early
---------------

``signoff run signoff/btb.toml --early build/btb/place/btb.def`` on this
placement passed lock, placement (taps of all 48,336 cells), sdc,
constrained and exceptions in both modes, with 38,932 timed endpoints, and
gave SIGNOFF PARTIAL, its best verdict. It notes that the design's flow SDC
names the shift constraints, which the main mode does not list. The same run
on the placement of run 01 gave the same verdict.

Not checked
-----------

Clock tree, hold repair, routing and the fast corner are later stages. The
turned SRAMs of this floorplan were later found to have no clean pin access
(run 04).
