First trial of the ECO revision
===============================

The ECO revision ``btb_eco`` was built for the first time on the frozen base
layout and signed off against its own configuration. In a clean checkout of
commit cdf7b8f, with ``flow/eco.tcl``, ``flow/eco.mk`` and
``signoff/btb_eco.toml`` added and a copy of the Makefile that includes
``flow/eco.mk``, it ran as::

    make final BUILD=build/btb THREADS=8
    make eco THREADS=8
    make eco-signoff SIGNOFF_CORES=8

The base stage gave the figures of run 14 again: 58,205 cells, setup
+46.1 ps at SS and hold +6.9 ps at FF in the flow's own timing. The ECO stage
takes under a minute, and the sign-off run about 25 minutes.

The RTL and the testbench are unchanged, so the ECO needs no patch. The
functional mode of the ECO is ``constraints/btb_eco_budgets.sdc``, which
reads the base's functional constraints and replaces only the ``-max``
delays of the update and prediction channels.

Pin move
--------

``flow/eco.tcl`` finds the 212 update pins by name, moves each 60 um east on
its own M5 track and reroutes their nets incrementally. They now span
221.92 to 262.43 um, still west of the flush pins. No slew or load limit
broke and no path failed on the extracted wires, so the repair steps
changed no cell::

    eco: 212 update pins moved by 60.0 um, now at 221.916 to 262.428 um
    eco: 0 cells added, 0 removed, 0 resized, 0 moved, 212 pin nets and 0 cell nets routed again
    eco: 0 changed of the base's 58205 cells (0.00%), 0 clock cells or nets changed

The update inputs lost 39 to 42 ps to the longer wires without a buffer,
against the 78 ps that the specification estimates for buffered wire. The
router left no DRC violation, and fill was placed again exactly as in the
base (292,124 fill cells).

Hold repair
-----------

The first version of the script ran hold repair with a margin, as the base
routing stage does. It padded 1,725 endpoints that met hold narrowly,
far from the pin move, with 1,248 buffers and 311 resized cells (2.66% of
the base's cells). The script now repairs setup and hold only where they
fail.

A scratch copy of the script forced hold repair with a 20 ps margin to try
the repair branch. The repair shifted 87 neighbours by a site or two, 11
clocked flops among them, although the clock cells and the clocked cells
were marked dont_touch. The script's own comparison stopped it on the 11
clock cells. The script now locks the clock cells and the cells they clock
before repair. The same forced run then changed no clock cell, and the script
stopped on its 3% check, at 11.80% changed cells.

Results
-------

The first sign-off run failed only on the record check, because
``runs/signoff.csv`` had no row for ``btb_eco`` yet::

    SIGNOFF FAIL btb_eco (not signed off): 29 passed; failed: record;
    not applicable: antenna, rebuilt, levels, faults

A second run on the same layout, ``signoff run signoff/btb_eco.toml -j 8
--record``, wrote the 16 ``btb_eco`` rows of ``runs/signoff.csv`` and
passed::

    SIGNOFF PASS btb_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

Both runs gave the same figures.

==============================  =============================================
Check                           Figure
==============================  =============================================
frozen                          ports, clock_tree, logic, pin_order, outline:
                                0 changes
frozen figures                  0 cells added, removed, resized or moved,
                                206 nets rerouted
goals                           changed cells 0% (at most 3%), lookup and
                                update rates 100%
equiv, rtl                      8,358 registers and 125 outputs proved equal
                                to the synthesized netlist and to the RTL
clocks                          clock slew 32.7 ps at TT, port skew 5.1 ps
electrical                      worst slew 0.2149 ns (limit 0.32)
routing, drc, lvs               0 router violations, 0 judged deck markers
==============================  =============================================

================  =========  ==========  =========
Corner            Mode       Setup (ps)  Hold (ps)
================  =========  ==========  =========
SS                func       +15.6       +20.1
TT                func       +126.7      +15.4
FF                func       +185.6      +8.6
SS, TT, FF        shift      +5,498      +8.6
================  =========  ==========  =========

The worst setup path is still ``predict1_ready`` to
``u_port1.u_buffer.predict_type[1]``, and the worst hold path in either mode
is +8.6 ps at FF, the same as in run 14.

The port groups were timed on the sign-off run's extracted parasitics (SS and
FF) with the ECO constraints, beside the flow's own figures of run 15 (the
base layout with the ECO budgets) and of this run.

=======================================  ==========  ==========  ==========  ==========
Port group                               Run 15,     ECO, flow   ECO,        ECO, hold
                                         flow                    sign-off    sign-off
                                                                 SS          FF
=======================================  ==========  ==========  ==========  ==========
``update0_*`` inputs to registers        +119.2      +77.2       +78.8       +37.2
``update1_*`` inputs to registers        +124.0      +84.8       +92.5       +23.5
Register to ``update0_ready``            +183.2      +144.0      +187.6      +77.3
Register to ``update1_ready``            +147.1      +100.9      +149.7      +93.8
Registers to ``predict0_*`` outputs      +165.6      +165.7      +202.5      +80.2
Registers to ``predict1_*`` outputs      +130.8      +130.8      +172.2      +77.7
``predict0_ready`` to registers          +25.5       +25.4       +29.1       +39.8
``predict1_ready`` to registers          +9.2        +9.1        +15.6       +48.6
=======================================  ==========  ==========  ==========  ==========

All figures are in ps. The project's own checks on the ECO layout pass: scan
shift through all eight chains, SLVT share 2.60% and placed utilization
65.7%.

Not checked
-----------

The ECO's own ``[[timing.port]]`` entries (500 ps on ``update*``, 455 ps on
``predict*``) are accepted by ``signoff validate``, but they do not tighten
the locked budgets. With a scratch copy of the ECO constraints that set the
update inputs to 480 ps, the sdc check still passed (``input_delay/func:
holds at 3 corners``). This fits the rule that the first entry that matches
a name binds, and the locked entries come first. The ECO budgets are therefore held by the slack check on
``constraints/btb_eco_budgets.sdc``, not by the sdc check.

The clock report and the four-state runs were not run on the ECO layout,
and the hand-off views of the ECO revision (LEF, Liberty, netlist) have not
been built. The repair branch of the script was tried only in the forced
run above, which was not signed off.
