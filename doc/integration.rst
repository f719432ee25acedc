===========================
Robin-BTB integration notes
===========================

Robin-BTB is the fetch-block branch target buffer of one core, and the chip
places eight of them. Each is one hardened block, ``btb`` for the base
revision, ``btb_eco`` for the ECO revision and ``btb_meco`` for the
metal-only revision, with one clock, one reset, the fetch and update
channels on its south edge and its supply pins on M9. The die is 281.232 by
142.02 um. The outline is frozen. The two ECO revisions are separate
changes of one base, so a chip takes one of the three. Release 1.6 offers
each of them in two speed grades, 1.1 GHz and 1.2 GHz, on one layout that
is built to 1.2 GHz on the RTL of release 1.6. Figures that name run 42 or
43 are those of release 1.6's layouts. A figure that names an earlier run
is that of an earlier layout of the same outline, and was not measured
again on release 1.6. The hand-off views are built
by ``make views``, ``make eco-views`` and ``make meco-views``. A timing,
latency or current figure that names no run is an estimate.


Clocking
========

The block has one clock, ``clk``. It runs at 909.09 ps (1.1 GHz) or
833.33 ps (1.2 GHz) in the functional mode, by the grade that you take, and
at 10 ns (100 MHz) in scan shift at both grades, synchronous to the memory
fabric. There are no other clocks and no crossings. The clock pin is at the
centre of the north edge, at x = 140.60 um.

Each revision has one layout, signed off at every grade that it is offered
at. The grades differ only in the period of the functional constraints, so
every view but the functional SDC is the same at both.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Revision
     - 1.1 GHz
     - 1.2 GHz
   * - ``btb``
     - offered (``btb``)
     - offered (``btb_1200``)
   * - ``btb_eco``
     - offered (``btb_eco``)
     - offered (``btb_eco_1200``)
   * - ``btb_meco``
     - offered (``btb_meco``)
     - offered (``btb_meco_1200``)

The names in parentheses are the sign-off configurations.

Balance the chip's clock to the fetch unit and to branch resolution against
the block's insertion delay, because the port budgets count from the mean
clock arrival at the block's registers. The timing models carry the latency
in their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. With an
ideal rising slew at the clock pin, the base's models give:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Corner
     - Early (ps)
     - Late (ps)
   * - SS
     - 285.5
     - 320.2
   * - TT
     - 213.0
     - 242.4
   * - FF
     - 171.9
     - 199.2

The early and late figures include the 5% derate, and come from the 1.6
views (run 42). The sign-off command gives the mean clock arrival at the
registers as 311.2 ps at SS, 234.6 ps at TT and 191.6 ps
at FF (run 43; release 1.5: 317.9, 238.9 and 194.2 ps). Without derate, on
the extracted wires at TT, the 8,462 registers are clocked 238.1 to
261.5 ps after the clock pin, a spread of 23.4 ps, and the SRAMs 250.3 to
258.0 ps (``make clock-report``, run 42; release 1.5: 249.9 to 266.6 ps).
Release 1.6 has a new clock tree, so a top balanced to the 1.5 views must be
balanced again. Both ECO revisions keep every clock cell and every clock
wire. Their changed nets are routed with blockages beside and two layers
over and under the clock wires, and the clock pins of ``btb_meco`` move by
at most 0.130 ps and those of ``btb_eco`` by at most 0.543 ps at the
extracted coupling, and by 0.257 and 0.744 ps at twice it (run 42), against
budgets of 0.5 and 1.0 ps.


Reset
=====

``rst_n`` is active low and synchronous to ``clk``. Drive it from the
cluster's reset synchronizer, and hold it low for at least 8 cycles. Its
input budget is 227.3 ps at both grades, 25% of the 1.1 GHz period. The
block registers it once, and all readies fall at the first edge that
samples it low.

After reset the block clears its memories in a walk of 256 cycles. Lookups
are accepted from the second edge after ``rst_n`` rises and answer disabled
until the walk ends, and updates wait in the queue until then. The exact
sequence is in the interface specification, section Reset.

