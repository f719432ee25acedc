Upright SRAM columns
====================

The SRAMs now stand upright in twelve columns of one target word's height
(84 um): for each bank, ways 0 and 1 stacked, the target word, and ways 2 and
3 stacked, bank by bank from west to east. Neighbouring columns face each
other in pairs (MY and R0) across a channel of 9.3 um, and the pairs stand
back to back with their 2 um halos touching. Every macro sits on the site
and row grid with its M4 pins on tracks. The south strip below the columns
is 48.3 um high and holds the port pipelines, the crossbar and the update
queue, and the bank logic where the placer puts it. The core is
276.9 x 138.5 um (2.0:1), sized at 62% from the measured area.

=====================  ===================  ===================
Figure                 Run 04 (turned)      Run 05 (upright)
=====================  ===================  ===================
Worst setup slack      +63.5 ps             +50.3 ps
Total negative slack   0                    0
Worst hold slack       -9.0 ps              -9.1 ps
Placed cells           48,421               46,753
SLVT share             9.3%                 4.6%
Global route overflow  not kept             0
Tightest gcells        not kept             120%, 4.2% of the
                                            die over 100%
Detailed route probe   7,101 violations     0 violations
=====================  ===================  ===================

The synthesized netlist has 42,441 cells (8,762 registers); the RTL was
still changing between the runs, so the cell counts differ by more than the
floorplan explains.

Worst paths
-----------

No path misses at placement. The worst still lie in the credit logic behind
``lookupN_ready`` and in the update queue's dispatch::

    u_port1.u_buffer.occupied[1] -> u_port1.lookup_ready                 +50.3 ps
    u_queue.age_column[7].entry_older[2] -> u_queue.bank_dispatch[2].target[25]   +50.5 ps

They are logic-bound, as in run 03 (16 to 20 stages, under 40 ps of wire).

Route probe
-----------

The probe took the placement through global and detailed routing outside
the flow, without a clock tree or timing repair. Detailed routing finished
in 35 s with no violation and 675,441 um of wire on M2 to M7, none on M1,
M8 or M9. The floorplan check, run on the routed DEF, passes.

.. image:: img/04_upright_columns.png

Sign-off, early
---------------

``signoff run signoff/btb.toml --early build/btb/place/btb.def`` passed
lock, placement (taps), sdc, constrained and exceptions, and gave SIGNOFF
PARTIAL.

Not checked
-----------

The probe's routing had no clock tree and no hold repair, so it shows pin
access and congestion, not a routed design. The turned rows of run 04 are
no longer in the flow.
