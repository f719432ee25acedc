Margin behind the prediction readies
====================================

With the ECO's budgets the thinnest port path of the frozen layout was
``predict1_ready`` to the response buffer of port 1, +9.2 ps in the flow's
timing (run 15) and +15.6 ps at sign-off after the ECO (run 16). Three
changes were tried on the frozen RTL and outline, each from the final
layout of commit d3932aa's flow at four threads, and timed with
``make eco-budget-trial`` and ``make eco``. None is kept.

Paths
-----

The two hold buffers at the ``predict1_ready`` pin (52.5 ps at SS, 22.9 ps
at FF) and the one on the ``predict0_ready`` trunk (28.3 ps) are not needed
on the extracted wires: the readies' worst hold at FF is +36.1 and
+44.4 ps. The route stage put them in. The ``predict1`` pair came from the
end of setup repair, which pads failing hold ends as it finishes, and the
``predict0`` buffer from the hold repair with its 5 ps margin. The clock
tree stage added none. The hold-critical sinks are the address registers of
the response buffer, on a short branch. The setup-critical sinks are its
type and queued-entry registers, behind the whole trunk and the select.

The response buffers stand at x = 20 to 73 um, their pins at 138.7 and
150.4 um, with about 80 um of trunk wire. The registers' clock runs about
50 ps ahead of the reference register that the budgets count from, but most
of that is the 5% derate at SS with no credit for a common clock path. The
spread of the port registers at sign-off is 4 to 5 ps against 45.5 ps, so
the tree's latency was left alone: a later clock on these registers would
raise the port-skew figure for a few ps.

Trials
------

A. The buffer and inverter trunks of both readies are marked do-not-touch
during setup and hold repair at the route stage, and released after.

B. A region per response buffer, 29 by 20 um on either side of the boundary
of the ``predict0`` and ``predict1`` pins, holds the buffer's registers and
the cone that feeds only them (about 2,260 cells each).

C. Double spacing on the trunk nets, before global routing.

==========================================  =======  =======  =======  =======
Figure                                      Base     A        B        C
==========================================  =======  =======  =======  =======
``predict0_ready`` in, ECO budgets (ps)     +25.5    +20.7    -26.7    +18.3
``predict1_ready`` in, ECO budgets (ps)     +9.2     +66.6    -29.8    +39.4
``update0`` in, ECO budgets (ps)            +119.2   +119.9   +83.7
``update1`` in, ECO budgets (ps)            +124.0   +125.5   +85.5
Setup, whole design, base budgets (ps)      +46.1    +50.0    +44.5
Hold at FF, whole design (ps)               +6.9     +6.4     +6.4
Cells                                       58,205   58,209   59,967   58,286
Sign-off setup, base (ps)                   +62.1    +64.3
Sign-off hold (ps)                          +8.6     +7.6
Sign-off setup, ECO revision (ps)           +15.6    +27.9
==========================================  =======  =======  =======  =======

Flow figures come from the flow's extraction. The sign-off figures of A
come from ``signoff run --only placement,macros,grid,routing,parasitics,
slack,electrical,clocks`` on the base and ``--only frozen,slack,electrical``
on its ECO; they all passed. Empty cells were not measured.

B moved the readies' branches next to the pins, where hold repair at the
clock tree stage padded the port net and the trunk, and the select nets got
weak drivers. The update logic that it pushed aside lost 35 ps. C raised the
cell count and helped less than A.

Every port group of trial A, in the flow's timing, setup at SS and hold at
FF, against run 15:

==================================  =============  =============  ===========
Port group                          Base budgets   ECO budgets    Hold, FF
==================================  =============  =============  ===========
``update0_*`` inputs                210.2 / 210.9  119.2 / 119.9  17.0 / 19.4
``update1_*`` inputs                215.0 / 216.5  124.0 / 125.5  19.4 / 19.3
``update0_ready``                   274.2 / 277.0  183.2 / 186.0  39.1 / 39.3
``update1_ready``                   238.1 / 243.2  147.1 / 152.2  55.3 / 54.1
``predict0_*`` outputs              256.6 / 263.1  165.6 / 172.1  56.6 / 57.1
``predict1_*`` outputs              221.8 / 223.8  130.8 / 132.8  55.5 / 55.5
``predict0_ready``                  116.5 / 111.7  25.5 / 20.7    36.1 / 35.8
``predict1_ready``                  100.2 / 157.6  9.2 / 66.6     44.4 / 40.6
==================================  =============  =============  ===========

Each cell gives run 15, then trial A, in ps. After ``make eco`` on trial A's
base, the ECO revision's readies stood at +20.7 (``predict0_ready``) and
+66.6 ps (``predict1_ready``), against +25.4 and +9.1 ps on the frozen
base, its update inputs at +80.6 and +76.3 ps (+77.2 and +84.8), and the
ECO changed none of the 58,209 cells.

Decision
--------

A lifts the worst ECO port path from +9.2 to +20.7 ps (flow) and from +15.6
to +27.9 ps (sign-off), but ``predict0_ready`` drops from +25.5 to +20.7 ps,
because its 76 um trunk wire was routed with 23.8 fF in place of 17.5, and
the sign-off hold slack drops from +8.6 to +7.6 ps, on a scan path in the
update queue that the different hold repair reaches. The port register spread
(5.2 to 5.5 ps), the worst slew (0.2149 to 0.2332 ns) and the hold buffers
(8,628 to 8,632) also moved the wrong way. Hold limits it, so the flow stays as it was, and the frozen layout of run 14 stays the
base. The margins of both revisions remain those of runs 15 and 16.

Not checked
-----------

The drop, the DRC and LVS, and the mutant and bench checks were not run on
trial A, and the cause of its 1 ps hold loss was not traced to an endpoint.
Useful skew on the response buffers was not tried.