The memory contents and the register state are lost in scan shift, so reset the
block after any scan operation before you use it.


Port budgets
============

Every port of a channel starts with the channel's prefix, so one budget
covers the channel, and a ready takes its channel's budget in the other
direction. The budgets for each port are in the interface specification,
section Ports.

Budgets count from the mean clock arrival at the block's registers, not from
the clock pin, so the insertion delay cancels. This holds because the port
registers sit at their pins, are not clock-gated, and stay within 30 ps of
the mean arrival. The budgets assume that each input, the clock included, is
driven as by a ``BUFx4_ASAP7_75t_L``, and that each output drives 5 fF. The
minimum delay is 0 on all ports, so the block meets hold with signals that
change right at the edge.

The ECO revision changes two budgets and their readies.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Base (ps)
     - ECO (ps)
   * - ``updateN_*`` inputs, ``updateN_ready`` output
     - 409
     - 500
   * - ``predictN_*`` outputs, ``predictN_ready`` input
     - 364
     - 455

The other budgets are the same in every revision: lookup requests and
``lookupN_ready`` 364 ps, ``flush_valid`` and ``flush_ready`` 409 ps,
``rst_n`` 227.3 ps, and the scan pins 363.7 ps in the functional mode.

Every budget is the top level's, given in ps, and is the same at both
grades. At 1.2 GHz the block keeps less of the cycle behind each budget.
The Robin-BTB specification, section Speed grades, gives the share left to
the block for each port group.

The budgets count from the register nearest the mean clock arrival, which
``make views`` finds on each revision's routed layout at each corner, with
the 5% derate, in OpenSTA. The stand-alone functional SDCs of each
revision's hand-off views name that register and give its early and late
arrival for each corner as numbers, so take the figures from the SDC of the
revision and grade that you use. On the base of release 1.6 (run 42) they
are:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Early (ps)
     - Late (ps)
     - Mean (ps)
   * - SS
     - 288.7
     - 337.2
     - 312.9
   * - TT
     - 217.0
     - 253.9
     - 235.4
   * - FF
     - 177.4
     - 206.5
     - 191.9

A lookup input at SS may therefore arrive at its pin up to 364 ps after the
late arrival, 701.2 ps after the clock edge at the block's clock pin, at
either grade. The SDCs of both ECO revisions name other registers near the
same mean, and their late arrivals at SS lie within 0.5 ps of the base's.


Pins
====

Every signal pin is on M5, and the supply pins are the M9 straps. All wide
interfaces are on the south edge, in the fetch unit's order, which is given
in the interface specification, section Pin order. The south pins are
0.192 um apart, four M5 tracks. The positions below are the pin centres in
die coordinates, as the frozen floorplan places them (runs 14 and 19).

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Group
     - Pins
     - Die x (um)
   * - ``lookup0_*``, ``lookup1_*``
     - 100
     - 119.29 to 138.30
   * - ``predict0_*``, ``predict1_*``
     - 122
     - 138.49 to 161.72
   * - ``update0_*``, ``update1_*``
     - 212
     - 161.92 to 202.43
   * - Free edge
     -
     - 202.43 to 272.65
   * - ``flush_valid``, ``flush_ready``
     - 2
     - 272.65 and 272.84

The north edge holds 19 pins at a pitch of 0.96 um, from west to east:
``scan_in[7:0]`` (LSB first) from x = 131.00 um, ``scan_en``, ``rst_n``,
``clk`` at x = 140.60 um and ``scan_out[7:0]`` up to x = 148.28 um.

The floorplan centres the lookup and prediction pins on the die. The die was
sized from the synthesized area of the frozen RTL, and the outline and these
positions are frozen with it. The Robin-BTB specification, section
Floorplan, derives them.

