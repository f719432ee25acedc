Power grid for the SRAM current
===============================

The block draws 144 mW on the workload at TT, and 133 mW of it is SRAM
power. Each 256x64 macro takes about 6.2 mW and each 256x128 macro about
8.3 mW, which is its Liberty power plus the 3 mW and 5 mW of the
specification. Nearly all of the supply current therefore runs from the
bumps, 50 um apart, down to the M4 pins of the twenty SRAMs, and
``flow/pdn.tcl`` is built around that path.

First run
---------

The first sign-off of the routed layout (run 10) failed the drop limit of
2.5%::

    fail drop/VDD: 3.0047 % (at most 2.5), 21 mV at u_bank[2].u_way[1].one_macro.u_ram (150.434, 68.688)
    fail drop/VSS: 3.4553 % (at most 2.5), 24.2 mV at u_bank[2].u_way[0].one_macro.u_ram (150.434, 111.504)

Its voltage and current files (``ir/VDD.voltage.csv``, ``ir/VDD.current.csv``
and the same for VSS) show where the drop was taken.

- The bump rows at y = 25, 75 and 125 um fell between the M8 straps, which
  had a pitch of 10.8 um, up to 4.0 um (VDD) and 3.6 um (VSS) from the
  nearest strap of their own net. The whole current of a bump, up to 9.9 mA
  on VDD and 17.5 mA on VSS, ran along a 1.6 um M9 strap to reach M8. At
  sign-off's 0.4 ohm a square, 1.6 um of that strap is 0.4 ohm, so the worst
  VSS bump lost about 7 mV before its current reached the mesh.
- The analysis draws each SRAM's current from the middle of its M4 pins (the
  SRAM terminal sits on the SRAM's vertical centre line in the voltage file).
  The three 0.12 um M5 straps of each net that crossed an SRAM lay 2.4 to
  8 um from that line, so every pin carried its current sideways first, up to
  0.11 mA over 2.4 um of 0.096 um M4, about 1.4 mV.
- Above M5, each 256x64 SRAM's 8.9 mA passed 24 V5 vias of two bar cuts,
  up to 0.54 mA each, and then M6 straps of 0.288 um, on which it ran up to
  5.4 um to the nearest M7 strap (10.8 um pitch).

The cells averaged 10.5 mV of drop on VDD and 9.5 mV on VSS, and the SRAM
terminals 13.9 to 21.0 mV on VDD and 15.0 to 24.2 mV on VSS.

Fix
---

The grid now differs from the first run in these layers:

==========  ==========================  ==============================================
Layer       Before                      After
==========  ==========================  ==============================================
M5, core    0.12 um, 5.4 um pitch       0.12 um, 2.7 um pitch
M5, SRAMs   core straps                 0.408 um, three pairs 5.4 um apart, one on
                                        the centre line
M6, SRAMs   core straps, 5.4 um pitch   0.288 um, 2.7 um pitch
M7, SRAMs   core straps, 10.8 um pitch  0.544 um, three pairs 5.4 um apart, one on
                                        the centre line
M8, M9      1.6 um, 10.8 um pitch       2.0 um, 6.25 um pitch, a VDD and a VSS strap
                                        1.5 um to either side of each bump row and
                                        column
==========  ==========================  ==============================================

M8 and M9 carry no signals, so their straps take the largest width that the
rule deck allows (2.0 um, rules M8.W.5 and M9.W.5) at 1.0 um spacing. Their
pitch is an eighth of the bump pitch, and every bump now lands next to the
M8 and M9 crossing of its own net, which holds a V8 array of 17 by 18 cuts.
``signoff/btb.toml`` has the feed points recomputed for the new M9 straps,
the strap of each net nearest each grid point (x = 26.5 um and 23.5 um for
the grid point at x = 25 um, and so on every 50 um).

The SRAMs have their own grid from M4 to M8. Its M5 and M7 pairs are
symmetric about each SRAM's centre line, so the SRAM current climbs straight
up through seven V4 cuts at each pin, seven V5 bars at each M6 crossing and
an M6 crossing every 2.7 um, and reaches M8 without a long run on M6. The
SRAM grid takes no halo. A trial with the SRAMs' 2 um halo on it, as the old
script had, stopped the core straps at the halo edge and left the first rail
above the top SRAMs without a via over 22 um.

