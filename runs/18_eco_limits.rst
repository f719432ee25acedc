ECO port budgets in the ECO's own limits
========================================

The ECO revision's configuration had its own ``[[timing.port]]`` entries for
the update and prediction channels, but they bound nothing. The sign-off
command takes, for each key, the first entry whose name matches, and the
base's limits came first, so the ``sdc`` check still held the update inputs
to 409 ps and the prediction channel to 364 ps. A functional SDC with the
update inputs at 480 ps had passed it.

The entries now stand in ``signoff/btb_eco.limits.toml``, which
``signoff/btb_eco.toml`` includes ahead of the base's limits::

    include = ["signoff/btb_eco.limits.toml", "signoff/btb.limits.toml"]

The unbound entries and their two comments were removed from
``signoff/btb_eco.toml``.

Runs
----

Both runs used the layout of the ECO revision built on the frozen base
(commit d3932aa's flow), with a scratch configuration that differs from
``signoff/btb_eco.toml`` only in the functional SDC. The scratch SDC is
``constraints/btb_eco_budgets.sdc`` with the ``-max`` delay of the update
inputs set to 480 ps, or left at 500 ps::

    signoff run build/scratch_eco/btb_eco_480.toml --only sdc --out build/scratch_eco/so_480
    signoff run build/scratch_eco/btb_eco_500.toml --only sdc --out build/scratch_eco/so_500

============  =======  ======================================================
Update input  Verdict  Report
============  =======  ======================================================
480 ps        FAIL     ``input_delay/func: update0_addr[10], update0_addr[11],
                       update0_addr[12] and 171 more: [0, 0.48] ns against
                       the mean clock arrival at SS (min at most 0, max at
                       least 0.5)``
500 ps        PASS     ``sdc 20 of 20 items passed``
============  =======  ======================================================

Each run took 43 minutes, most of it in the constraint audit of each mode.
The ECO's budgets are therefore held by the ``sdc`` check itself, and the
slack check times the ECO's SDC at those budgets.

Revised limits
--------------

The locked limits were revised at the same time: a cell ceiling of 90,000 and
a goal that holds the die at 39,941 um2 at most. On the same layouts, lock,
design, bench, size, placement and goals (and frozen for the ECO) pass for
both configurations::

    signoff run signoff/btb.toml --only lock,design,bench,size,placement,goals
    signoff run signoff/btb_eco.toml --only lock,design,bench,size,placement,frozen,goals

===================  ========  ===========
Figure               ``btb``   ``btb_eco``
===================  ========  ===========
synth_cells          44,343    44,343
die_area_um2         39,941    39,941
update rate (%)      100       100
lookup rate (%)      100       100
changed_cells_pct              0
===================  ========  ===========

Not checked
-----------

The prediction entries (455 ps) were not tried with a looser SDC. They are
written and included exactly as the update entries.