In the ECO revision the update buses sit 60 um further east, in the same
order and inside the 70.2 um of free edge that the base leaves east of them.
No other pin moves.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group, in the fetch unit's order
     - ``btb``, die x (um)
     - ``btb_eco``, die x (um)
   * - ``lookup0_*``, ``lookup1_*``
     - 119.29 to 138.30
     - 119.29 to 138.30
   * - ``predict0_*``, ``predict1_*``
     - 138.49 to 161.72
     - 138.49 to 161.72
   * - ``update0_*``, ``update1_*``
     - 161.92 to 202.43
     - 221.92 to 262.43
   * - ``flush_valid``, ``flush_ready``
     - 272.65 and 272.84
     - 272.65 and 272.84

All of them are on M5 on the south edge, and the north pins are the same in
both revisions. The LEF of each revision (``views/btb.lef``,
``views/btb_eco/btb.lef``) gives every pin's shape.


Power
=====

The supply pins are the block's M9 straps, VDD and VSS, 2.0 um wide and
running north to south at a pitch of 6.25 um. The M8 straps below them run
east to west at the same pitch. The grid assumes the chip's bumps on a 50 um
grid that starts 25 um from the block's origin in x and y, and puts a VDD and
a VSS strap 1.5 um to either side of every bump column on M9 and every bump
row on M8, so each bump lands beside a crossing of M8 and M9 of its own net.
The drop figures below hold for that alignment only. Connect the chip grid
to all of the M9 straps. M8 and M9 carry no signals, and the block uses all
layers up to M9 inside its outline, so route no chip signal over it.

The block's static drop is held to 2.5% of the supply on each rail. It is
analysed at TT with ideal supplies on the M9 straps nearest each point of the
bump grid, 18 points a rail. The chip grid's own drop down to those points
comes on top of that and must fit the chip's share of the budget.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Value
     - Run
   * - Power on the testbench's workload, TT, 1.1 GHz
     - 145.1 mW
     - 43
   * - SRAMs, part of that power
     - 133.3 mW
     - 43
   * - Spare cells, part of that power
     - 0.14 mW
     - 28
   * - Current on each rail, at 0.7 V
     - 207 mA
     - 43
   * - Static drop, VDD
     - 1.067%, 7.47 mV
     - 43
   * - Static drop, VSS
     - 0.949%, 6.65 mV
     - 43
   * - Power at 1.2 GHz, and the drop on VDD and VSS
     - 158.2 mW, 1.163% and 1.035%
     - 43

The total power and the drop were measured by sign-off on the routed layout.
The SRAM part is each macro's Liberty power plus the requirements' 3 mW for
each 256x64 macro and 5 mW for each 256x128 macro, so it is an estimate, and
the drop rests on it. The earlier estimate was 88 mW, with 68 mW in the
SRAMs.


Scan
====

The block has eight scan chains of SDFH flops, from ``scan_in[i]`` to
``scan_out[i]``. The 8,358 flops of the logic and the 104 spare flops make
eight chains of 1,057 and 1,058 flops, and every chain begins and ends
within 40 um of the north edge, near the scan pins (run 43). The chains are ordered by clock
leaf after the clock tree. In ``btb_meco`` two of the spare flops hold the
port off bits and stay on their chains. SDFH has only an inverted output, and each
hop runs from one flop's ``QN`` to the next flop's ``SI``, so a chain inverts
its pattern when its number of inversions is odd. ``make scan-shift`` traces
every chain, prints whether it inverts, and shifts a pattern through it. Both ECO revisions keep the chains as they are. Each scan port has a buffer, and ``scan_en`` drives the enable
pins through a buffer tree. Shift with ``scan_en`` high and ``clk`` at
100 MHz, so a load takes 1,045 shift cycles, about 10.5 us. In shift each port has 40% of the
10 ns period. While ``scan_en`` is high the clock gates pass the clock. The
SRAM macros are not in the chains. In the functional mode hold ``scan_en``
low, and its budget is 363.7 ps at both grades, 40% of the 1.1 GHz period.

