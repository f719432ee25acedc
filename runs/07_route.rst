Routing of the upright SRAM columns
===================================

``flow/route.tcl`` routes the clock tree of the clock tree run record
globally with signals on M2 to M7 and the clock on M4 to M7, repairs setup
and hold on the global routes with SLVT barred, and starts detailed routing
only when no gcell overflows and setup misses by at most 2% of the period.
Timing is at SS for setup and FF for hold, with 5% derates.

Global routing
--------------

The first routes, on the turned-macro placement, were run with the
platform's layer adjustment of 0.25 on M2 to M7. The horizontal layers then
ran short, and 1,358 gcells still overflowed after repair::

    Layer         Resource        Demand        Usage (%)
    M4              591036        321577           54.41%
    M6              619549        315763           50.97%

Without the adjustment the same placement routed globally without overflow,
as the placement's own congestion probe had. The script keeps the router's
default. Those runs then stopped at detailed routing on the turned SRAMs'
pins (``DRT-0073 No access point``), as the run record "Turned SRAMs: no pin
access" describes.

A second fault was in the script: the router writes a congestion report only
where gcells overflow, so a report left by an earlier run was read as the
current one. The script now deletes both reports before routing.

On the upright placement of run 05, after the tree of the clock tree run
record:

===========================  ===============  ===============  ===============
Figure                       Global route     Repaired         Detailed route
===========================  ===============  ===============  ===============
Worst setup slack (SS)       -9.9 ps          +26.3 ps         +40.6 ps
Total negative slack         -13.7 ps         0                0
Worst hold slack (FF)        -6.4 ps          +8.1 ps          +7.4 ps
Overflowing gcells           0                0
Router DRC violations                                          0
Cells                        55,688           57,492           57,492
SLVT share                   5.7%                              3.7%
===========================  ===============  ===============  ===============

The detailed route column is timed on extracted parasitics. The congestion
of the repaired global routes::

    Layer         Resource        Demand        Usage (%)
    M2              786468        140236           17.83%
    M4              791171        234311           29.62%
    M6              918181        235437           25.64%
    Total          5819289       1199527           20.61%

The detailed router went from 6,585 violations in its first pass to none in
its sixth. The wire is 693,776 um long, with none on M8 or M9. Repair on the
global routes added 1,803 hold buffers and resized 1,952 cells, and swapped
SLVT cells back to LVT where they had slack to spare.

The worst setup path after routing runs from the response buffer's
occupancy flags to ``u_port0.lookup_ready`` (+40.6 ps, with three
full adders of the credit count on it). The merged-set registers into the
target SRAMs, the worst paths after the tree, gained from the routed wires
(+56.1 ps).

Clock tree after routing
------------------------

``flow/clock_report.tcl`` on the routed DEF, with parasitics extracted by
OpenROAD, at each corner:

=========================  ===============  ===============  ===============
Figure                     SS               TT               FF
=========================  ===============  ===============  ===============
Register insertion delay   301.0-325.3 ps   223.8-243.0 ps   179.4-198.0 ps
Skew between registers     24.3 ps          19.1 ps          18.6 ps
SRAM insertion delay       295.9-314.4 ps   219.8-240.8 ps   177.3-198.9 ps
Worst clock slew           54.6 ps          42.4 ps          40.9 ps
=========================  ===============  ===============  ===============

Every clock slew is under 60 ps, also at SS. The first version of the
report gave about 100 ps less insertion delay, because the extracted
parasitics never reached the timer. It now writes them as SPEF and reads
them back. With ``CLOCK_SLEW_LIMIT=1`` the report fails as it should::

    clock report: FAIL 10598 clock tree pins have a slew over 1 ps at TT

Not checked
-----------

Scan shift mode was not timed. The timing figures come from the router's
own extraction and are not sign-off figures. Antenna rules were not checked,
because ASAP7 has none.
