Fill and GDS of the routed design
=================================

``flow/final.tcl`` fills the rows of the routed design of the routing run
record, writes the final database and DEF before any extraction, and times
the result on extracted parasitics. ``flow/gds_merge.py`` then streams the
DEF through KLayout with the kit's layer map and puts the kit's cell layouts
in place of the LEF views, keeping every cell as an instance.

=========================  ====================================
Figure                     Final
=========================  ====================================
Worst setup slack (SS)     +40.6 ps
Worst hold slack (FF)      +7.4 ps
Cells                      57,496, with 5,400 taps and 20 SRAMs
Filler cells               286,633
Design area                25,263 um2 (66% of the core)
Cells merged from the GDS  160
Black boxes                fakeram_256x64, fakeram_256x128
=========================  ====================================

The rows hold cells of two threshold flavours, and the filler step refused
to fill next to SLVT cells with LVT fillers alone::

    [ERROR DPL-0050] No fillers found for SLVTN.

The script now takes the filler cells of every library that is loaded.

The first GDS left the SRAM cells empty, because KLayout takes a LEF macro
with a FOREIGN name for a layout that comes from elsewhere. The merge now
draws every macro from its LEF first, so the SRAMs keep their M4 pins and
labels, and then replaces each standard cell with its GDS. The merge fails
if a cell other than an SRAM finds no GDS, or if any of V1 to V8 is empty.

.. image:: img/08_final.png

Not checked
-----------

Neither the kit's DRC deck nor sign-off's layout and deck checks were run on
this GDS. Decap cells were left out.