The scan shift constraints hold the ``SE`` pins of the scan flops at 1
rather than the ``scan_en`` port, because a timer that reads the kit's clock
gate model passes no clock edge through a gate whose test enable is held at
1. ``scan_en`` is then timed to the test enables of the clock gates. With
the kit's libraries at SS and FF, the layouts of both revisions have no unconstrained
endpoint in either mode (``make check-endpoints``), and the stand-alone shift
constraints give the scan ports the same slack as the project's. With the
shift constraints of release 1.0, which held ``scan_en`` at 1, 11,836
endpoints were unconstrained and no path from ``scan_in`` or to ``scan_out``
was timed in such a timer. The sign-off command's own shift timing passed
through the gates with either file. Its timing checks pass with the new
constraints on both revisions. The worst shift setup slack at SS is now
5.13 ns, down from 5.50 ns, because the worst path now runs from
``scan_en`` to the test enable of a clock gate. The hold slack is unchanged.


Hand-off views
==============

``make views`` builds these views of the base revision from the final
database into ``build/btb/views``, ``make eco-views`` builds the ECO
revision's into ``build/btb_eco/views`` and ``make meco-views`` the
metal-only revision's into ``build/btb_meco/views``, each view in a session
of its own with one corner loaded. The LEF and the Liberty files are also
committed in ``views/``, ``views/btb_eco/`` and ``views/btb_meco/``, where
sign-off compares them with fresh ones. Every revision keeps the cell name
``btb``. The guide in that
folder says how to read the models.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - The full layout, merged with the standard cells and the SRAM macros
   * - LEF
     - The abstract (``views/btb.lef``), with the outline, 455 signal pins on
       M5, the supply pins on the M9 straps and every used layer blocked
   * - Liberty
     - Timing models of the ports at SS, TT and FF (``views/btb_SS.lib`` and
       the others), with the clock latency, written from the functional
       constraints without the clock port's driving cell
   * - Netlist
     - Verilog netlist with the scan chains stitched
   * - SPEF
     - Parasitics of the routed block at each corner
   * - SDC
     - Stand-alone constraints of the functional mode for each grade and of
       the scan shift mode, with the port budgets counted from the clock
       arrival of the routed block, given for each corner as numbers

Each revision's views folder holds three stand-alone SDC files. Take the
functional file of your grade together with the shift file:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Mode and grade
   * - ``btb_func.sdc``
     - functional mode at 1.1 GHz (909.09 ps)
   * - ``btb_func_1200.sdc``
     - functional mode at 1.2 GHz (833.33 ps)
   * - ``btb_shift.sdc``
     - scan shift at 10 ns, for both grades

The files carry the period as a number. ``make check-views`` (and
``eco-check-views``, ``meco-check-views``) compares each of them with the
project's constraints at that file's period. There is one set of Liberty
models for each revision, for both grades, because the timing arcs of a
port do not depend on the period. Only the constraints that you time them
against do.

The models of both revisions agree with flat timing of the block in OpenSTA
within 0.6 ps on the ports that ``make check-views`` compares. The layout
tool's own timer switches tied inputs of a gate together and reads the
input holds up to 6.6 ps worse, so keep 7 ps of hold margin on the block's
inputs in a top that is timed that way.


Spare cells and the metal-only revision
=======================================

The base holds 52 spare modules of 14 cells: two INVx2, BUFx2, NAND2x1,
NOR2x1, AND2x2, OR2x2, AO21x1, OA21x2, XOR2x1 and AO22x1 in LVT, two
SDFHx1 scan flops and a TIELOx1 that ties every spare input low. They are
named ``spare_<k>_<cell>``, lie in the south strip, the six macro channels
and the north strip, and every placed cell is within 25 um of a module's
gates. The spare flops stand apart from their gates, within 15 um of an
ungated register, so that the tree builder clocks them with real registers.
Every placed cell lies within 108.3 um of a spare flop, and the flops of the
modules in the macro area lie far from their gates (run 43). They
sit on the scan chains with D tied low. A later change in metal can take
them, as ``btb_meco`` does.

