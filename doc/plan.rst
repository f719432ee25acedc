=======================
Robin-BTB specification
=======================

Robin-BTB is the fetch-block branch target buffer of one core. For each fetch
address it predicts where the fetch block ends and where fetch goes next, and
it learns from the branches that the core resolves. Two lookup ports and two
update ports run every cycle, and configuration packets travel on the update
channel. The block is one flat level, ``btb``, in ASAP7 at 1.1 GHz. Four banks
of 256 sets and four ways hold 4,096 fetch-block descriptors in 20 SRAM macros,
next to an estimated 80,000 standard cells.

The ports, their encodings, the handshake rules and the order of requests that
meet are given in the Robin-BTB interface specification. No synthesis or
layout has run yet, so the areas, delays, densities and currents below are
estimates.


Block overview
==============

The block is built from the units below. Each module that depends on the
bank count has the parameter ``BANKS``, which is 4 as planned and may be set
to 2.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Instance
     - Function
   * - Lookup port, two
     - ``u_port0``, ``u_port1``
     - Pipeline L0 to L4, response buffer, credits, flush kill and
       acknowledgement slot
   * - Bank, four
     - ``u_bank[0]`` to ``u_bank[3]``
     - Four descriptor macros and one target macro, bank arbitration and the
       merge engine
   * - Crossbar
     - ``u_crossbar``
     - Bank read data to the L2 register of each port
   * - Update queue
     - ``u_queue``
     - Update port registers, 16 entries, coalescing and dispatch
   * - Configuration
     - ``u_config``
     - Enable, way disable, seed, the invalidate walk and acknowledgement
       requests

The top level holds the reset register ``rst_q``, the ``flush_ready``
register and the hashes of the dispatched addresses.

Each bank contains one ``fakeram_256x64`` for each way (``u_way[w]``, behind
``btb_sram_desc``) and one ``fakeram_256x128`` for the target words
(``u_target``, behind ``btb_sram_target``). The two wrappers are the only
modules that name a macro. The five macros of a bank share one address and
make one access a cycle, a read or a write. A read returns the whole set as a
384-bit word, ``{target[127:0], desc3, desc2, desc1, desc0}``, with way ``w``
at bits ``64w+63`` to ``64w``. A write updates one way's descriptor and the
target word in the same cycle, so a lookup never sees half of an update. Read
data is valid only in the cycle after the read, so it is used or registered
in that cycle.

With ``BANKS`` = 2, address bit 6 alone selects the bank, and each wrapper
pairs two macros into 512 sets. Set index bit 8 selects the macro, and the
read data is selected by a registered copy of that bit. The macro count and
the capacity stay the same.


Address split and hashing
=========================

