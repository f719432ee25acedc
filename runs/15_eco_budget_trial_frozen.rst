Frozen layout timed with the ECO port budgets
=============================================

The final layout of run 14 (commit 4d24eca, the frozen RTL and outline) was
timed with the port budgets of the ECO revision, as in run 11, with::

    make eco-budget-trial THREADS=2

It ran in the clean checkout of run 14, after its CI run had built the
layout. ``constraints/btb_eco_budgets.sdc`` replaces the ``-max`` delays of
the update inputs and ``updateN_ready`` (500 ps) and of the prediction
outputs and ``predictN_ready`` (455 ps). The timing uses the flow's own
extraction, not sign-off's, and the update pins stay where the base puts
them.

Results
-------

Every port group moved by exactly 91.0 ps, and hold did not move.

==================================  ============  ===========
Whole design                        Base budgets  ECO budgets
==================================  ============  ===========
Worst setup slack (SS)              +46.1 ps      +9.2 ps
Total negative slack (SS)           0.0 ps        0.0 ps
Worst hold slack (FF)               +6.9 ps       +6.9 ps
==================================  ============  ===========

=======================================  ========  ========  ========
Port group                               Base      ECO       Hold, FF
=======================================  ========  ========  ========
``update0_*`` inputs to registers        +210.2    +119.2    +17.0
``update1_*`` inputs to registers        +215.0    +124.0    +19.4
Register to ``update0_ready``            +274.2    +183.2    +39.1
Register to ``update1_ready``            +238.1    +147.1    +55.3
Registers to ``predict0_*`` outputs      +256.6    +165.6    +56.6
Registers to ``predict1_*`` outputs      +221.8    +130.8    +55.5
``predict0_ready`` to registers          +116.5    +25.5     +36.1
``predict1_ready`` to registers          +100.2    +9.2      +44.4
=======================================  ========  ========  ========

All figures are in ps. Against run 11, before the response buffer and the
port selected the pop and the flush at the last gate, the prediction readies
went from -31.2 and -16.8 ps to +25.5 and +9.2 ps with the ECO budgets, and
no endpoint fails.

The worst path, ``predict1_ready`` to ``u_port1.u_buffer.predict_type[1]``,
spends 52.5 ps in two hold buffers at the pin, 27.6 ps in the input buffer,
23.5 ps of wire to the response buffer, 84 ps in a fanout tree of 30 and 29
loads and 142 ps in the AO21, inverter, AO222 and AO32 of the select. The
buffer's registers are clocked about 50 ps before the register that the
budgets count from.

Not checked
-----------

The pin move itself was not modelled, and sign-off's timing was not run with
these budgets. The update inputs would lose about 78 ps to 60 um more of
buffered wire (estimate), which leaves about 41 ps.
