Base of release 1.2 timed with the ECO port budgets
===================================================

The spare cells of run 23 give release 1.2 a new placement and clock tree,
so the 1.2 base is a new base revision and was timed again with the port
budgets of the ECO revision, as the frozen layout of 1.0 was in run 15. The
layout was built in a clean clone of commit 6f6edbc with ``make final``
(its DEF is byte-identical to run 23's) and then timed with::

    make eco-budget-trial THREADS=4

``constraints/btb_eco_budgets.sdc`` replaces the ``-max`` delays of the
update inputs and ``updateN_ready`` (500 ps) and of the prediction outputs
and ``predictN_ready`` (455 ps). The timing uses the flow's own extraction,
and the update pins stay where the base puts them.

Results
-------

Every port group moved by exactly 91.0 ps, hold did not move, and no
endpoint fails.

==================================  ============  ===========
Whole design                        Base budgets  ECO budgets
==================================  ============  ===========
Worst setup slack (SS)              +54.1 ps      +39.3 ps
Total negative slack (SS)           0.0 ps        0.0 ps
Worst hold slack (FF)               +8.1 ps       +8.1 ps
==================================  ============  ===========

=======================================  ========  ========  ========
Port group                               Base      ECO       Hold, FF
=======================================  ========  ========  ========
``update0_*`` inputs to registers        +242.5    +151.5    +12.0
``update1_*`` inputs to registers        +225.5    +134.5    +11.0
Register to ``update0_ready``            +288.5    +197.5    +35.0
Register to ``update1_ready``            +269.5    +178.5    +42.4
Registers to ``predict0_*`` outputs      +281.3    +190.3    +57.7
Registers to ``predict1_*`` outputs      +258.6    +167.6    +56.1
``predict0_ready`` to registers          +144.5    +53.5     +18.2
``predict1_ready`` to registers          +130.3    +39.3     +32.3
=======================================  ========  ========  ========

All figures are in ps. Against run 15 (the 1.0 base), the prediction readies
gained 28.0 and 30.1 ps with the ECO budgets, and every other group gained
between 10.5 ps (``update1_*`` inputs) and 36.8 ps (``predict1_*``
outputs).

Not checked
-----------

The pin move itself is not modelled here; the ECO revision's own sign-off
on the 1.2 base does that. Sign-off's timing was not run with these budgets
on the base.
