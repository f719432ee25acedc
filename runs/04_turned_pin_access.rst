Turned SRAMs: no pin access
===========================

The first floorplan turned every SRAM on its side (R90 and R270), so that
each bank formed one row with its pin edge to a channel: banks 0 and 1 faced
across one channel, banks 2 and 3 across a second. Placement met timing
(+63.5 ps setup at SS, 48,421 cells). A probe run took the placement through
global and detailed routing outside the flow, without a clock tree, to see
whether the SRAM pins can be reached.

First probe
-----------

The detailed router stopped at once::

    [ERROR DRT-0073] No access point for u_bank\[1\].u_way\[0\].one_macro.u_ram/rd_out[0] (fakeram_256x64).
    3288 pins have none ... 3288 pins of blocks lie on no track of their layer

The SRAM pins are small M4 squares. Turned on its side, a macro puts all of
them on its north or south edge, and M4 runs east to west, so a pin is only
reachable where that edge lies on an M4 track. A south edge can be put there
from a row boundary, a north edge cannot, because the macro's height
(16.72 um) leaves its top edge off the 6 nm grid on which the rows and the M4
tracks meet.

Second probe
------------

With each turned macro moved off the row grid until its pins sat on M4 and
M5 tracks, every pin had access points, but routing ended with 7,101
violations that do not move::

    3288  Short            M4  signal wire against the SRAM obstruction
    2596  Metal Spacing    M4  signal wire against the SRAM's M4 supply pins
     688  Corner Spacing   M4  same
     414  EOL spacing      M4  same

All of them lie on the four pin edges (y = 54, 64, 101 and 112 um). The
macro obstructs M4 over its whole area and its supply pins run on M4 up to
the pin edge, so on a turned macro every pin must be entered on M4 across
the preferred direction, right beside the supply pins. That cannot be made
clean by placement or routing settings.

Decision
--------

The architecture's fall-back is taken: the SRAMs stay upright in columns,
flipped in facing pairs, so that their pins face a channel on the west or
east edge and are entered along M4. Run 05 has the result.
