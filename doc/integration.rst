===========================
Robin-BTB integration notes
===========================

Robin-BTB is the fetch-block branch target buffer of one core, and the chip
places eight of them. Each is one hardened block, ``btb`` for the base
revision and ``btb_eco`` for the ECO revision, with one clock, one reset, the
fetch and update channels on its south edge and its supply pins on M9. The
outline is planned at about 292 by 148 um. No synthesis or layout has run
yet, so the figures here are estimates until the hand-off views exist.


Clocking
========

The block has one clock, ``clk``. It runs at 909.09 ps (1.1 GHz) in the
functional mode and at 10 ns in scan shift, synchronous to the memory fabric.
There are no other clocks and no crossings. The clock pin is at the centre of
the north edge.

The insertion delay inside the block is estimated at about 300 ps. The timing
model gives the measured latency. Balance the chip's clock to the fetch unit
and to branch resolution against that latency, because the port budgets count
from the mean clock arrival at the block's registers.


Reset
=====

``rst_n`` is active low and synchronous to ``clk``. Drive it from the
cluster's reset synchronizer, and hold it low for at least 8 cycles. Its
input budget is 25% of the period. The block registers it once, and all
readies fall at the first edge that samples it low.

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

The other budgets are the same in both revisions.


Pins
====

All wide interfaces are on the south edge, in the fetch unit's order, which
is given in the interface specification, section Pin order. The pins are on
M5 at a pitch of 0.384 um. ``clk``, ``rst_n`` and the scan pins are on the
north edge. The positions of the pin groups are derived in the Robin-BTB
specification, section Floorplan.

In the ECO revision the update buses sit 60 um further east, in the same
order, inside the 70 um of edge that the base leaves free east of them. No
other pin moves.


Power
=====

The supply pins are the block's M9 straps, VDD and VSS. Connect the chip grid
to all of them. M8 and M9 carry no signals, and the block uses all
layers up to M9 inside its outline, so route no chip signal over it.

The block's static drop is held to 2.5% of the supply on each rail, measured
from feed points on its M9 straps every 50 um. The chip grid's own drop down
to those points comes on top of that and must fit the chip's budget. The
current is estimated at about 126 mA a rail, of which the 20 SRAM macros take
68 mW of the 88 mW total.


Scan
====

The block has eight scan chains of SDFH flops, from ``scan_in[i]`` to
``scan_out[i]``, each about 1,040 flops long (estimate) and balanced within
one flop. Shift with ``scan_en`` high and ``clk`` at 100 MHz. In shift each
port has 40% of the 10 ns period. While ``scan_en`` is high the clock gates
pass the clock. The SRAM macros are not in the chains. In the functional
mode hold ``scan_en`` low, and its budget is 40% of the period.


Hand-off views
==============

The Makefile will build these views for each revision from the routed
database. None has been built yet.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - The full layout, merged with the standard cells and the SRAM macros
   * - LEF
     - The abstract, with the outline, signal pins on M5, supply pins on M9
       and obstructions
   * - Liberty
     - Timing model of the ports at the SS and FF corners, including the
       clock latency
   * - Netlist
     - Verilog netlist with the scan chains stitched
   * - SPEF
     - Parasitics of the routed block at each corner
   * - SDC
     - Constraints of the functional and scan shift modes


Open items
==========

* Nothing has been synthesized, placed or routed, and sign-off has not run.
  The area, outline, pin positions, timing, clock latency and current here
  are estimates.
* The bank count is planned at four. Two banks remain allowed, and the choice
  is made after the first synthesis. It changes neither the ports nor the
  macro count.
* The outline and the pin positions are recomputed from the synthesized area
  at RTL freeze.
* Pin access of the turned SRAM macros is unproven until the floorplan trial
  routes. The fall-back arrangement changes the inside of the block but not
  its pins.
* The merge step is the block's thinnest path, at an estimated 87 ps of
  slack.
* The ECO awaits the execution cluster owner's approval, so both revisions
  are delivered.
