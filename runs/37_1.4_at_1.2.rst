Run 37: the 1.4 layout timed at 1.2 GHz
=======================================

Release 1.4's base layout (run 36, commit a96f313) was timed against the
1.2 GHz constraints before anything was changed for the faster grade. The
sign-off command's timing group ran on the 1.4 build with the new
configuration, whose functional mode sets ``BTB_PERIOD`` to 833.33 ps::

    signoff run signoff/btb_1200.toml --only timing -j 8 --out OUT

All eight checks of the group passed (slack, corners, parasitics, clocks,
electrical, sdc, constrained, exceptions), so the new configuration and
the period taken from ``BTB_PERIOD`` are read as meant. The worst setup slack is +5.5 ps at
SS, from ``flush_valid`` to an entry of port 1's response buffer, against
+81.3 ps at 1.1 GHz in run 36. The difference, 75.8 ps, is the change of
the period, because every port budget stays the same in ps. Hold does not
depend on the period.

Worst paths by class
--------------------

``flow/path_classes.tcl`` read the sign-off command's own layout and SS
parasitics of this run with the 1.2 GHz functional constraints::

    BTB_PERIOD=833.33 ODB=OUT/layout/final.odb SPEF=OUT/parasitics/SS.spef \
        SDC=constraints/btb_func.sdc openroad -no_init -threads 4 -exit flow/path_classes.tcl

A path belongs to the first class that its start or end matches, port and
macro paths first, then register paths by their endpoint.

==================  =========  ===========================================================================
Class               Slack, SS  Worst path
==================  =========  ===========================================================================
input ports         +5.5 ps    ``flush_valid`` to ``u_port1.u_buffer.queued[4].entry[52]``
output ports        +126.0 ps  ``u_port1.u_buffer.occupied[0]`` to ``predict1_valid``
from macros         +27.2 ps   ``u_bank[0].u_way[0]`` read data to ``u_port0.l2_set_data[7]``
to macros           +26.2 ps   ``u_bank[2].ms_data[316]`` to the target SRAM's write data of bank 2
gate enables        +10.9 ps   ``flush_valid`` to the gate of ``u_port1.u_buffer.queued[4]``
slot select         +43.4 ps   ``u_port1.l3_addr[7]`` to ``u_port1.u_buffer.queued[4].entry[44]``
lookup pipeline     +27.2 ps   the SRAM read path above, into ``l2_set_data``
merge loop          +11.8 ps   ``u_bank[0].rd_offset[2]`` to ``u_bank[0].ms_data[226]``
update queue        +8.0 ps    ``u_queue.age_column[8].entry_older[6]`` to ``u_queue.bank_dispatch[1].target[18]``
configuration       +233.3 ps  ``u_config.seed_q[1]`` to ``u_config.walk_index[1]``
==================  =========  ===========================================================================

Two classes lie under the 1.5 target of +10 ps, the flush input into the
response buffers and the update queue's age matrix into the dispatch
registers, and the flush input to the buffers' clock gates and the merge
loop lie less than 2 ps above it. Slot select, which the plan counts among
the critical paths, keeps +43.4 ps. No path needs a change of the RTL, so
the RTL stays frozen and the base is built again to the 1.2 GHz
constraints (run 38).

Not checked
-----------

The run judged timing only. The layout was not signed off as a whole at
1.2 GHz, and neither ECO revision was timed at 1.2 GHz.