The core M5 pitch went from 5.4 to 2.7 um because of the rows in the
channels, which are 5.3 um long between two SRAM halos. With one VDD strap
every 5.4 um a row end could lie 5 um from its nearest via, and a clock
buffer there (``clkbuf_leaf_2_clk`` at 208.2, 96.4 um) was the worst point
of the first candidate grid once the SRAMs were fixed.

Runs
----

Both candidate grids were first put into the routed database of run 08 in
place of its own grid, with the signal wires left as they were, and only
power and ir were run on that database. It is not a valid layout, and its
routing was not checked.

=====================================  ==============  ==============
Candidate on run 08's routing          drop/VDD        drop/VSS
=====================================  ==============  ==============
Core M5 at 5.4 um, rest as above       1.46% 10.3 mV   1.39% 9.75 mV
Core M5 at 2.7 um (the final grid)     1.08% 7.56 mV   1.01% 7.06 mV
=====================================  ==============  ==============

The layout was then rebuilt from the floorplan with the final script and the
netlist of run 10, and signed off with::

    signoff run signoff/btb.toml -D build=BUILD --only power,ir,routing,slack -j 4

===============================  ==============================  ==============================
Figure                           Run 10                          This run
===============================  ==============================  ==============================
drop/VDD                         3.00%, 21.0 mV, at              1.06%, 7.40 mV, at
                                 ``u_bank[2].u_way[1]``          ``u_bank[0].u_way[0]``
drop/VSS                         3.46%, 24.2 mV, at              1.01%, 7.04 mV, at
                                 ``u_bank[2].u_way[0]``          ``clkbuf_leaf_17_clk``
Average drop, VDD and VSS        10.9 mV, 10.2 mV                3.6 mV, 3.3 mV
SRAM terminals, VDD              13.9 to 21.0 mV                 4.2 to 7.4 mV
Power on the workload            144.2 mW                        144.7 mW
Setup slack, all modes/corners   +49.8 ps                        +53.8 ps
Hold slack, all modes/corners    +7.5 ps                         +8.0 ps
Routing check                    pass                            pass
Router DRC violations            0                               0
Overflowing gcells               0                               0
Cells                            57,496                          58,838
Design area                      25,263 um2                      25,408 um2
Signal wire                      693,776 um                      706,527 um
===============================  ==============================  ==============================

The new straps take routing resource over the SRAMs. The global router
counted 10% fewer M5 tracks and 7% fewer M7 tracks than in run 07, and
their use rose to 16.0% and 17.1%. Its tightest area was 118% of what
detailed routing can fill, against 120% in run 07, and no gcell overflowed
after repair. The denser core M5 took 3% of the M3 and M4 tracks with its
via stacks to the rails. The detailed router ended without a violation.

The layout with the new grid also passed sign-off's grid, macros, lvs and
drc checks (``--only grid,macros,drc,lvs``). The deck ran on 87 of the 435
windows and found no judged marker. Of its 116,340 markers in rules that
stock blocks break too, most are AUX.2 markers of V4 to V7 in the via
arrays.

The layout was rebuilt once more from the floorplan with the old grid
script, on the same flow scripts and netlist. It gave run 08 exactly (57,496
cells, setup +40.6 ps and hold +7.4 ps after routing), so the other
differences in the table come from the new grid, through a different
placement and clock tree. The tree has 961 buffers against 831, and its mean
insertion delay at the tree step is 350 ps against 312 ps. The insertion
delay cancels in the port budgets, and the slack after routing is larger
than before.

Not checked
-----------

The drop is static and at TT, as sign-off computes it. Current density was
not judged, because the ASAP7 technology LEF gives no limit. The SRAMs'
current is drawn from their centre lines, as the analysis models it. The
outer strap pairs are there for a current that spreads over the array, but
no run measured that case. The worst cells now sit at the ends of rows
beside the SRAM halos, and a larger clock buffer placed there would raise
the figure. The deck ran on a fifth of the windows only. The other
sign-off checks, placement, electrical, clocks and the function checks among
them, were not run on this layout.
