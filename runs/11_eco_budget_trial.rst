Base layout timed with the ECO port budgets
===========================================

The final layout of run 08 was timed with the port budgets of the ECO
revision, to see whether the frozen base leaves room for them. The database
is ``build/btb/final/btb.odb``, whose stage inputs still match the checkout at
commit 6da57f7. ``constraints/btb_eco_budgets.sdc`` reads the functional mode
and replaces the ``-max`` delays of two channels: update inputs and
``updateN_ready`` 500 ps, prediction outputs and ``predictN_ready`` 455 ps.
The ``-min`` delays, the reference pin and every other constraint stay.

``flow/eco_budget_trial.tcl`` extracts parasitics as the final stage does,
reads the constraints on the extracted wires so that the budgets count from
the register nearest the mean clock arrival of the routed tree, and reports
setup at SS and hold at FF, for the whole design and for the inputs and
outputs of each update and prediction channel. The target runs it once with
the functional constraints and once with the ECO's, and both runs took the
same reference register, ``u_queue.queue_entry[8].addr[7]``. You can repeat
it with::

    make eco-budget-trial

Here it ran as ``make -f Makefile -f flow/eco_trial.mk eco-budget-trial``,
before the Makefile included the fragment. It takes about 15 seconds. The
logs and reports are in ``build/btb/eco_trial/base`` and
``build/btb/eco_trial/eco``.

Results
-------

Every port group moved by exactly 91.0 ps, and hold did not move, so the new
file changed the ``-max`` budgets and nothing else.

==================================  ============  ===========
Whole design                        Base budgets  ECO budgets
==================================  ============  ===========
Worst setup slack (SS)              +40.6 ps      -31.2 ps
Total negative slack (SS)           0.0 ps        -219.8 ps
Failing setup endpoints             0             29
Worst hold slack (FF)               +7.4 ps       +7.4 ps
==================================  ============  ===========

The table below sets the measured worst slack of each port group beside the
ECO slack that the specification estimates (Robin-BTB specification, section
ECO revision).

=======================================  ========  ========  ========  ========
Port group                               Estimate  Base      ECO       Hold, FF
=======================================  ========  ========  ========  ========
``update0_*`` inputs to registers        +212      +187.7    +96.7     +10.5
``update1_*`` inputs to registers        +212      +206.3    +115.3    +14.2
Register to ``update0_ready``            +262      +279.4    +188.4    +59.8
Register to ``update1_ready``            +262      +269.1    +178.1    +62.3
Registers to ``predict0_*`` outputs      +307      +253.7    +162.7    +44.4
Registers to ``predict1_*`` outputs      +307      +238.1    +147.1    +62.2
``predict0_ready`` to registers          +202      +59.8     -31.2     +22.1
``predict1_ready`` to registers          +202      +74.2     -16.8     +19.0
=======================================  ========  ========  ========  ========

All figures are in ps, and hold is the same with both budgets. The 29
failing endpoints all lie behind the two prediction readies, 9 behind
``predict0_ready`` (total -141.7 ps) and 20 behind ``predict1_ready`` (total
-78.1 ps). They are registers of the response buffers (an occupancy bit, the
status, the taken flag and one address bit of port 0, and 22 bits of queued
entries 3 and 5) and the clock gates of queued entries 2, 3 and 4.

Worst paths with the ECO budgets
--------------------------------

The start column is the arrival at the startpoint. For an input it is the
reference register's late clock arrival at SS (309.8 ps), the budget and the
port's driver, and for a register it is the clock arrival and the
clock-to-output delay.

.. list-table::
   :header-rows: 1
   :widths: 26 34 10 10 10 10

   * - Start
     - End
     - Slack
     - Start
     - Cells
     - Wires
   * - ``update0_valid``
     - ``u_queue.update0_ready``, D
     - +96.7
     - 811.3
     - 209.7
     - 11.6
   * - ``update1_valid``
     - ``u_queue.update0_ready``, D
     - +115.3
     - 811.2
     - 197.1
     - 5.5
   * - ``u_queue.update0_ready``
     - ``update0_ready``
     - +188.4
     - 379.4
     - 93.4
     - 10.9
   * - ``u_queue.update1_ready``
     - ``update1_ready``
     - +178.1
     - 377.4
     - 110.4
     - 6.1
   * - ``u_port0.u_buffer.predict_status[0]``
     - ``predict0_status[0]``
     - +162.7
     - 431.2
     - 94.2
     - 11.9
   * - ``u_port1.u_buffer.predict_addr[10]``
     - ``predict1_addr[10]``
     - +147.1
     - 415.2
     - 108.7
     - 29.0
   * - ``predict0_ready``
     - ``u_port0.u_buffer.occupied[5]``, D
     - -31.2
     - 772.3
     - 374.1
     - 15.8
   * - ``predict1_ready``
     - ``u_port1.u_buffer.queued[4].u_gate``, enable
     - -16.8
     - 777.0
     - 258.0
     - 12.2