Instructions are 4 bytes, so address bits 1:0 are ignored everywhere. An
address splits into a region of 64 bytes (bits 47:6) and a word offset
``off`` = ``addr[5:2]``. The set index is hashed with the seed, so that you
can change the mapping without changing the RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Field
     - ``BANKS`` = 4
     - ``BANKS`` = 2
   * - Bank
     - ``addr[7:6]``
     - ``addr[6]``
   * - Set index
     - ``addr[15:8] ^ H`` (8 bits)
     - ``addr[15:7] ^ H9`` (9 bits)
   * - Hash
     - ``H = addr[23:16] ^ addr[31:24] ^ addr[39:32] ^ addr[47:40] ^ seed``
     - ``H9 = addr[24:16] ^ addr[33:25] ^ addr[42:34] ^ {4'b0, addr[47:43]} ^
       {1'b0, seed}``
   * - Tag (21 bits)
     - ``addr[36:16] ^ {10'b0, addr[47:37]}``
     - the same

Two regions with the same bank, set index and tag alias. That is allowed, and
they share their descriptors.


Descriptor and target word
==========================

Each way of a set holds one 64-bit descriptor.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Bits
     - Field
     - Meaning
   * - 63
     - valid
     -
   * - 62:42
     - tag
     -
   * - 41:38
     - start
     - First word covered
   * - 37:34
     - len
     - Words covered minus one. ``start + len`` is at most 15.
   * - 33:27
     - slot 0
     - valid (33), offset (32:29), type (28:27)
   * - 26:20
     - slot 1
     - valid (26), offset (25:22), type (21:20)
   * - 19:13
     - slot 2
     - valid (19), offset (18:15), type (14:13)
   * - 12:6
     - slot 3
     - valid (12), offset (11:8), type (7:6)
   * - 5:4
     - exit
     - Index of the predicted exit slot
   * - 3:2
     - conf
     - Exit confidence, predicted taken at 2 or more
   * - 1
     - parity
     - XOR of bits 63:32
   * - 0
     - parity
     - XOR of bits 31:2

A descriptor covers words ``start`` to ``start + len`` of its region. Valid
slots are packed from slot 0 up in strictly increasing offset order, and each
valid slot lies inside the covered range. A valid descriptor has at least one
valid slot, and its exit index names a valid slot. A descriptor is good when
both parity bits match. All zeros is a good, invalid descriptor, which is what
the walk writes.

Each set has one 128-bit target word.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Field
   * - ``31w+29`` to ``31w``
     - Exit target bits 31:2 of way ``w`` (w = 0 to 3)
   * - ``31w+30``
     - Parity, the XOR of that entry's 30 bits
   * - 126:124
     - Tree PLRU
   * - 127
     - Parity, the XOR of bits 126:124

The PLRU bits point at the victim. Bit 124 is the root (0 picks ways 0 and 1,
1 picks ways 2 and 3), bit 125 picks way 0 (0) or way 1 (1), and bit 126 picks
way 2 (0) or way 3 (1). Touching way ``w`` points the root away from the pair
of ``w`` and the pair bit away from ``w``. Only the merge engine touches the
PLRU, with the way that it writes. Lookups never change it.


Lookup pipeline
===============

Each port has its own pipeline of fixed latency. Take a lookup accepted at
edge ``n``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 50 28

   * - Stage
     - Cycle
     - Work
     - Register at its end
   * - L0
     - up to edge n
     - Port register
     - valid, kind, address
   * - L1
     - n to n+1
     - Hash, bank steering and arbitration. The macros capture the address
       at edge n+1.
     - valid, kind, status, address, bank
   * - L2
     - n+1 to n+2
     - Macro read data through the crossbar
     - set data (384 bits), loaded only when granted
   * - L3
     - n+2 to n+3
     - Tag and range compare over four ways, way select, parity check
     - chosen descriptor (64 bits), target entry (30 bits), status
   * - L4
     - n+3 to n+4
     - Slot select
     - response buffer entry

The response is on the prediction port from edge n+4, when no earlier
response waits ahead of it, and can be taken at edge n+5. That uses the
whole budget of five cycles, so no stage can be added.

In L1 the lookup makes no bank request and gets status 3 (disabled) when the
block is disabled or the walk runs. Otherwise it gets status 0 when its bank
grants it and status 2 (bank conflict) when it loses.

In L3, way ``w`` hits when it is valid, not disabled, its tag equals the
lookup's tag, and ``start <= off <= start + len``. The lowest way that hits is
chosen. With no hit, or with a parity error in the chosen descriptor or its
target entry, the status becomes 1 (miss).


Slot select
===========

Slot select takes one cycle, as the requirements set in section Fixed
latencies. For a hit with exit
index ``e`` and confidence ``c``, the exit is taken when ``c >= 2``, slot
``e`` is valid, and the offset of slot ``e`` is at or past ``off``. The next
fetch address follows from the case.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Next fetch address
   * - Hit, exit taken
     - ``{addr[47:32], target[31:2], 2'b00}``, so the upper 16 bits come
       from the lookup address
   * - Hit, exit not taken
     - ``{addr[47:6], 6'b0} + 4 * (start + len + 1)``, which carries into the
       next region when the descriptor ends at word 15
   * - Miss, bank conflict or disabled
     - ``{addr[47:6], 6'b0} + 64``, the next region

The sums wrap at 2^48. A hit reports the exit slot, its type and the
confidence. The other statuses report zero in those fields and in hit and
taken.


Bank arbitration
================

Each bank grants one access a cycle, in this order:

1. the invalidate walk write
2. a merge-engine access that has waited 8 cycles or more (forced)
3. lookup port 0
4. lookup port 1, which is also served by the read of port 0 when both read
   the same set
5. the merge engine's write
6. the merge engine's read

A lookup that loses answers bank conflict at the same latency, so an accepted
lookup is never delayed and the readies never drop for bank traffic. The
forced access bounds the wait of an update under any lookup pattern.


Response buffers and credits
============================

Each port has a response buffer, and six credits cover each response that
can be in L0 to L4 or in the buffer. ``lookupN_ready`` is a registered
credit, and ``predictN_ready`` only pops the buffer, so the pipeline never
stalls. Responses leave in acceptance order.

A configuration acknowledgement takes a credit and a pipeline slot. When the
configuration path asks for an acknowledgement on port N, the port lowers
``lookupN_ready`` for one cycle and puts the acknowledgement into L0 at the
next edge, in place of a lookup. It then travels at the fixed latency. The
exact ready rule is in the interface specification, section Credits.


Flush
=====

A flush clears the valid bits of all lookups in L0 to L4 and in both
response buffers, in one edge, and returns their credits at once.
Acknowledgements keep their valid bits and their order. The flush does not
touch the update path. The rule as the fetch unit sees it is in the interface
specification, section Flush.


Update path
===========

Update queue
------------

Two update port registers feed a queue of 16 entries, kept as a circular FIFO
in acceptance order (update0 before update1 in one cycle). An update accepted
at an edge is stored into the queue at the next edge. An entry holds the kind,
the port, ``addr[47:2]``, the start, the type, the outcome, ``target[31:2]``,
a repeat count (0 to 3 for one to four applications) and its state.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning
   * - free
     - Empty
   * - queued
     - Waiting for dispatch
   * - in flight
     - Dispatched to its bank's merge engine, not yet written
   * - tail
     - Holds the tail of a split, waiting for dispatch
   * - config
     - A configuration packet

An entry counts as taken from the handshake of its update, so the update
readies never promise room that the queue does not have. The rule that sets
them is in the interface specification, section Update readies.

Coalescing
----------

When an update moves from its port register into the queue, it coalesces into
the youngest entry of its bank if that entry is a queued branch update (not
yet dispatched) with equal ``addr[47:2]``, start, type, outcome and
``target[31:2]``, its repeat count is below 3, and no configuration packet is
queued younger than it. The entry's repeat count then goes up by one, and the
update takes no entry. Update1 can coalesce into update0 of the same cycle by
the same rule. Coalescing only into the youngest entry of the bank keeps the
order of taken and not-taken outcomes, so a coalesced entry always writes the
same memory contents as its updates one by one.

Dispatch and completion
-----------------------

For each bank, the oldest entry of that bank in state queued or tail is
dispatched when the bank's engine can take it. The search stops at a
configuration entry, so nothing younger than a waiting packet is dispatched
in any bank. An entry leaves the queue when its write is done, or when the
engine finds nothing to write (all ways disabled, or a not-taken update with
no covering way). The head of the FIFO moves past free entries.

A split parent's entry becomes the tail entry once the head is written. It is
then the oldest entry of its bank, and it is the next dispatch there. No
reserve of entries is needed for tails, and each bank holds at most one tail.

Merge engine
------------

Each bank has one merge engine with four register stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Contents
   * - D
     - The dispatched entry, waiting for its read grant
   * - P1
     - Read sent. The macro data arrives in this cycle.
   * - RD
     - Read data (384 bits) and nine good flags, computed from parity at
       capture
   * - MS
     - Merged set (384 bits), good flags, written way, pending write, set
       index and forward valid

The engine asks for a read when D is valid, P1 is empty, and RD is empty or M
fires in this cycle. It asks for a write when MS holds a pending write. The
write beats the read, and each request counts its waiting cycles until it is
forced. The merge step M fires when RD is valid and MS either holds no
pending write or has its write granted in this cycle. M takes the set from MS when MS holds the same
set and may forward it, and from RD otherwise. Forwarded data keeps the good
flags of MS, and read data takes the flags from its parity. With no lookups,
reads and writes alternate, and each bank completes one update every two
cycles.

Registering the read data ahead of M takes the macro's read time out of the
merge step, which leaves room in it for the wire from each way to the centre
of the channel. Forwarding from MS keeps back-to-back updates to one set
within one cycle.

Merge rules
-----------

An update U carries the branch offset ``b`` = ``addr[5:2]``, the start ``a``
(taken as ``b`` when it is greater than ``b``), the tag ``t``, the outcome,
the target ``T`` and ``n`` = 1 to 4 applications. M works on the set as
follows.

1. Covering way. C is the lowest way that is enabled, valid, good, has tag
   ``t`` and has ``start <= b <= start + len``.
2. If C exists:

   a. Start lowering. If no enabled, valid, good way with tag ``t`` covers
      ``a``, and C starts after ``a``, C's start is lowered to ``a`` and its
      length grows by the difference. A fetch that enters the region before
      C's start then finds C.
   b. If a slot of C has offset ``b``, that slot is ``i`` and its type becomes
      U's type.
   c. Otherwise, if C has fewer than four valid slots, ``(b, type)`` is
      inserted in offset order at index ``i``, and an exit index at or above
      ``i`` moves up by one.
   d. Otherwise C splits (see Split).
   e. The confidence rule is applied ``n`` times, and C is written.

3. If no way covers ``b`` and U is not taken, nothing is written. If U is
   taken, a victim V is allocated: the lowest enabled way that is invalid or
   not good, else the PLRU victim if it is enabled, else the lowest enabled
   way. With no way enabled, nothing is written. V gets a new descriptor
   (valid, tag ``t``, start ``a``, length ``15 - a``, slot 0 = ``(b, type)``,
   exit 0, confidence ``min(3, n + 1)``) and target entry ``T``.
4. The PLRU is touched with the written way. The written way's target entry
   takes the new target when the rule changed it, and keeps its value
   otherwise.

Confidence rule
~~~~~~~~~~~~~~~

The table gives one application, with ``i`` the index of b's slot, ``e`` the
exit index and ``c`` the confidence.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Outcome
     - Condition
     - Result
   * - taken
     - ``e == i``
     - ``c = min(c + 1, 3)``, target = T
   * - taken
     - ``e != i``, ``c < 2``
     - ``e = i``, ``c = 2``, target = T
   * - taken
     - ``e != i``, ``c >= 2``
     - ``c = c - 1``
   * - not taken
     - ``e == i``
     - ``c = max(c - 1, 0)``
   * - not taken
     - ``e != i``
     - no change

Split
~~~~~

When C is full and has no slot at ``b``, ``b`` is put in order among the five
branches at index ``p`` (0 to 4), with the exit index shifted as for an
insert, and the confidence rule is applied once over the five. The five then
split into a head and a tail so that neither holds more than four.

* When ``p`` is 4, so that ``b`` follows all four slots, the head keeps slots
  0 to 3 and covers ``start`` to ``b - 1``. The tail holds ``b`` alone and
  covers ``b`` to the end of C.
* Otherwise the head keeps slots 0 to ``p`` and covers ``start`` to ``b``,
  so it ends at the new branch. The tail holds slots ``p + 1`` to 4 and
  covers ``b + 1`` to the end of C.

The piece that holds the exit keeps its exit index (counted within the
piece), confidence and target. The other piece gets exit 0, confidence 0 and
the same target value. The head is written into C's way. The tail waits in
the bank's tail register, and the parent entry becomes the tail entry once
the head is written. Younger entries of that bank already in D, P1 or RD are
cancelled in the cycle after the split and return to state queued, to be
dispatched again after the tail.

Tail install
~~~~~~~~~~~~

The tail entry reads the set again, allocates a victim as in step 3 without
touching the confidence, writes the tail descriptor with its target entry and
touches the PLRU.

Repeat count
~~~~~~~~~~~~

An entry with ``n`` applications that merges without a split applies the
confidence rule ``n`` times in one M step. A split applies one application
only. After the tail is installed, the entry returns to state queued with one
application fewer, or is freed when none is left. A coalesced entry therefore
gives the same memory contents as its updates applied one by one, and the
reference model need not know about coalescing.

Parity
~~~~~~

M treats any way or target entry with a parity error as invalid, so it can
be allocated. Good flags travel with the merged set in MS, including through
forwarding. W writes the changed descriptor with fresh parity, and the target
word with fresh parity on each good entry and on the PLRU. An entry that was
not good and is unchanged keeps its stored, wrong parity, so a fault is never
hidden by a later write.


Configuration packets and the invalidate walk
=============================================

A configuration packet arrives on either update port and takes a queue entry.
It is applied when it is the oldest entry, so all updates accepted before it
are written, tails included, and no merge engine is busy. While it waits,
nothing younger is dispatched in any bank and nothing coalesces into an
entry older than it. A packet that changes nothing is therefore a fence in
both directions. The opcodes and operands are in the interface
specification, section Encodings.

Invalidate-all, a seed that changes, and the end of reset start the walk. In
walk cycle ``i`` (0 to 255) the walk writes zeros to set ``i`` of each bank,
in all five macros. With two banks, each wrapper writes both macros of its
pair, so 256 cycles still clear every set. While the walk runs, lookups answer
disabled and make no bank access, and the engines make none either, since
nothing is dispatched behind the packet or during reset.

After the packet has taken effect, including its walk, the configuration path
asks for an acknowledgement on the prediction port with the index of the
update port that carried the packet. The entry is freed when that port takes
the acknowledgement slot.


Reset
=====

``rst_n`` is synchronous and active low. It is registered once into
``rst_q``, and all registers of the logic reset synchronously while
``rst_q`` is 0. The ready registers sit at their pins and take
``rst_n & rst_q`` into their D input along with their own condition, so they
fall at the first edge that samples ``rst_n`` low and rise only when both are
high. The clock-gate enables include the reset, so gated groups see it too.

``rst_n`` must be low for at least 8 cycles. The block itself needs two edges
with ``rst_n`` low. The first drops the readies and loads ``rst_q``, and the
second clears all registers, clock-gated groups included, since their
enables were latched with the reset in the low phase between the two edges.
The minimum of 8 cycles leaves six edges of margin over that, and the reset
tests run at this minimum. The macros are not cleared by reset. The walk that
follows reset clears them in 256 cycles. What each channel sees is given in
the interface specification, section Reset.


Clocking and clock gating
=========================

The block has one clock, ``clk``, with a period of 909.09 ps in the functional
mode (``func``) and 10 ns in scan shift (``shift``). There are no other clocks
and no crossings.

Each register group with an enable is clock-gated through one wrapper,
``btb_clock_gate``, around ``ICGx1_ASAP7_75t_L``, with its test enable on
``scan_en``. The groups are the pipeline stages, the response buffer entries,
the queue entries, RD and MS of each bank, the tail registers and the
configuration registers, about 60 gates in all (estimate). Each enable includes
the reset, and on the response side also the flush kill. Port registers at the
pins (L0, the update port registers, the response buffer head that drives the
prediction port, and the readies) are not gated.

The clock enters at the centre of the north edge and runs down a trunk to
the centre of the register area. The tree is built with a skew bound on M5
wire estimates. Its cells are LVT, and its root nets get double spacing. The
SRAM clock pins hang on the register tree, not on a separate macro tree. The
insertion delay is estimated at about 300 ps. Port budgets count from the mean
clock arrival at the registers, so this delay cancels as long as the port
registers stay within 30 ps of the mean.


Scan
====

All registers are scan flops of the SDFH family. These have no asynchronous
reset, which is why the reset is synchronous. Eight chains are stitched by
location after global placement, balanced within one flop, and start and end
on the north edge at ``scan_in[7:0]`` and ``scan_out[7:0]``. With about 8,300
registers (estimate, see Floorplan), a chain holds about 1,040 flops. In
shift mode ``scan_en`` is high, the clock gates pass the clock, and
``clk`` runs at 100 MHz, so one load takes about 10.4 us. In the RTL the scan
ports stand unconnected, with ``scan_out`` tied low until stitching.


Timing budget
=============

The budget is set at SS, 0.63 V, 100 C. Of the 909 ps period, 27 ps is setup
uncertainty, so a path has 882 ps. The late derate is 5% on cells and nets and
10% on the SRAMs, which have only a typical view. The estimates use 55 ps for
a register's clock to output, 25 ps for setup and about 25 ps a logic level.
Wire is counted at 1.3 ps/um, the figure for buffered wire at this corner.
The SRAM read is 218 ps typical (240 ps derated), and its setup is 50 ps
(55 ps derated). For a port path, the outside delay is the budget in the
interface specification and is added without derate.

The wire lengths come from the floorplan. A bank row is 252 um long with its
target macro at the centre, so a descriptor macro's pins lie up to 105 um
from the channel centre and up to 126 um at the row's ends. The channel of
banks 0 and 1 lies about 100 um north of the port pipelines.

.. list-table::
   :header-rows: 1
   :widths: 30 50 10 10

   * - Path
     - Main delays
     - Estimate (ps)
     - Slack (ps)
   * - Lookup pin to L0
     - 364 outside, pin buffer, 20 um, setup
     - 450
     - 432
   * - Update pin to port register
     - 409 outside, pin buffer, 20 um, setup
     - 495
     - 387
   * - Flush pin to kill and credit registers
     - 409 outside, 100 um to both ports, fanout to 22 valid bits, select
       of the precomputed count after a flush
     - 710
     - 172
   * - ``rst_n`` pin to ready registers
     - 227 outside (25%), 250 um from the north edge, AND, setup
     - 655
     - 227
   * - ``rst_q`` to all registers
     - Clock to output, seven buffer levels, 300 um, setup
     - 680
     - 202
   * - L0 to SRAM address
     - Hash, request, 100 um to the arbiter, arbitration and address
       select, 126 um along the row, SRAM setup
     - 660
     - 222
   * - L0 to L1 status
     - Hash, request, 100 um to the arbiter, grant, 100 um back, setup
     - 595
     - 287
   * - SRAM to L2 (crossbar)
     - SRAM 240, pin buffer, 230 um from bank 0, 4:1 select, setup
     - 680
     - 202
   * - L2 to L3
     - Tag, range and parity in parallel, lowest-way priority, 4:1 select
       of 94 bits, setup
     - 420
     - 462
   * - L3 to response buffer (slot select)
     - 42-bit increment from the register in parallel with the 4-bit sum
       and the taken decision, 2:1 select of 48 bits, entry select, setup
     - 420
     - 462
   * - Response register to prediction pin
     - Clock to output, pin buffer, 20 um, 364 outside
     - 485
     - 397
   * - ``predictN_ready`` pin to buffer registers
     - 364 outside, pop and credit logic, fanout, setup
     - 590
     - 292
   * - SRAM to RD
     - SRAM 240, pin buffer, 20 um, 32-bit parity, setup
     - 505
     - 377
   * - RD to MS (merge step)
     - Compare at each way's register overlapped with 105 um to the centre,
       covering-way priority, 4:1 select, insert or split, confidence rule for
       up to four applications, fanout to 384 bits, setup
     - 795
     - 87
   * - MS to MS (forwarding)
     - The merge step on the forwarded set, without the 105 um
     - 695
     - 187
   * - MS to SRAM (write)
     - Parity, 105 um along the row, SRAM setup
     - 450
     - 432
   * - Queue to D (dispatch)
     - Oldest-entry search, 16:1 select, 150 um, setup
     - 550
     - 332
   * - Write grant to update readies
     - Arbitration, 150 um, free count, compare, setup
     - 575
     - 307

The merge step is the thinnest path and cannot be pipelined. Its estimate
holds only if the tag and range compares of each way sit at that way's RD
bits, so that they run while the descriptors cross to the centre of the
channel. Slot select is the other path that cannot be pipelined, and it has
room. The flush estimate assumes that each port keeps its credit count after
a flush ready in a register, so that ``flush_valid`` only selects it.

For hold at FF the uncertainty is 8 ps. Each SRAM input needs 50 ps of hold
(55 ps derated), so hold buffers are expected on the address, data and
control inputs of all macros, and the channels keep room for them.


Floorplan
=========

Area
----

The macros take 16 x 702.24 um2 (``fakeram_256x64``, 16.72 by 42 um) plus
4 x 1,404.48 um2 (``fakeram_256x128``, 16.72 by 84 um), which is
16,853.8 um2.

The cell area is estimated from a register count of about 8,300: 1,050 for
each lookup port, 1,135 for each bank (D, P1, RD, MS and the tail register),
1,630 for the queue and its port registers, and 30 for configuration. At
0.3645 um2 for ``SDFHx1``, the registers take about 3,030 um2. The other
71,700 cells at a mean of 0.08 um2 take about 5,740 um2. The estimate is
therefore about 8,800 um2.

At 62% utilization the core needs (8,800 + 16,854) / 0.62 = 41,380 um2. At
2:1 that is a core of 288 by 144 um, which is 61.9% used. With a margin of
2 um on each side, the die is 292 by 148 um, with its long edges north and
south. If placement, scan and repair grow the cell area by 24%, utilization
rises to 67%. The outline is recomputed from the synthesized area at RTL
freeze, and never made narrower than the macro rows.

Macro rows and channels
-----------------------

Each bank is one row of its five macros, abutted and turned by 90 degrees so
that their pin edges face north or south. From west to east a row holds
``u_way[0]``, ``u_way[1]``, ``u_target``, ``u_way[2]`` and ``u_way[3]``,
which puts the target macro at the centre. A row is 252 um by 16.72 um, and
with its 2 um halo it takes 256 um by 20.72 um. Rows sit at x = 18 um to
270 um in the core, which leaves 18 um at each end, 16 um of it outside the
halo. Macros sit on the placement grid.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Band, south to north
     - Core y (um)
     - Contents
   * - South strip
     - 0 to 32
     - Crossbar, both port pipelines, update queue, configuration
   * - Bank 3 row
     - 34 to 50.72
     - Pins north (R270)
   * - Channel B
     - 50.72 to 68.72
     - Arbitration and merge engines of banks 2 and 3
   * - Bank 2 row
     - 68.72 to 85.44
     - Pins south (R90)
   * - Bank 1 row
     - 89.44 to 106.16
     - Pins north (R270), back to back with bank 2
   * - Channel A
     - 106.16 to 124.16
     - Arbitration and merge engines of banks 0 and 1
   * - Bank 0 row
     - 124.16 to 140.88
     - Pins south (R90)
   * - North gap
     - 140.88 to 144
     - Halo and clock entry

Each channel is 18 um between macro edges, and 14 um of it can hold cells
after the halos. The two rows on each side bring 823 signal pins each
(4 x 139 + 267) into the channel. The crossbar's 1,536 read-data wires run
north to south over the macros on M5 and M7, which the macros leave free. Over
252 um, M5 alone offers about 5,250 tracks.

The macros with their halos take 21,217 um2, which leaves 20,255 um2 for
cells, a mean density of 43%. Each channel holds about 2,260 um2 of cells
(56% of its 4,032 um2), and the south strip about 3,200 um2 (35%). These
densities are estimates. Soft blockages keep random logic out of the channel
mouths.

The turned macros have their M4 signal pins on a horizontal edge, so they are
reached across the preferred direction of M4. The floorplan trial checks that
access through global route. If it fails, the fall-back keeps the macros
upright in columns flipped in facing pairs, with no pin edge against the
back of another macro.

With ``BANKS`` = 2, each bank's ten macros fill the two rows on either side
of one channel, the low and high macro of each pair facing each other, so the
channels keep their roles.

Pins
----

All wide interfaces are on the south edge, in the fetch unit's order, which
the interface specification gives. The count is 436 pins.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - Pins
     - Span at 0.384 um (um)
   * - Lookup, two ports (1 + 48 + 1 each)
     - 100
     - 38.4
   * - Prediction, two ports (61 each)
     - 122
     - 46.8
   * - Update, two ports (106 each)
     - 212
     - 81.4
   * - Flush
     - 2
     - 0.8

The pins are on M5 at a pitch of 0.384 um, eight M5 tracks. In die
coordinates, ``lookup0_valid`` is at x = 40.0 um, the update pins run from
125.2 um to 206.3 um, and the edge is left free from there to 276.3 um, which
is the 70 um that lets the ECO move the update buses by 60 um. The flush pins
follow at 276.7 um and 277.0 um, and about 15 um of edge remains at the
south-east corner. The port pipelines sit under the lookup and prediction
pins, and the queue under the update pins.

The north edge holds 19 pins on M5 at a pitch of 2 um, from west to east:
``scan_in[7:0]`` (LSB first), ``scan_en``, ``rst_n``, ``clk`` at the centre
(x = 146 um) and ``scan_out[7:0]``.


Power
=====

The grid has followpin rails on M1 and M2, straps on M5 and M6 over the core
and across the macros, and top straps on M8 and M9. The block's supply pins
are its M9 straps. M8 and M9 carry no signals, and signals route on M2 to M7.
The macros have their supply pins on M4. Because the macros are turned, those
pins run north to south, so the M6 straps, which cross them, connect through
via stacks.

The static drop budget is 2.5% of the supply on each rail, 17.5 mV at the
nominal 0.7 V. The drop is analysed with feed points on the M9 straps every
50 um, which stand for the chip grid.

The current is estimated as follows. The macros take 16 x 3 mW + 4 x 5 mW =
68 mW. The logic is estimated at about 20 mW, of which about 7 mW is clock,
11 mW data switching and 2 mW leakage. The total of about 88 mW gives about
126 mA on each rail. Each bank row draws 17 mW over 252 um. The die has about
18 feed points for each rail, about 7 mA each on average. The drop is divided
as about 6 mV in M8 and M9, 7 mV in the M5 and M6 straps and their via
stacks, and 4.5 mV in the rails and macro pins. All of these are estimates
until the power analysis runs with the workload's activity.


Vt use
======

Synthesis and the clock tree use LVT cells. Timing repair may use SLVT, up to
25% of the cells. No other Vt is used.


ECO revision
============

After base sign-off the top level moves the update buses about 60 um east
along the south edge, in the same order, and tightens two budgets: update
inputs to 500 ps and prediction outputs to 455 ps. The readies take them in
reverse, ``updateN_ready`` 500 ps out and ``predictN_ready`` 455 ps in.

The base revision stays frozen, and make rebuilds it as it is. The ECO is a
script on the routed base database. It moves the 212 update pins, keeps the
update port registers where they are so that no clock sink moves, and
reroutes and rebuffers the 60 um between each register and its new pin. It
adds, resizes or moves at most 3% of the other instances and changes no clock
cell. The estimate is about 450 changed instances, 0.6% of 80,000.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Base (ps)
     - ECO (ps)
     - ECO slack (ps)
   * - Update pin to port register, 80 um and buffers
     - 495
     - 670
     - 212
   * - Port register to ``updateN_ready`` pin
     - 530
     - 620
     - 262
   * - Response register to prediction pin
     - 485
     - 575
     - 307
   * - ``predictN_ready`` pin to buffer registers
     - 590
     - 680
     - 202

Before the base is frozen, its layout is also timed with the ECO's budgets, to
show that the slack is there. The ECO database must prove equivalent to the
frozen RTL.
