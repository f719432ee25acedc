===========================
Robin-BTB integration notes
===========================

Robin-BTB is the fetch-block branch target buffer of one core, and the chip
places eight of them. Each is one hardened block, ``btb`` for the base
revision and ``btb_eco`` for the ECO revision, with one clock, one reset, the
fetch and update channels on its south edge and its supply pins on M9. The
die is 280.368 by 141.75 um in the floorplan of run 05 of the run records.
The design has been synthesized and placed, and its placement has passed a
detailed-route probe without a clock tree (run 05). The clock tree, the full
routing and sign-off have not run, so the timing, clock latency and current
here are estimates until the hand-off views exist.


Clocking
========

The block has one clock, ``clk``. It runs at 909.09 ps (1.1 GHz) in the
functional mode and at 10 ns in scan shift, synchronous to the memory fabric.
There are no other clocks and no crossings. The clock pin is at the centre of
the north edge, at x = 140.17 um.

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

Every signal pin is on M5, and the supply pins are the M9 straps. All wide
interfaces are on the south edge, in the fetch unit's order, which is given
in the interface specification, section Pin order. The south pins are
0.192 um apart, four M5 tracks. The positions below are the pin centres in
die coordinates, as the floorplan of run 05 places them.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Group
     - Pins
     - Die x (um)
   * - ``lookup0_*``, ``lookup1_*``
     - 100
     - 118.86 to 137.87
   * - ``predict0_*``, ``predict1_*``
     - 122
     - 138.06 to 161.29
   * - ``update0_*``, ``update1_*``
     - 212
     - 161.48 to 202.00
   * - Free edge
     -
     - 202.00 to 272.22
   * - ``flush_valid``, ``flush_ready``
     - 2
     - 272.22 and 272.41

The north edge holds 19 pins at a pitch of 0.96 um, from west to east:
``scan_in[7:0]`` (LSB first) from x = 130.57 um, ``scan_en``, ``rst_n``,
``clk`` at x = 140.17 um and ``scan_out[7:0]`` up to x = 147.85 um.

The floorplan centres the lookup and prediction pins on the die and sizes the
die from the synthesized area, so these positions hold for the netlist of
run 05 and move if the area changes before the RTL is frozen. The Robin-BTB
specification, section Floorplan, derives them.

In the ECO revision the update buses sit 60 um further east, at 221.48 to
262.00 um, in the same order and inside the 70.2 um of free edge that the
base leaves east of them. No other pin moves.


Power
=====

The supply pins are the block's M9 straps, VDD and VSS, 1.6 um wide and
running north to south, with one strap of each net every 10.8 um. Connect the
chip grid to all of them. M8 and M9 carry no signals, and the block uses all
layers up to M9 inside its outline, so route no chip signal over it.

The block's static drop is held to 2.5% of the supply on each rail, measured
from feed points on its M9 straps every 50 um. The chip grid's own drop down
to those points comes on top of that and must fit the chip's budget. The
current is estimated at about 126 mA a rail, of which the 20 SRAM macros take
68 mW of the 88 mW total.


Scan
====

The block has eight scan chains of SDFH flops, from ``scan_in[i]`` to
``scan_out[i]``. The 8,762 flops make six chains of 1,095 and two of 1,096,
and every chain begins and ends within 40 um of the north edge, near the scan
pins (run 05). Shift with ``scan_en`` high and ``clk`` at 100 MHz, so a
load takes 1,096 shift cycles, about 11 us. In shift each port has 40% of the
10 ns period. While ``scan_en`` is high the clock gates pass the clock. The
SRAM macros are not in the chains. In the functional mode hold ``scan_en``
low, and its budget is 40% of the period.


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

* The clock tree, hold repair, the full routing and sign-off have not run.
  Timing, clock latency and current are estimates. At placement, with ideal
  clocks, the worst setup slack is +50.3 ps on the credit logic behind
  ``lookupN_ready`` and the worst hold slack is -9.1 ps on the scan inputs
  (run 05).
* ``BANKS`` stays 4. At that value the design has 42,441 cells after
  synthesis (run 05), about half of the requirements' estimate of 80,000.
* The outline and the pin positions follow the synthesized area until the
  RTL is frozen.
* The SRAMs stand upright in columns, because turned rows gave no clean pin
  access (run 04). The change is inside the block and kept the pin edges and
  the pin order. Its independent review is planned.
* The ECO awaits the execution cluster owner's approval, so both revisions
  are delivered.