Cause
-----

The update channel and the prediction outputs behave as the plan expects.
They start or end at port registers beside their pins, carry at most 29 ps of
wire, and keep at least 96.7 ps with the ECO budgets. The prediction readies
do not. Each ``predictN_ready`` enters the response buffer's pop and
occupancy logic at once and passes seven to ten cells before it reaches a
register or a clock gate. Only 12 to 16 ps of those paths is wire, so the
91 ps cannot come from wire near the south edge. The worst path, from
``build/btb/eco_trial/eco/ports_setup.rpt``::

    Fanout    Cap   Slew  Delay   Time   Description
                          455.0  764.8 v input external delay
         1    5.0   22.1    7.5  772.3 v predict0_ready (in)
         1    1.2   11.7   26.9  800.7 v hold18250/Y (BUFx2_ASAP7_75t_L)
         3    9.4   19.4   20.6  821.4 v input96/Y (BUFx6f_ASAP7_75t_SL)
    ...
         3    2.8   26.5   53.9  967.4 v _51738_/Y (OA211x2_ASAP7_75t_L)
        45   32.3   58.4   51.5 1019.3 v _57338_/Y (AND2x6_ASAP7_75t_L)
         3    1.9   26.6   55.8 1082.6 v _57585_/Y (AO32x1_ASAP7_75t_L)
         1    0.7   19.3   46.8 1129.6 v _58055_/Y (AO332x1_ASAP7_75t_L)
         1    0.7   12.9   32.5 1162.1 v hold17457/Y (BUFx4_ASAP7_75t_L)
    ...
                    34.7    1.3 1172.2 ^ u_port0.u_buffer.occupied[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          -27.0 1145.2   clock uncertainty
                          -14.2 1131.0   library setup time
                                 -31.2   slack (VIOLATED)

Two hold buffers take 59.4 ps of this path at SS. The capturing register's
clock arrives early at 263.1 ps, against 309.8 ps late at the reference, and
the timer removes no reconvergence pessimism between the two. The worst
``predict1_ready`` path ends on a clock gate enable, whose clock arrives at
194.4 ps and which needs 46.0 ps of setup, so the enable must arrive about
100 ps earlier than the data of the occupancy register above.

The specification's estimate of 202 ps for these paths counted about 226 ps
of logic, with no clock offset and no setup time. The measured path is
390 ps of cells and wire.

What the ECO will need
----------------------

The ECO script must recover 31.2 ps behind ``predict0_ready`` and 16.8 ps
behind ``predict1_ready`` at 29 endpoints, from cells, because no clock cell
may change:

* The hold buffer at ``predict0_ready`` (``hold18250``) costs 26.9 ps at SS
  and 12.2 ps at FF, and the port's worst hold slack is 22.1 ps. By these
  reported delays, removing it would leave about 10 ps of hold and recover
  about 27 ps on every ``predict0_ready`` path. This was not run. The hold
  buffers in front of the failing registers are candidates too, where their
  own hold slack allows.
* The net of 45 loads (``_57338_``, 51.5 ps) and the net of 8 loads behind
  ``predict1_ready`` (``_52542_``, 44.2 ps) can be split, and the LVT AO and
  OA cells of 30 to 56 ps can be upsized or swapped to SLVT. The layout has
  3.7% SLVT cells against a limit of 25% (run 07).
* The clock gate enables of the queue entries need the largest margin.

The 3% limit allows about 1,700 changed instances of the 57,496 cells,
against the specification's estimate of about 450 for the pin move.

The pin move itself was not modelled here. Moving the update pins 60 um can
add up to that much wire to the update paths, which have 96.7 ps (inputs)
and 178.1 ps (readies). At the 1.3 ps/um of buffered wire in the specification (section Timing
budget), 60 um is about 78 ps, which would leave about 19 ps on
``update0_valid``.

Not checked
-----------

* The sign-off command's own timing was not run with the ECO constraints. It
  extracts with its own via resistances and gave +49.8 ps against the flow's
  +40.6 ps on this layout (run 10), so its port slacks can differ by several
  ps.
* The reference register depends on when the constraints are read. With the
  constraints read before the parasitics, as the final stage reads them, the
  reference was ``u_port0.l1_addr[19]`` and the ECO gave -27.3 ps and
  -127.1 ps total. That was an earlier version of the script, and the figures
  above come from the version in the repository.
* The typical corner and the scan shift mode were not timed. The ECO changes
  only functional budgets.
* The script stops when a port group has no path. This was seen once, with a
  constraint file that made ``predict1_ready`` a false path.
