Clock tree and the SRAM clock pins
==================================

The clock tree is built from ``clk`` at the north centre with LVT buffers and
inverters, clock wires estimated on M5, a skew bound of 30 ps and a 60 ps
slew limit on the clock paths. After the tree the functional constraints are
read again, so that the port budgets count from the mean register arrival,
and setup and hold are repaired with SLVT allowed. Figures are at SS for
setup and FF for hold, on placement estimates, from ``flow/cts.tcl``.

SRAM clock pins
---------------

The first runs, on the turned-macro placement of run 01 (46,839 cells),
took the 20 SRAM clock pins off ``clk`` before the tree and hung them on the
register tree afterwards, as the plan asks.

A. Each SRAM on the ungated leaf net whose driver lay nearest. Only 42 of the
leaf nets are ungated, because most registers sit behind the 76 clock
gates, so five to seven SRAMs landed on single leaves up to 147 um away::

    clkbuf_leaf_51_clk/Y       60.00  396.90 -336.90 (VIOLATED)
    872.04 network latency u_bank[0].u_way[0].one_macro.u_ram/clk

Hold repair then ran out of buffers on the SRAM inputs.

B. Each SRAM on a leaf buffer of its own, fed from the ungated net whose
arrival and distance fitted the register latency. The SRAMs came out at
282 to 400 ps against a register mean of 307 ps, and the new wires slowed
the small buffers that pad the tree, so the mean register latency rose to
323 ps before any repair.

C. The SRAM clock pins left on ``clk`` through the tree. The tree builder
balances them with the registers: the SRAMs arrive at 284 to 308 ps, inside
the registers' 280 to 311 ps.

=========================  ==============  ================  ===============
Figure                     A: leaf nets    B: own leaves     C: on the tree
=========================  ==============  ================  ===============
SRAM latency (SS)          up to 872 ps    282 to 400 ps     284 to 308 ps
Register latency (SS)      not kept        mean 323 ps       280 to 311 ps
Setup before repair        -415.9 ps       -135.4 ps         -120.8 ps
Setup after repair         -193.5 ps       not run           +8.9 ps
Hold after repair (FF)     -305.4 ps       not run           +10.0 ps
Cells after repair         58,322          not run           54,433
=========================  ==============  ================  ===============

``flow/cts.tcl`` therefore leaves the SRAM clock pins on the clock net. The
plan's step answers a tree builder that puts SRAMs on a tree of their own,
which this one does not.

Tree on the upright placement
-----------------------------

On the placement of run 05 (upright SRAM columns, 46,753 cells):

=========================  ==============  ================
Figure                     Before repair   After repair
=========================  ==============  ================
Worst setup slack (SS)     -133.9 ps       +12.9 ps
Total negative slack       -364.4 ps       0
Worst hold slack (FF)      -66.7 ps        +10.0 ps
Register latency (SS)      305.8 to 318.7 ps
SRAM latency (SS)          306.8 to 318.3 ps
Cells                      46,753          55,688
SLVT share                 4.6%            5.7%
Clock cells                908, all LVT
Design area                                25,058 um2
=========================  ==============  ================

The worst setup paths after repair run from the merged-set registers into
the target SRAM of their bank (``u_bank[3].ms_data[343]`` to
``u_bank[3].u_target``, +12.9 ps). Hold repair added 8,535 buffers, of
which most sit on the scan hops from one flop's QN to the next flop's SI,
where the clock derates leave less than the hold time. A hold margin of
5 ps instead of 10 ps saved only 511 of them.

Not checked
-----------

The latencies above are the tree's own estimates on M5 wire. Sign-off
figures come from the routed design (see the routing run record). Scan shift
mode was not timed here.