``btb_meco`` has the base's pins, outline, clock tree, placement and
supply layers, and the same budgets. Its only change of function is in the
enable packet: bits 1:0 of ``updateN_target`` turn lookup port 0 or 1 off,
and a port that is off answers every lookup as disabled, at the same
latency (interface specification, section Lookup ports off). A packet with
these bits clear keeps the meaning that it has in the base, so software
written for the base runs unchanged. The revision uses 15 spare cells,
changes 26 nets and lets the router move 161 of the 756 nets near them
(run 42). Take its timing models, not the base's, for a chip that uses it.


Hold margin at the top
======================

The block's own hold slack at FF is +7.7 ps in the base and in both ECO
revisions (run 43). The timing models of
both revisions agree with flat OpenSTA timing of the block within 0.6 ps on
the ports that the views check compares. In the models of run 14, written
with the layout tool's joint switching of tied gate inputs, the hold of
``predict0_ready`` was 6.6, 5.0 and 4.2 ps more pessimistic than flat timing
at SS, TT and FF. That setting is now off in the views. A top that is timed
with joint switching on can still see the block's input holds up to 6.6 ps
worse than the models, so keep 7 ps of hold margin on the block's inputs
there. A block timed flat inside a top can also lose a few ps of hold to the
top's wires and drivers, so do not spend the block's own hold slack at the top.


What was not checked
====================

* The DRC deck of the sign-off command ran on 87 of the die's 435 windows,
  which it draws at random. Markers of the 13 rules that stock blocks break
  too are not judged.
* The SRAMs have typical timing views only, so every path that touches a
  macro is an estimate, with twice the cell derate. Their power is the
  Liberty's figure plus the specification's 3 and 5 mW, so the power and the
  static drop are estimates. The activity comes from a run without cell
  delays, so glitch power is left out.
* One set of RC rules serves every corner, so the three SPEF files carry the
  same parasitics.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device, and the SRAMs are black boxes taken
  as their LEF pins.
* Equivalence was proved with ``scan_en`` at 0 and without the scan
  outputs. The chains are checked by ``make scan-shift``.
* Three mutants of the update queue survive the testbench. 95 and 106 clear
  a queue entry's state when ``scan_en`` opens its clock gate, and differ
  from the RTL when ``scan_en`` rises in functional operation (run 29). With
  ``scan_en`` low none of the three, 99 included, was decided. Keep
  ``scan_en`` low outside scan.
* In both ECO revisions pieces of changed wire still lie near clock wires
  without a coupling capacitor in the extraction (381 in ``btb_eco``, 242 in
  ``btb_meco``), and the changed nets cross clock wires on the next layer.
  No clock cell or wire changed, and the clock pins move by at most 0.543
  and 0.130 ps at the extracted coupling and 0.744 and 0.257 ps at twice it
  (run 42).
* The equivalence proof of ``btb_meco`` against the patched RTL starts from
  a reset (``rst_n`` low for two clock cycles). From any power-up state it
  gave no answer.


Open items
==========

* The ECO revision ``btb_eco`` moves the update pins to 221.92 to 262.43 um
  and passes sign-off with 188 cells resized (0.34%). Its setup slack is
  +122.5 ps at 1.1 GHz and +46.8 ps at 1.2 GHz, and its hold slack
  +7.7 ps (run 43).
* ``BANKS`` stays 4. At that value the design has 44,343 cells after
  synthesis (runs 14 and 22), about half of the requirements' estimate of
  80,000, so the specification's cell ceiling was corrected to 90,000 at RTL
  freeze.
* The SRAMs stand upright in columns, because turned rows gave no clean pin
  access (run 04). The change is inside the block and kept the pin edges and
  the pin order. It was reviewed with the power grid on the layout of run 13
  (Robin-BTB design review).
* The ECO awaits the execution cluster owner's approval, so the base and
  both ECO revisions are delivered. Both ECO stages repair against the
  1.2 GHz constraints, so that a 1.2 GHz block with the moved update pins
  exists if the change is approved.
