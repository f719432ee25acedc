Scan chain ends away from the north edge
========================================

The RTL grew to 41,994 cells (8,762 registers), and the placement was redone
on it. Timing stayed met (+51.0 ps setup, no negative slack), but the
floorplan check failed::

    chain 1 starts or ends at u_port0.l2_set_data[110]$_DFF_P_, far from the north edge
    chain 2 starts or ends at u_port0.l2_set_data[342]$_DFF_P_, far from the north edge
    chain 3 starts or ends at u_bank[1].ms_data[34]$_DFF_P_, far from the north edge
    FAIL scan.ends: 3 chain ends more than 40 um from the north edge

Cause
-----

The stitching cuts the half plane below the scan pins into eight wedges and
each wedge into thin slices, and a chain starts at the innermost flop of its
first slice and ends at the innermost flop of its last one. Under the scan
pins lies the target macro of bank 0, so a slice that points down past it
holds no flop near the pins, and its innermost flop can be in the south strip
at the port pipelines.

Fix
---

The two flops of each wedge nearest the scan pins now begin and end its
chain, and the serpentine runs between them. That adds at most two longer
hops a chain. Run 03 has the result.
