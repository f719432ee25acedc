Cell count and bank count
=========================

The specification plans about 80,000 cells and lets the bank count, the
parameter ``BANKS``, lie between 2 and 4 to come near it. The first
synthesis of the whole RTL, at ``BANKS = 4``, gave 41,825 cells with 8,255
registers and 22,588 um2 of area, macros included (the first placement of
run 01 read it). The RTL then still changed in the update queue.

=================================  ========  =========  ==============================
Synthesis                          Cells     Registers  Source
=================================  ========  =========  ==============================
First, BANKS = 4                   41,825    8,255      run 01's netlist
Commit 4a8d505, BANKS = 4          42,441    8,762      ``make synth``, synth.log
Commit 4a8d505, BANKS = 2          29,159               synthesis of the top alone,
                                                        with estimated wires
=================================  ========  =========  ==============================

Four banks come nearest the estimate, so ``BANKS`` stays 4. At two banks
the design loses about a third of its cells, as the specification expects,
and gains port conflicts. The design stays at about half of the planned
size; no logic was added to reach it. The sign-off command's size check
passes (42,295 mapped cells, run 10, against a ceiling of 1.5 times the
locked 160,000).
