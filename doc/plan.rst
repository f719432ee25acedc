=======================
Robin-BTB specification
=======================

Robin-BTB is the fetch-block branch target buffer of one core. For each fetch
address it predicts where the fetch block ends and where fetch goes next, and
it learns from the branches that the core resolves. Two lookup ports and two
update ports run every cycle, and configuration packets travel on the update
channel. The block is one flat level, ``btb``, in ASAP7, with one layout in
two speed grades, 1.1 GHz and 1.2 GHz (section Speed grades). Four banks
of 256 sets and four ways hold 4,096 fetch-block descriptors in 20 SRAM macros,
next to 44,796 standard cells after synthesis (run 42).

The ports, their encodings, the handshake rules and the order of requests that
meet are given in the Robin-BTB interface specification. The RTL and the
outline are frozen, and the RTL changes only to mend a fault, as it did for
release 1.6 (run 42). The base revision passed the whole sign-off in run 14
of the run records, and both revisions passed it with the release bars in
run 19, release 1.0. A measured figure below names the run that
made it. Every other delay, density and
current is an estimate.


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
at bits ``64w+63`` to ``64w``. A write updates the descriptors of one or two
ways and the target word in the same cycle, so a lookup never sees half of an
update. Read data is valid only in the cycle after the read, so it is used or
registered in that cycle.

With ``BANKS`` = 2, address bit 6 alone selects the bank, and each wrapper
pairs two macros into 512 sets. Set index bit 8 selects the macro, and the
read data is selected by a registered copy of that bit. The macro count and
the capacity stay the same.

The requirements estimated the block at about 80,000 cells. At ``BANKS`` = 4,
the largest accepted value, synthesis gives 44,343 cells (run 14), so the
design is about half that size, and ``BANKS`` stays 4. Two banks would remove
about a third of the cells, by the requirements' estimate, and add port
conflicts. No logic is added to reach a size.

The planned size was therefore corrected to the design at RTL freeze. The
specification's cell ceiling is 90,000, twice the frozen RTL's count in
place of twice the estimate (160,000), because the frozen RTL at four banks is
the largest design that the requirements accept. The frozen outline is a
limit of its own, a die of at most 39,941 um2 (281.232 by 142.02 um).


Address split and hashing
=========================

Instructions are 4 bytes, so address bits 1:0 are ignored everywhere and are
never stored. An address splits into a region of 64 bytes (bits 47:6) and a
word offset ``off`` = ``addr[5:2]``. The set index is hashed with the seed, so
that you can change the mapping without changing the RTL.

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
     - chosen descriptor bits 41:2 (start, length, slots, exit and
       confidence), target entry (30 bits), hit, status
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
configuration path asks for an acknowledgement on port N, the port takes the
slot at an edge where a credit is free. In the cycle after that edge
``lookupN_ready`` is low and the port's ``ack_taken`` to the configuration
path is high, both for exactly that one cycle, and the acknowledgement enters
L0 at the edge that ends the cycle, in place of a lookup. It then travels at
the fixed latency. The exact ready rule is in the interface specification,
section Credits.


Flush
=====

A flush clears the valid bits of all lookups in L0 to L4 and in both
response buffers, in one edge, and returns their credits at once.
Acknowledgements keep their valid bits and their order. The flush does not
touch the update path. The rule as the fetch unit sees it is in the interface
specification, section Flush.

A lookup that is killed at the edge that ends its L1 cycle has already made
its bank request, so its bank still reads for it, and nothing takes the read
data. The request is not gated with the flush, because that would put the
flush pin on the macro address path.


Update path
===========

Update queue
------------

Two update port registers feed a queue of 16 entries. A new entry takes the
lowest free slot, and an age matrix keeps the entries in acceptance order
(update0 before update1 in one cycle). An update accepted at an edge is stored
into the queue at the next edge. An entry holds the kind, the port,
``addr[47:2]``, the start, the type, the outcome, ``target[31:2]``, a repeat
count (0 to 3 for one to four applications) and its state.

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
   * - config
     - A configuration packet

An entry counts as taken from the handshake of its update, so the update
readies never promise room that the queue does not have. The rule that sets
them is in the interface specification, section Update readies.

Coalescing
----------

When an update moves from its port register into the queue, it coalesces into
the youngest entry of its bank if all of the following hold:

* that entry is a queued branch update that has not been dispatched and is
  not being dispatched at this edge
* the two have equal ``addr[47:2]``, start as sent, branch type, outcome
  and ``target[31:2]``
* the entry's repeat count is below 3
* no configuration packet is queued younger than the entry

The entry's repeat count then goes up by one, and the update takes no entry.
Update1 can coalesce into update0 of the same cycle by the same rule.
Coalescing only into the youngest entry of the bank keeps the order of taken
and not-taken outcomes, so a coalesced entry always writes the same memory
contents as its updates one by one.

Dispatch and completion
-----------------------

For each bank, the queue presents the oldest queued entry of that bank from a
register, and the bank takes it into D. The search stops at a configuration
entry, so nothing younger than a waiting packet is dispatched in any bank.
When a bank has no waiting entry, a new branch update for it is presented
straight from its port register, unless a packet is queued. Nothing is
dispatched while the walk runs.

A bank takes no dispatch while D is full, or while a split that has
applications left waits for its write. That entry is queued again at its
write and must stay ahead of the younger entries of its bank (see Repeat
count).

An entry leaves the queue at the edge that ends the cycle in which its write
is granted, which is the edge at which the macros take the write. An entry
whose M step finds nothing to write (all ways disabled, or a not-taken update
with no covering way) leaves at the edge that ends that M step. The update
readies count an entry that a write or an acknowledgement frees as free in
the sum taken at the edge that frees it, and one freed by an M step with
nothing to write from the next edge on, by the rule in the interface
specification, section Update readies.

An entry that splits with applications left returns to state queued, with
one application fewer, at the edge at which its write is granted. It is then
the oldest entry of its bank and the next dispatch there. It keeps its own
entry, so no reserve of entries is needed.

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
       capture, or the contents of MS when MS holds the same set
   * - MS
     - Merged set (384 bits), good flags, written ways, pending write, set
       index and forward valid

The engine asks for a read when D holds an entry and either RD is empty or
MS holds no pending write. It asks for a write when MS holds a pending write.
The write beats the read unless only the read is forced, and each request
counts its waiting cycles until it is forced. A read counts each cycle in
which D holds an entry that is not cancelled, RD is empty or M fires, and
the read is not granted, so a cycle that goes to the engine's own write
counts. A write counts each cycle in which it waits.

Forwarding is taken when the read data is captured. At the edge that ends
P1, RD takes the contents and good flags of MS instead of the macro data when
MS holds the same set. MS keeps its set after the write for this purpose, and
the walk ends its use. The macro read is made either way. Read data from the
macros takes its good flags from its parity.

The merge step M fires when RD holds a set and either MS holds no pending
write, or the write of MS is granted in this cycle and this step writes. A
step with nothing to write therefore waits for the cycle after the grant of a
pending write, so that two completions never fall in one cycle. With no
lookups, reads and writes alternate, and each bank completes one update every
two cycles.

Registering the read data ahead of M takes the macro's read time out of the
merge step, which leaves room in it for the wire from each way to the bank's
merge logic. Because the forwarding select sits in front of RD, it stays out
of the merge step, and back-to-back updates to one set still get the merged
set in one cycle, from MS into RD.

Merge rules
-----------

An update U carries the branch offset ``b`` = ``addr[5:2]``, the start ``a``
(taken as ``b`` when it is greater than ``b``), the tag ``t``, the outcome,
the target ``T`` and ``n`` = 1 to 4 applications. In these rules a way is
enabled when the way-disable mask leaves it on. The enable register plays no
part, because it stops lookups only. A way is good only when both its
descriptor and its target entry pass parity. M works on the set as follows.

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
   d. Otherwise C splits (see Split), and the rest of step 2 does not apply.
   e. The confidence rule is applied ``n`` times, and C is written.

3. If no way covers ``b`` and U is not taken, nothing is written. If U is
   taken, a victim V is allocated: the lowest enabled way that is invalid or
   not good, else the PLRU victim among the enabled ways. That victim follows
   the root to a pair, or to the other pair when no way of that pair is
   enabled, and then the pair bit to a way, or to the other way of the pair
   when that way is disabled. With no way enabled, nothing is written. V gets
   a new descriptor (valid, tag ``t``, start ``a``, length ``15 - a``,
   slot 0 = ``(b, type)``, exit 0, confidence ``min(3, n + 1)``) and target
   entry ``T``.
4. The PLRU is touched with the written way. The written way's target entry
   takes the new target when the rule changed it, and keeps its value
   otherwise. A split touches it with C and then with the tail's way.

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
the same target value.

Both pieces lie in the same set, so one write stores them. The head goes into
C's way. The tail goes into a victim V, chosen as in step 3 on the set as the
head leaves it, without touching the confidence. Both descriptors get fresh
parity, V's target entry takes the target value, and the PLRU is touched with
C and then with V. V is C only when C is the only enabled way, and the tail
then replaces the head. The merged set with both pieces is forwarded like
that of any other write, so nothing behind a split is read again.

V is found in parallel with the split, because the merge step is the
critical path. The head is good and valid, so the lowest enabled way that is
invalid or not good is the same before and after the head. The head turns
the PLRU root away from C's pair and the pair bit away from C. When the other
pair has an enabled way, V is taken in that pair by its own bit, which the
head leaves unchanged. Otherwise V is the other way of C's pair, or C itself
when that way is disabled. M forms V for each way as C, and C picks one.

Repeat count
~~~~~~~~~~~~

An entry with ``n`` applications that merges without a split applies the
confidence rule ``n`` times in one M step. A split applies one application
only. An entry with one application is then freed at its write like any
other. An entry with more returns to state queued at its write, with one
application fewer. Its younger entries of the same bank already in D, P1 or
RD are cancelled in the cycle after the split and return to state queued, so
that they are dispatched again after it. A coalesced entry therefore gives
the same memory contents as its updates applied one by one, and the
reference model need not know about coalescing.

Parity
~~~~~~

M treats a way as invalid when its descriptor or its target entry has a
parity error, so the way can be allocated. Good flags travel with the merged
set in MS, including through forwarding. W writes the changed descriptors
with fresh parity, and the target word with fresh parity on each good entry
and on the PLRU. An entry that was not good and is unchanged keeps its
stored, wrong parity, so a fault is never hidden by a later write.


Configuration packets and the invalidate walk
=============================================

A configuration packet arrives on either update port and takes a queue entry.
It is applied when it is the oldest entry, so all updates accepted before it
are written and no merge engine is busy. While it waits, nothing younger is
dispatched in any bank and nothing coalesces into an entry older than it. A
packet that changes nothing is therefore a fence in both directions. The opcodes and operands are in the interface
specification, section Encodings.

Invalidate-all, a seed that changes, and the end of reset start the walk. In
walk cycle ``i`` (0 to 255) the walk writes zeros to set ``i`` of each bank,
in all five macros. With two banks, each wrapper writes both macros of its
pair, so 256 cycles still clear every set. While the walk runs, lookups answer
disabled and make no bank access, and the engines make none either, since
nothing is dispatched behind the packet or during reset.

After the packet has taken effect, including its walk, the configuration path
asks for an acknowledgement on the prediction port with the index of the
update port that carried the packet. The packet's entry is freed at the edge
after the one at which the acknowledgement enters L0.

While enable is 0, lookups answer disabled and make no bank access. Updates
are still dispatched, merged and written.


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

The block has one clock, ``clk``, with a period of 909.09 ps at 1.1 GHz or
833.33 ps at 1.2 GHz in the functional mode (``func``, section Speed grades)
and 10 ns in scan shift (``shift``). There are no other clocks
and no crossings.

Each register group with an enable is clock-gated through one wrapper,
``btb_clock_gate``, around ``ICGx1_ASAP7_75t_L``, with its test enable on
``scan_en``. The groups are the pipeline stages, the response buffer entries,
the queue entries, RD and MS of each bank and the configuration registers.
Each enable includes the reset, and on the response side also the flush
kill. Port registers at the pins (L0, the update port registers, the
response buffer head that drives the prediction port, and the readies) are
not gated.

The tree is built from ``clk`` at the centre of the north edge, with a
``BUFx16f_ASAP7_75t_L`` at the root and LVT buffers and inverters only. It is
built to a skew bound of 30 ps and a clock slew limit of 60 ps at SS, with
clock wires estimated on M5 and routed on M4 to M7. Every clock net above
the leaves gets the tree builder's rule, and the leaf nets get a rule of
their own, both of double spacing, so that a later route runs at least one
track further from any clock wire. Global routing of the base showed no
overflow with the leaf rule (run 27). The cells of the tree are kept as
built while setup and hold are repaired behind it.

The 20 SRAM clock pins stay on ``clk`` while the tree is built, because the
tree builder balances them with the registers. A separate step that hung
each SRAM on the ungated leaf net nearest to it was tried first. Most
registers sit behind clock gates, so five to seven SRAMs landed on single
leaves up to 147 um away, and after repair the block still failed by
-193.5 ps of setup and -305.4 ps of hold (run 06). With the SRAMs on the
tree, their insertion delay lies inside that of the registers.

After the tree the constraints are read again, so that the port budgets
count from the mean clock arrival at the registers. The insertion delay
then cancels as long as the port registers stay within 30 ps of the mean.
The routed tree was measured at each corner on extracted parasitics
(run 07).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - TT
     - FF
   * - Register insertion delay
     - 301.0 to 325.3 ps
     - 223.8 to 243.0 ps
     - 179.4 to 198.0 ps
   * - SRAM insertion delay
     - 295.9 to 314.4 ps
     - 219.8 to 240.8 ps
     - 177.3 to 198.9 ps
   * - Skew between registers
     - 24.3 ps
     - 19.1 ps
     - 18.6 ps
   * - Worst clock-pin slew
     - 54.6 ps
     - 42.4 ps
     - 40.9 ps

Sign-off's clock checks (the built tree, the clock-pin slew and the skew at
the port registers) pass on the frozen layout (run 14): the worst
clock-pin slew at TT is 32.7 ps, and the port registers lie within 5.2 ps of
the mean arrival. The routed tree of that layout, measured at TT by the
project's clock report, gives a register insertion delay of 235.7 to
251.0 ps, a skew of 15.4 ps, SRAM clock pins at 233.7 to 248.9 ps and a worst
slew on the tree of 51.2 ps.

Hold repair adds 8,628 buffers on the frozen layout (run 14), 15% of its
cells. Most of them sit on the scan hops from one flop's QN to the next
flop's SI, where the clock derates leave less than the flop's hold time. A
hold margin of 5 ps instead of 10 ps saved only 511 of them on an earlier
layout (run 06).


Scan
====

All registers are scan flops of the SDFH family. These have no asynchronous
reset, which is why the reset is synchronous. Eight chains are stitched by
location after global placement, balanced within one flop, and start and end
on the north edge at ``scan_in[7:0]`` and ``scan_out[7:0]``. The 8,358
registers make two chains of 1,044 flops and six of 1,045, and every chain
end lies within 40 um of the north edge (run 14). The sixteen flops nearest
the scan pins are set aside as the chains' ends, two a chain from west to
east, and the rest are cut into one wedge a chain. Each scan port has a
buffer. ``scan_en`` drives the 8,358 flops and 73 clock gates through a
buffer tree built by location (groups of at most 40 pins within 40 um under
one leaf, 453 buffers in run 14), which timing repair may not change. In
shift mode ``scan_en`` is high, the clock gates pass the clock, and ``clk``
runs at 100 MHz, so one load takes about 10.5 us. In the RTL the scan ports
stand unconnected, with ``scan_out`` tied low until stitching.

The tree's root is a BUFx4 at the ``scan_en`` port. Timing-driven global
placement may already have put a buffer of its own behind a scan port, and
stitching takes any such buffer out first. In 1.3 it kept one, a BUFx2 in
the middle of the die, as the root, and that buffer drove the four trunk
buffers up to 140 um apart (worst data slew 0.3069 ns). The placement stage
lists the tree that it built, one line a buffer with its master and its
input and output nets, in ``build/btb/place/scan_en_tree.tsv``. Every later
stage, both ECO stages included, holds the tree's buffers and nets under
the timer's dont_touch, because the layout tool's repair removes and
rebuilds buffers that a script placed unless dont_touch holds them, and
stops if the tree it was given has changed. The clock tree stage moves an
enable pin to a nearer leaf where the tree builder moved its clock gate,
which changes no buffer or net of the tree. The placed-design check
(``scan.enable_tree``) compares the layout's tree with the list: the same
buffers, masters and nets, every SE pin of the design on the tree, and no
other load. ``make test-scan-enable-tree`` resizes one buffer of the tree in
a copy of the final DEF and requires that item to fail.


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

The wire lengths come from the floorplan. A bank's macros stand in three
columns about 64 um wide, and their pins face two channels 47 um apart. Read
data leaves each macro in the lower part of its pin edge and the address
enters near its top, so the pins of a bank spread over 85 um of height. The
foot of the outer banks' channels lies up to 140 um from the centre of the
south strip.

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
     - 409 outside, 150 um to both ports, fanout to 22 valid bits, select
       of the precomputed count after a flush
     - 775
     - 107
   * - ``rst_n`` pin to ready registers
     - 227 outside (25%), 270 um from the north edge to ``flush_ready``,
       AND, setup
     - 680
     - 202
   * - ``rst_q`` to all registers
     - Clock to output, seven buffer levels, 280 um, setup
     - 655
     - 227
   * - L0 to SRAM address
     - Hash, request, 140 um to the arbiter, arbitration and address
       select, 110 um up the channels, SRAM setup
     - 690
     - 192
   * - L0 to L1 status
     - Hash, request, 140 um to the arbiter, grant, 140 um back, setup
     - 700
     - 182
   * - SRAM to L2 (crossbar)
     - SRAM 240, pin buffer, 200 um from the upper way of an outer bank, 4:1
       select, setup
     - 640
     - 242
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
     - SRAM 240, pin buffer, 20 um, 32-bit parity, 2:1 forwarding select,
       setup
     - 530
     - 352
   * - RD to MS (merge step)
     - Compare at each way's register overlapped with up to 80 um to the
       bank's merge logic, covering-way priority, 4:1 select, insert or
       split, confidence rule for up to four applications, the tail's way
       by the covering pair, fanout to 384 bits, setup
     - 765
     - 117
   * - MS to RD (forwarding)
     - Set compare, fanout to 393 select inputs, up to 80 um back to RD, 2:1
       select, setup
     - 335
     - 547
   * - MS to SRAM (write)
     - Parity, up to 80 um to the data pins, SRAM setup
     - 420
     - 462
   * - Queue presentation register to D (dispatch)
     - Set hash, 160 um, setup
     - 390
     - 492
   * - L0 through the write grant to the queue entries
     - Bank decode, 140 um to the arbiter, write grant, 150 um to the
       queue, entry decode, setup
     - 585
     - 297

The merge step is the thinnest of these estimates and cannot be pipelined.
Its estimate holds only if the tag and range compares of each way sit at that
way's RD bits, so that they run while the descriptors travel to the bank's
merge logic. Slot select is the other path that cannot be pipelined, and it
has room. The flush estimate assumes that each port keeps its credit count
after a flush ready in a register, so that ``flush_valid`` only selects it.

Placement measured the block at SS with ideal clocks (run 05). The worst setup
slack is +50.3 ps with no negative slack, and the worst hold slack is
-9.1 ps, on the scan inputs, which is left for the hold repair after the
clock tree. The ten worst setup endpoints lie on the three paths below, and
every other endpoint has at least +60.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 36 40 12 12

   * - Path
     - Worst endpoint
     - Slack (ps)
     - Estimated slack (ps)
   * - Credit count to ``lookupN_ready``
     - ``u_port1.lookup_ready``
     - +50.3
     - not estimated
   * - Oldest-entry search to the queue's presentation register
     - ``u_queue.bank_dispatch[2].target[25]``
     - +50.5
     - not estimated
   * - L2 to L3, range compare
     - ``u_port0.l3_hit``
     - +55.8
     - 462

These paths are made of cells, with little wire delay. The estimate of 25 ps
a logic level is too low for them, because a full adder of the range compare
takes 90 to 136 ps at this corner (run 05). Run 05 also places ``rst_q`` in
the south strip rather than near its pin, and both reset paths still have
more than +60 ps there. Clock skew and routed parasitics are not in these
figures, since the clock tree and the full routing have not run.

For hold at FF the uncertainty is 8 ps. Each SRAM input needs 50 ps of hold
(55 ps derated), so hold buffers are expected on the address, data and
control inputs of all macros, and the channels keep room for them.


Speed grades
============

Since release 1.5 the block comes in two speed grades on the same die, 1.1 GHz
(909.09 ps) and 1.2 GHz (833.33 ps). There is one layout. It is implemented
to the 1.2 GHz constraints and signed off at both grades, and so is each ECO
revision built on it. A second layout for the faster grade would double the
work of every later ECO, so none is made.

Each revision has one sign-off configuration for each grade. The two run on
the same build and the same final DEF, and they differ only in the period.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Revision
     - 1.1 GHz
     - 1.2 GHz
     - Functional constraints
   * - Base
     - ``btb``
     - ``btb_1200``
     - ``constraints/btb_func.sdc``
   * - I/O revision
     - ``btb_eco``
     - ``btb_eco_1200``
     - ``constraints/btb_eco_budgets.sdc``, which reads
       ``btb_func.sdc`` and replaces the update and prediction budgets
   * - Metal-only revision
     - ``btb_meco``
     - ``btb_meco_1200``
     - ``constraints/btb_func.sdc``

The 1.2 GHz configurations include the grade's locked limits,
``signoff/btb_1200.limits.toml``, and the I/O revision's own limits come
ahead of them. The clock ``clk``, the modes ``func`` and ``shift`` and the
port prefixes are those of ``btb``.

Period
------

Both grades use one set of constraint files. ``constraints/btb_func.sdc``
takes the period in ps from the variable ``BTB_PERIOD`` and stops with an
error when it is not set. The Makefile sets it to 833.33 for the flow,
which builds the layout at 1.2 GHz, and each sign-off configuration sets it
in the vars of its ``func`` mode. The period is part of each stage's input
hash, so a stage that is run at another period runs again.

The scan shift clock stays at 100 MHz in both grades. The uncertainty stays
at 27 ps for setup and 8 ps for hold, because the clock's jitter does not
shrink with its period. Corners, derates, layers, the IR limit, the outline,
pins, scan chains, spare modules and macros are those of release 1.4.

Port budgets
------------

The top level gives its port budgets in ps, and they do not depend on the
block's grade, so every budget is the same at both grades. Reset and the
scan pins in the functional mode keep their 1.1 GHz figures, 25% and 40% of
909.09 ps, and the constraints give them as numbers. A ready takes its
channel's budget in the other direction. With 27 ps of setup uncertainty,
the block keeps this share of the 833.33 ps cycle:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Port group
     - Budget (ps)
     - Left to the block at 1.2 GHz (ps)
   * - Lookup requests, ``lookupN_*`` and ``lookupN_ready``
     - 364
     - 442.3
   * - Prediction responses, ``predictN_*`` and ``predictN_ready``
     - 364
     - 442.3
   * - Updates, ``updateN_*`` and ``updateN_ready``
     - 409
     - 397.3
   * - Flush, ``flush_valid`` and ``flush_ready``
     - 409
     - 397.3
   * - Reset, ``rst_n``
     - 227.3
     - 579.0
   * - Scan pins in the functional mode
     - 363.7
     - 442.6
   * - I/O revision, updates
     - 500
     - 306.3
   * - I/O revision, predictions
     - 455
     - 351.3

The smallest share, 833.33 - 27 - 500 = 306.3 ps, is that of the I/O
revision's update inputs. The thinnest port path at 1.2 GHz lies behind
``flush_valid``, though, which reaches the response buffers of both ports in
the same cycle (see the table under Timing at 1.2 GHz).

Macro power
-----------

The requirements give the SRAMs' power at 1.1 GHz, and it is drawn per
access, so it scales with the clock. At 1.2 GHz the power analysis counts
3.28 mW for each 256x64 macro and 5.46 mW for each 256x128 macro, 12/11 of
3 and 5 mW rounded up. For the 20 macros that is 74.32 mW in place of
68 mW.

Targets
-------

Releases 1.5 and 1.6 must meet these targets:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Figure
     - Target
   * - Sign-off
     - SIGNOFF PASS for ``btb``, ``btb_1200``, ``btb_eco``,
       ``btb_eco_1200`` and ``btb_meco``. ``btb_meco_1200`` passes or is
       listed after three attempts, as described under ECO revisions below.
   * - Own checks
     - every one passes, with signoff/pending empty except for a listed
       ``btb_meco_1200``
   * - Setup of the base at 1.2 GHz
     - at least +10 ps at SS
   * - Hold
     - at least +5.4 ps at FF, in both modes, in every revision
   * - Hold cells
     - at most 2,900
   * - SLVT share
     - at most 25% of the cells
   * - Power at TT on the workload
     - at most 152.1 mW at 1.1 GHz (release 1.4's 144.89 mW plus 5%), and
       reported at 1.2 GHz
   * - Static IR drop at 1.2 GHz
     - under 2.5% on each rail
   * - Worst data slew
     - at most 0.2235 ns
   * - Clock-tree pin slew
     - every pin under 60 ps at SS
   * - Die
     - unchanged, 281.232 by 142.02 um

Timing at 1.2 GHz
-----------------

Release 1.4's layout (run 36, commit a96f313) was timed at 1.2 GHz by the
sign-off timing check in run 37. Its worst setup slack is +5.5 ps at SS.
``flow/path_classes.tcl`` sorts the endpoints of the same layout into
classes and gives the worst path of each, on the sign-off parasitics
(run 37):

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Class
     - Worst path
     - Slack at SS (ps)
   * - Input ports
     - ``flush_valid`` to a response buffer entry
     - +5.5
   * - Output ports
     -
     - +126.0
   * - From macros
     -
     - +27.2
   * - To macros
     -
     - +26.2
   * - Clock gate enables
     - ``flush_valid`` to a response buffer's clock gate
     - +10.9
   * - Slot select
     -
     - +43.4
   * - Merge loop
     -
     - +11.8
   * - Update queue
     - age matrix to the dispatch target
     - +8.0
   * - Configuration
     -
     - +233.3

Two classes are below the +10 ps target, the flush input to the response
buffer entries and the queue's age matrix. The flush input to the buffers'
clock gates and the merge loop, which cannot be pipelined, are less than
2 ps above it. Hold at FF does not depend on the period.

The RTL stays frozen, and the layout is closed physically, on the floorplan,
macro columns and pins of release 1.4:

* The synthesis and every layout stage take the 1.2 GHz period.
* The layout stages repair to the I/O revision's port budgets, because the
  base must keep every port group positive under them. Built to its own
  budgets, the base missed the prediction ready input of port 0 by 22.9 ps
  under the I/O revision's (run 38).
* Setup repair on the global routes aims 40 ps past zero, as in release
  1.4, and SLVT cells stay within their share.
* The hold stage may put delay cells on paths down to 30 ps of setup, and a
  buffer in front of each pin that its repair leaves short, because under
  the I/O budgets the update ready registers keep only about 70 ps.

Only a path report that shows a path which layout work cannot meet at
1.2 GHz may change the RTL. The change must then be proved by the testbench
and the rtl check, and it gets a row in the design review.

Gate copies
-----------

Skew takes a larger share of the shorter cycle. In the trace of release 1.3
(run 32), the read gate of bank 2 clocks 459 registers, and some of them lie
up to 107 um west of it, which its branch reaches through four levels of
its own. Where a clock gate's registers lie in separate regions, the gate
gets one copy for each region before the tree is built, and each copy is
placed among its own registers. A copy is kept only if it gains setup at
1.2 GHz. On the 1.3 placement, copies made by the tree builder cut the skew
at TT by 1.5 ps but cost 10.4 ps of setup in the flow (run 32). In run 39
the tree step gave 28 gates 42 copies, and the base kept 43.8 ps of setup
at its final stage against 36.1 ps without them. The copies are not kept,
because both revisions failed on them: the metal-only patch grew from 5 to
9 nets and missed setup by 505 ps, and the I/O stage changed 3.88% of the
cells. The script stays in the flow, switched off by ``gate_copies``.

ECO revisions
-------------

Both ECO revisions are built on the base of the RTL that they share. Both
ECO stages repair setup and hold against the 1.2 GHz constraints. These also cover 1.1 GHz, because
every budget is the same in ps and the 1.1 GHz cycle is longer. Hold is
repaired to the flow's figure of 8.1 ps, which corresponds to +5.4 ps at
sign-off (section ECO hold target).

Both revisions are signed off at both grades. The metal-only stage is timed
at 1.2 GHz. If its spare cells cannot meet 1.2 GHz after three well-founded
attempts, its best figure and the cause are listed in signoff/pending, and
the integration notes offer it at 1.1 GHz only.

Each ECO revision is judged against its own base and not against
release 1.4's figures. The base may spend more power and SLVT cells and add
gate copies to reach 1.2 GHz, and the metal-only revision, which changes no
cell and keeps the base's tree, cannot move those figures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure of the revision
     - Limit
   * - Clock tree figures
     - equal to the base's
   * - SLVT share, hold cells
     - at most the base's plus the revision's own changes
   * - Power at TT on the workload
     - at most the base's plus 1%
   * - Move of any clock pin
     - within 1.0 ps for the I/O revision and 0.5 ps for the metal-only
       revision

The clock of each ECO revision is compared with the base's as section Clock
pin budgets describes.

Skew
----

Sign-off clock skew and the tree skew at TT are reported beside release
1.4's (20.4 ps and 17.9 ps, run 36), together with the trace of the new
tree's worst pair (run 39). They are not targets, because their effect is
already counted in setup and hold, which are.


Floorplan
=========

Area and outline
----------------

The macros take 16 x 702.24 um2 (``fakeram_256x64``, 16.72 by 42 um) plus
4 x 1,404.48 um2 (``fakeram_256x128``, 16.72 by 84 um), which is
16,853.8 um2.

The outline is frozen with the RTL. Synthesis of the frozen RTL gives 44,363
cells, 8,358 of them registers, in 22,944.9 um2 with the macros, so the logic
takes 6,091 um2. The floorplan measures the cells by their outlines and counts
each register as the scan flop that replaces it, which gives 7,043 um2 of
cells. At the starting utilization of 62%, the core needs
(7,043 + 16,854) / 0.62 = 38,543 um2, which at 2:1 is 277.6 um wide. The
width is rounded up to a multiple of 0.432 um (8 sites, also a multiple of the
M5 pitch) and the height to whole rows, so the core is 277.776 by 138.78 um
(2.0:1) and starts 62.0% used. With margins of 1.728 um on the sides and
1.62 um at the top and bottom, the die is 281.232 by 142.02 um, with its long
edges north and south. After placement, which adds port buffers, the scan
enable tree and timing repair, the block has 48,630 cells, 63% of the core,
and after the clock tree and routing 58,205 cells, 66% (run 14).

The macro columns need 268.6 um of width at least: twelve columns of
16.72 um, 4 um between the backs of neighbouring pairs and six channels of
8 um. The area gives more, so it sets the outline. The frozen core stands in
``frozen_core`` of the layout settings, and the floorplan script still
reports the outline that the synthesized area would give and stops if the
macro columns no longer fit.

Macro columns and channels
--------------------------

The first arrangement, one turned row of macros a bank, was dropped because
its SRAM pins cannot be reached (run 04). A turned macro has its M4 signal
pins on a horizontal edge, across the preferred direction of M4 and beside
its M4 supply pins. A detailed-route probe found 3,288 SRAM pins without an
access point, and 7,101 M4 violations once the macros were moved onto the
tracks. The floorplan uses the fall-back arrangement instead.

Each bank's macros stand upright in three columns of one target macro's
height: ``u_way[0]`` above ``u_way[1]``, then ``u_target``, then ``u_way[2]``
above ``u_way[3]``. The twelve columns follow bank by bank from west to east.
An upright macro in R0 has its signal pins on its west edge, and in MY on
its east edge. The columns alternate MY and R0 from the west, so the two
columns of each pair face each other across a channel, and neighbouring
pairs stand back to back with their 2 um halos touching. No pin edge faces
the back of another macro, and the outer columns have their backs to the
west and east edges of the core.

.. list-table::
   :header-rows: 1
   :widths: 12 24 32 32

   * - Channel
     - Die x (um)
     - West column, pins east (MY)
     - East column, pins west (R0)
   * - 1
     - 18.45 to 27.92
     - Bank 0, ways 0 and 1
     - Bank 0, target
   * - 2
     - 65.37 to 74.84
     - Bank 0, ways 2 and 3
     - Bank 1, ways 0 and 1
   * - 3
     - 112.30 to 121.82
     - Bank 1, target
     - Bank 1, ways 2 and 3
   * - 4
     - 159.28 to 168.75
     - Bank 2, ways 0 and 1
     - Bank 2, target
   * - 5
     - 206.21 to 215.68
     - Bank 2, ways 2 and 3
     - Bank 3, ways 0 and 1
   * - 6
     - 253.13 to 262.66
     - Bank 3, target
     - Bank 3, ways 2 and 3

The six channels share the width that the columns and the 4 um gaps between
pairs leave, (277.78 - 12 x 16.72 - 5 x 4) / 6 = 9.52 um, or 9.50 um on the
site grid. Putting every macro on the site grid leaves them 9.47 to 9.52 um
wide between macro edges, and 5.5 um wide between the halos. Each channel
takes 545 or 556 signal pins from the two columns that face it, 139 for each
``fakeram_256x64`` and 267 for each ``fakeram_256x128``. The pins of a bank
therefore face two channels 47 um apart, and channels 2 and 5 each serve two
banks.

The columns hang from a north strip of 6.21 um, the halo and 4 um in whole
rows, which keeps the rows along the north edge free for the cells at the
north pins. With the column height of 84 um, that leaves a south strip of
138.78 - 6.21 - 84 = 48.57 um. Each macro is then moved down by up to four
rows until its pins lie on M4 tracks. In die coordinates the target macros
sit at y = 49.68 to 133.68 um, and the way macros at 47.52 to 89.52 um and
90.72 to 132.72 um, so the way columns reach 2.7 um into the planned south
strip. Every macro sits on the site and row grid.

Every macro has a 2 um halo, and the rows are cut around it. A soft placement
blockage fills the mouth of each channel between the halos, from 6 um below
to 6 um above the lowest macro edge (die y = 41.52 to 53.52 um), to keep the
random logic of the south strip out of the channels.

The south strip holds the port pipelines, the crossbar and the update queue.
The placer puts each bank's arbiter and merge engine in its channels and in
the strip below them. In the placement of run 05 the port pipelines lie west
of the die centre (x = 59 to 122 um), and the queue lies east of it
(x = 129 to 230 um), under the update pins.

A global route of that placement ends without overflow. Its tightest gcells
are at 120%, and 4.2% of the die is above 100%. A detailed-route probe
without a clock tree finishes with no violation and uses M2 to M7 only
(run 05).

The floorplan script places four banks only. A two-bank layout would need an
arrangement of its own, and none is planned, since ``BANKS`` stays 4.

Pins
----

All wide interfaces are on the south edge, in the fetch unit's order, which
the interface specification gives, and ``clk``, ``rst_n`` and the scan pins
are on the north edge. Every signal pin is on M5. The south pins are
0.192 um apart, four M5 tracks, so that the 436 pins and the free edge for
the ECO fit in 154 um.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Group
     - Pins
     - Die x (um)
   * - Lookup, two ports (1 + 48 + 1 each)
     - 100
     - 119.29 to 138.30
   * - Prediction, two ports (61 each)
     - 122
     - 138.49 to 161.72
   * - Update, two ports (106 each)
     - 212
     - 161.92 to 202.43
   * - Free edge for the ECO
     -
     - 202.43 to 272.65
   * - Flush
     - 2
     - 272.65 to 272.84

The 222 lookup and prediction pins are centred on the die, so ``lookup0_valid``
goes to 140.62 - 222 x 0.192 / 2 = 119.30 um, on the nearest track at
119.29 um. The update pins follow, then 70.2 um of free edge, which lets the
ECO move the update buses by 60 um, and then the two flush pins. The group is
moved west if it would come within 2 um of the east edge of the core. As
built it ends 8 um from the south-east corner of the die.

The north edge holds 19 pins on M5 at a pitch of 0.96 um, from west to east:
``scan_in[7:0]`` (LSB first) from x = 131.00 um, ``scan_en``, ``rst_n``,
``clk`` at the centre of the die (x = 140.60 um) and ``scan_out[7:0]`` up to
x = 148.28 um.


Power
=====

Nearly all of the supply current goes to the 20 SRAMs, so the grid is built
around the path from the chip's bumps down to the SRAMs' M4 supply pins. The
bumps are assumed on a 50 um grid that starts 25 um from the die origin. On
the upright macros the M4 supply pins run east to west, so M5 straps cross
them and connect to them directly.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Layer
     - Core
     - Each SRAM
   * - M1, M2
     - Followpin rails, 0.018 um
     - None, the rows are cut at the halo
   * - M4
     - None
     - The SRAM's supply pins
   * - M5
     - 0.12 um, one VDD and VSS pair every 2.7 um
     - 0.408 um, three pairs 5.4 um apart, one on the SRAM's centre line
   * - M6
     - 0.288 um, 5.4 um pitch
     - 0.288 um, 2.7 um pitch
   * - M7
     - 0.544 um, 10.8 um pitch
     - 0.544 um, three pairs 5.4 um apart, one on the centre line
   * - M8, M9
     - 2.0 um, 6.25 um pitch
     - The core straps, which run across the SRAMs

M8 and M9 carry no signals, so their straps have the largest width that the
rule deck allows, 2.0 um at 1.0 um spacing. Their pitch is an eighth of the
bump pitch. A VDD and a VSS strap lie 1.5 um to either side of every bump row
on M8 and every bump column on M9, so each bump lands beside an M8 and M9
crossing of its own net. The block's supply pins are its M9 straps.

Each SRAM has its own grid from its M4 pins up to M8. The drop analysis
draws an SRAM's current from the middle of its pins, so one strap pair of M5
and of M7 stands on each SRAM's centre line, and the current climbs straight
up without a long run on M6. The SRAM grid takes no halo, so that the core
straps reach the rows beside the halos. The core M5 pitch of 2.7 um keeps
the row ends in the 5.3 um channels between two halos close to a via.

The static drop limit is 2.5% of the supply on each rail, 17.5 mV at the
nominal 0.7 V. The drop is analysed at TT with ideal supplies at 18 points a
rail, on the M9 strap of each net nearest each point of the bump grid.
Sign-off computes the power from the activity of the testbench's workload,
and the drop from that power.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Estimate
     - Measured
     - Run
   * - Power on the workload
     - 88 mW
     - 144.2 mW
     - 10
   * - SRAMs
     - 68 mW
     - 133.3 mW
     - 10
   * - Logic
     - 20 mW
     - 10.9 mW
     - 10
   * - Clock, part of the logic
     - 7 mW
     - 2.7 mW
     - 10
   * - Current on each rail
     - 126 mA
     - 206 mA
     - 10
   * - Static drop, VDD
     - 17.5 mV
     - 1.06%, 7.40 mV
     - 09
   * - Static drop, VSS
     - 17.5 mV
     - 1.01%, 7.04 mV
     - 09

The estimate counted the SRAMs at the requirements' 3 mW for each 256x64
macro and 5 mW for each 256x128 macro. The analysis adds those figures to
each macro's own Liberty power of about 3.3 mW, which gives the 133 mW. The
SRAM power is therefore set by the macro model and the requirements, not
measured, and the drop, which it dominates, is an estimate in the same
sense. The logic power is measured, from an activity run without cell
delays, so glitch power is left out.

The first grid, with 1.6 um straps on M8 and M9 every 10.8 um and the SRAMs
on the core straps, failed the limit at 3.00% on VDD and 3.46% on VSS
(run 10). The final grid was signed off on a layout rebuilt from the
floorplan, which draws 144.7 mW (run 09). There the worst VDD point is the
SRAM ``u_bank[0].u_way[0]`` and the worst VSS point is the clock buffer
``clkbuf_leaf_17_clk``. The worst cells sit at the row ends beside the SRAM
halos, and the cells average 3.6 mV on VDD and 3.3 mV on VSS. Current
density was not checked, because the technology LEF of ASAP7 gives no
limit.


Vt use
======

Synthesis and the clock tree use LVT cells. Timing repair may use SLVT, up to
25% of the cells. No other Vt is used. On the frozen layout 2.6% of the
cells are SLVT (run 14).


Spare cells
===========

Release 1.2 adds spare modules to the base revision, so that a logic change
made after the base layers are fixed can be wired in metal alone. The RTL is
unchanged. The modules are placed by ``flow/spares.tcl``, which the
placement step runs after the macros are placed and before global
placement. Every spare instance is named ``spare_<k>_<role>``, and no other
instance uses that prefix.

Each module holds the cells below, all LVT at whole drives, and its own
tie cell. Every gate input and both flop D pins are on the module's tie
(net ``spare_<k>_low``), and the gate outputs are left open.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Role
     - Cell
     - Use
   * - ``inv0``, ``inv1``
     - ``INVx2_ASAP7_75t_L``
     - inversion, select of a mux
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - buffer, delay
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - two-input logic
   * - ``and2``, ``or2``
     - ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``
     - two-input logic
   * - ``ao21``, ``oa21``
     - ``AO21x1_ASAP7_75t_L``, ``OA21x2_ASAP7_75t_L``
     - enable and hold terms
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - compare, parity
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - 2:1 select, with an inverter
   * - ``flop0``, ``flop1``
     - ``SDFHx1_ASAP7_75t_L``
     - new state
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - ties every input above

Every module is placed FIXED. The gates and ties are dont_touch from
placement on, so that no repair resizes, moves or removes them. The flops
must be connected by scan stitching, by the clock tree and by hold repair,
and the database refuses to connect a pin of a dont_touch instance, so they
become dont_touch only at the end of the hold stage. Every stage from
placement to the final layout stops if a spare cell has changed its master
or lost its FIXED status.

Placement
---------

The script reads the standard-cell area from the rows, which the floorplan
cut around the macros and their halos: the south strip, the six channels
(5.4 um of rows each) and the north strip. It samples the rows every
2.16 um and every four rows, and chooses module places until every sample
point lies within the reach of a module. The reach is 25 um, planned at
22 um to leave room for the sampling grid and for the module's cells around
its centre.

Modules are placed closer together where late changes are likeliest. A
global placement is run first and then undone, to show where the registers
of the configuration unit, the update queue, the lookup port pipelines and
the merged-set registers of the merge engines (``u_config.*``,
``u_queue.*``, ``u_port?.l*``, ``u_bank*.ms_*``) will lie. Sample points
near those registers must lie within 16 um of a module.

The count follows from the two reaches. The 25 um reach alone needs 42
modules, and the closer reach at the late-change units raises that to 49:
25 in the south strip, 17 between the macros and 7 in the north strip. The
gates of a module stand in two or three rows with one free site between
neighbours, so that a change that uses two abutting gates still finds their
pins. In release 1.2 the AND2 and OR2 of one module abutted, and the
metal-only revision's first attempt left six end-of-line violations at
them.

Spare flops
-----------

A spare flop is only useful if it can take new state without a new clock
cell, so it must hang on an ungated leaf of the register tree. Most
registers sit behind clock gates, and only 546 ungated register clock pins
remain on ``clk`` after placement. The flops are therefore placed apart from
their module's gates, by ``flow/spare_flops.tcl`` after global placement and
before scan stitching and the clock tree:

#. For each module, the script takes the point nearest the centre of the
   module's gates that lies within 8 um of an ungated register's clock
   pin. A module with such a register nearby keeps its flops beside its
   gates.
#. The two flops go to that point, and legalization places them with one
   free site on each side for pin access (placement padding, set again in
   every later stage that legalizes).
#. The flops are then FIXED, and stay sinks of ``clk`` when the tree is
   built.

The limit is 15 um between a spare flop's clock pin and an ungated
register's. The point is planned 7 um inside it, because legalization still
moves the flops, and because at 12 um the tree builder gave two pairs clock
buffers of their own. SRAM clock pins are not used as anchors, because the
tree builder clusters them apart from the registers, and a flop placed
beside an SRAM in the channels got a leaf buffer of spare flops alone (13
such buffers on a trial layout).

The flops' own reach follows from this. Every placed cell lies within
25 um of a module's gates, and a module's flops lie at most as far from its
gates as the nearest ungated register allows, 108.8 um for the modules in
the macro area, whose registers are all gated (run 27). With 2.2 um for
the pair and legalization, every placed cell must lie within 136 um of a
spare flop. A change in the macro area can therefore reach a spare flop
only through a long wire, and its timing must be checked like any other.

Scan and clock
--------------

The spare flops are stitched into the eight scan chains like every other
flop, with SE on the ``scan_en`` tree, so the chains grow to 1,057 flops
each. Each spare flop is clocked from an ungated leaf of the register tree,
which the tree builder makes with the flop among the sinks of a cluster of
real registers. In release 1.2, 60 flops were instead hung on leaves after
the tree, and 38 stood far from every register, so the builder gave them 21
buffers of their own and built the tree around them (skew at TT 29.2 ps).

Checks
------

``make test-floorplan-final`` holds every module to its cells, masters,
FIXED status and tie (``spares.modules``), every spare flop to a scan chain
and the ``scan_en`` tree (``spares.chains``) and to an ungated leaf
(``spares.clock``), every spare flop to within 15 um of an ungated
register's clock pin with no clock buffer or inverter that drives spare
flops alone (``spares.sinks``), and every spare flop to a free site on
each side with no two cells of a module abutting (``spares.access``). Each
item fails on the bad layout ``tests/cases/floorplan_bad/spares.def``.
``make spare-reach`` measures every placed standard cell of the final DEF
to the centre of the nearest module's gates (25 um) and to the nearest
spare flop (136 um). ``make test-spare-reach`` removes the gates of the
module that alone reaches the most cells and must see exactly those cells
fail, and runs the flop reach 0.5 um short of the farthest cell, which must
fail and name that cell.

Cost
----

The figures of release 1.2 are those of run 23, and those of release 1.3
those of run 28.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Spare modules, cells
     - none
     - 49, 686 (1.3% of the placed cells)
     - 49, 686 (1.3%)
   * - Spare cell area
     - none
     - 88.6 um2
     - 88.6 um2
   * - Clock buffers for spare flops alone
     - none
     - 21, 1.7 um2
     - none
   * - Placed cells
     - 51,822
     - 52,414
     - 53,889
   * - Cell area
     - 7,839.3 um2
     - 7,886.2 um2
     - 8,061.4 um2
   * - Power of the spare cells at TT on the workload
     - none
     - 0.137 mW, nearly all in the flops' clock pins
     - 0.136 mW
   * - Power at TT on the workload
     - 144.51 mW
     - 144.53 mW
     - 145.21 mW

The 1.3 base has more cells than 1.2 because its tree is built like 1.1's,
with a later mean arrival that the port budgets follow, and its route-stage
repair keeps more setup in hand (run 27). The gates and ties draw leakage alone (0.6 uW in all), because their inputs
never toggle.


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
cell. The pin move is estimated at about 450 changed instances. The frozen
base layout has 58,205 cells (run 14), so the limit of 3% allows about
1,740.

The frozen base layout was timed with the ECO budgets, without the pin move,
for setup at SS and hold at FF (run 15). Only the ``-max`` delays change, so
every port group loses exactly 91 ps of setup slack and hold does not move.
The timing comes from the flow's own extraction, and sign-off's timing has
not been run with these budgets. The estimates in the table count the pin
move on the update inputs, and the measured figures do not. Where the two
ports differ, the worse one is given.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Path
     - Estimated delay, ECO (ps)
     - Estimated slack, ECO (ps)
     - Measured slack, base (ps)
     - Measured slack, ECO (ps)
   * - Update pin to port register, 80 um and buffers
     - 670
     - 212
     - 210.2
     - 119.2
   * - Port register to ``updateN_ready`` pin
     - 620
     - 262
     - 238.1
     - 147.1
   * - Response register to prediction pin
     - 575
     - 307
     - 221.8
     - 130.8
   * - ``predict0_ready`` pin to buffer registers
     - 680
     - 202
     - 116.5
     - 25.5
   * - ``predict1_ready`` pin to buffer registers
     - 680
     - 202
     - 100.2
     - 9.2

Every group keeps positive slack with the ECO budgets. The prediction readies
are the thinnest, although the response buffer and the port select the pop
and the flush at the last gate (review table, row 20). The worst path, from
``predict1_ready`` to ``u_port1.u_buffer.predict_type[1]``, spends 52 ps in
two hold buffers at the pin, 51 ps in the input buffer and the wire to the
response buffer, which sits 80 to 116 um from its pins, 84 ps in a fanout
tree of 30 and 29 loads and 142 ps in the four cells of the select. The
buffer's registers are also clocked about 50 ps before the register that the
budgets count from. The run before the last-gate select missed by 31.2 and
16.8 ps (run 11).

The pin move has not been modelled. At 1.3 ps/um of buffered wire, 60 um
more on the update inputs would take about 78 ps and leave about 41 ps on
the update inputs (estimate).

The ECO cannot recover the readies from the clock, because no clock cell may
change. If the ECO's own timing falls short behind ``predict1_ready``, hold
at that pin is +44.4 ps at FF, so one of its two hold buffers can go (22.9 ps
of hold at FF by their reported delays, estimate), and the fanout tree and
the select's AO cells can be resized or swapped to SLVT. The ECO database
must prove equivalent to the frozen RTL.

The ECO as built (run 16) moves the update pins on their own M5 tracks and
reroutes only their nets. Nothing failed after the move, so no cell was
added, resized or moved, and 206 nets were routed again. The unbuffered
60 um cost the update inputs 39 to 42 ps, less than the estimate for
buffered wire. Sign-off of ``btb_eco`` passes with the ECO budgets: setup
+15.6 ps at SS behind ``predict1_ready``, hold +8.6 ps at FF, update inputs
at least +78.8 ps, and the database proved equivalent to the RTL.


Metal-only revision
===================

Release 1.2 adds a third revision, ``btb_meco``, whose only change of
function is made in metal, on spare cells of the base layout. Its RTL, model
and testbench are the frozen files with the patches of ``eco/meco``
applied, which ``make meco-src`` writes to ``build/btb_meco/src``. The
frozen files themselves do not change. The revision is described by
``design_meco.json``, and everything in this section applies to it alone.

Port off bits
-------------

The enable packet turns each lookup port off or on with bits 1:0 of its
operand, as the interface specification gives in section Lookup ports off.
The operand reaches the configuration unit already in the base, because
every queued packet keeps ``target[7:0]`` for the seed's operand.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Register
     - Reset
     - Function
   * - ``u_config.port_off_q[1:0]``
     - 0
     - Loaded from ``cfg_operand[1:0]`` when an enable packet is applied,
       in the same cycle as the enable register. The walk never writes it.

The register is clocked from the ungated clock, unlike the other settings,
so that it can be built from two spare flops, which sit on ungated leaves of
the register tree. Port N takes bit N into the condition that blocks its
bank request in L1:

``block_off = !enable | port_off | walk_active``

A lookup of a blocked port makes no bank request and gets status 3 in L1, so
it answers disabled at the fixed latency and holds its credit like any other
lookup. While port 0 is off it raises no request, so the arbitration of
section Bank arbitration never makes port 1 lose to it. Turning port 1 off
changes nothing for port 0, which wins every conflict between the ports
anyway. Nothing else in the pipeline, the response buffers or the credits
changes.

The bits are written when the packet is applied, which is after every
earlier update has been written, and the acknowledgement follows as for any
packet. A lookup accepted at the edge at which the packet is applied, or
later, sees the new bits. Reset clears the bits together with the other
settings, and a flush does not touch them.

Verification
------------

The patched model holds the two bits, writes them with every enable packet
and clears them at reset, and a lookup of a port that is off gets the
disabled response. The patched testbench compares every lookup with the
model as before, and port 1 expects a bank conflict against port 0 only when
port 0 is on. Its fence and the other enable packets that must change
nothing carry the current bits. ``test=portoff`` covers the new function and
checks these rules:

* A packet that turns port 0 off, queued behind ten updates to bank 0 that
  both ports keep busy, waits at least 60 cycles, and port 0 answers
  normally until it applies. After it applies, port 0 answers disabled and
  port 1 hits bank 0 without a conflict.
* With one port off, 100 pairs of lookups to one bank in different sets, at
  the same edges, give 100 hits on the port that is on and no conflict. With
  both ports on, the same pairs give 100 conflicts on port 1.
* A pair of lookups accepted at one edge, one port off, answers after
  exactly 4 edges on both ports.
* With its responses held, the port that is off takes exactly 6 lookups, and
  with ``predictN_ready`` held high it takes one lookup every cycle.
* Eight updates to bank 0 under a lookup loop of the port that is off take
  at most 4 cycles more than with no lookups, so the port makes no bank
  access. Under the same loop with the port on they must take at least
  40 cycles more.
* Under streaming lookups, flushes and held responses, each lookup accepted
  from the edge at which the acknowledgement of the last packet enters L0
  must see that packet's bits, even while updates are in flight.
* Both ports off, enable 0 with and without bits, way-disable and seed
  packets whose operand has bits 1:0 set, the invalidate walk and a seed
  change leave or set the bits as the interface specification gives, and a
  reset clears them, with a packet applied or still queued.

``make meco-bench`` runs every test of the base and ``test=portoff`` with
the patched testbench on the patched RTL. ``design_meco.json`` can hold
twelve runs only, so it joins ``test=rules`` and ``test=split`` into one
run, ``+test=rules,split``, which runs the two tests one after the other,
each from its own reset.

Metal-only layout
-----------------

The change is found, not assumed. ``make meco-patch`` writes the base's
final netlist without fill and taps, and ``flow/meco_patch.py`` compares it
with the netlist synthesized from the patched RTL. Both netlists are
simulated on 4,096 random patterns, with registers, macros and ports paired
by name and the new off registers free. With the off bits clear every
endpoint must agree on those patterns, so the off bits are the only change
that they show. With them set, 272 endpoints differ on the 1.2, 1.3 and 1.6 bases. The script
then takes the base nets, nearest the registers first, for which the patched
netlist has a net that equals them with the bits clear, and gives each the
patched net's value, at all of its loads or at single loads, wherever that
removes differences without adding one. Of equal base nets it takes the one
with the most drive for each load, so that the new loads land where the
drive has room. Counting loads alone put a long wire on an INVx1 of the
reset tree on the 1.3 base, and a clock gate's enable behind it missed setup
by 76.4 ps. A gate built on a net at one of its loads takes the value that
the net carries after the earlier rewires, since one of them may have
changed the net's driver.

The lookup port keeps its disable term (``!enable | walk_active``) as a net
of its own (``block_off``, kept in synthesis), which both ports share. On
the 1.6 base, without it, synthesis had spread the term into the
arbitration and macro address logic of every bank, and the patch needed 77
to 115 copied gates. With it, the kept net at its five loads and an inverter
behind it at one of its two loads are enough. On the 1.2 base, before the
net was kept, five nets were enough:

* the two nets that join the shared enable term into each port's request
  ahead of its bank decode, now ANDed with that port's bit (four loads for
  port 0 and three for port 1),
* the blocked condition that the L1 status registers of both ports shared,
  now one net for each port,
* an OR of the blocked condition with other terms at three loads, now with
  port 1's bit as well.

The new values are then built from nets that the base already has, a new
gate on the old net and an off register where that is enough, and otherwise
by copying the patched netlist's gates, which are written in the spare
kinds. The off registers come with their hold and reset logic. On a second
set of patterns the patched base must equal the patched netlist at every
endpoint, and ``make test-meco-check-bad`` shows that the check fails when
one gate of the patch is changed. On the 1.6 base the patch holds 13 gates
(4 OR2, 3 AND2, 3 INV, 2 AO22, 1 AO21) and 2 flops, and moves 6 pins.

``flow/meco.tcl`` maps each gate onto the nearest free spare cell of its
kind, by the centre of the pins that it connects, and each new register
onto a free spare flop, whose scan connection stays. It clears dont_touch
on the cells that it uses, cuts their inputs from the module's tie, makes
the connections, sets dont_touch again, and routes only the changed nets,
with every other net held (wire type FIXED). While they are routed, the
free tracks beside every clock wire carry blockages, as the next section
describes. Where the router leaves a violation, the stage names the used
spare cells within 1 um of it and runs again without them, up to three
times, and ``build/btb_meco/final/attempts.txt`` records the attempt that
routed clean. The stage fails if any instance is added, removed, moved or
resized, fill included, if a clock wire or a supply wire changes, if a new
path or the layout misses timing, or if the nearest free spare of a kind
lies more than 60 um from its pins.

On the 1.3 base the patch holds 6 replaced nets, 10 moved pins, 16 gates
(5 AND2, 4 INV, 3 OR2, 2 AO22, 2 OA21) and 2 flops. The first attempt left
four violations at ``spare_24``, and the second routed clean (run 27). The
router's report puts all four between new nets, on the last M2 track over
the module that other nets left free (run 33).

The stage therefore keeps each used module's tie wire and trims only the
pieces that reach a cut pin, with any piece that then leads nowhere, so
that the tie is not routed again with the new nets. A trimmed tie that no
longer joins the tie cell to every remaining pin is routed again instead.
It also leaves every signal net with M1 to M3 wire within 1 um of a used
spare cell unheld, so that the router can move a neighbour to make room,
and lists the nets that it moved. Clock nets stay held, and the guard keeps
the pins of the freed nets open as it does those of the changed nets. On
the 1.4 base 709 nets were freed, 46 moved, and the first attempt routed
clean (run 35). ``make meco-attempts`` fails when a later attempt was
needed, and ``make test-meco-attempts-bad`` shows that it does.

The stage adds no cell, so it cannot repair hold. It reads the constraints
before the parasitics, as the base's stages do, and fails when a path
through a used spare or a moved pin has less hold at FF than the ECO hold
target, or when the rest of the layout has less than that target less the
revision's clock pin budget of 0.5 ps, by which its wires may move the
clock pins. On the 1.6 base the worst hold end, a scan input, moved from
8.11 to 8.09 ps. ``make test-meco-hold-bad`` runs the stage with a target of
50 ps and requires it to fail on hold. The stage also fails on any pin over
the slew or load limit of the kit's Liberty, and ``make
test-meco-slew-bad`` runs it with a slew limit of 1 ps and requires it to
fail on slew.

ECO routes beside the clock
---------------------------

Both ECO stages hold every clock wire and reroute other nets. A changed wire
that runs beside a clock wire on its own layer adds coupling capacitance to
the clock net, and moves the arrival at every pin behind it. So does a wire
that runs directly over or under a clock wire two layers away where the
layer between is empty, for which the extraction rules have tables of their
own (``Metal 4 UNDER 6``, for example). The clock is routed on M4 to M7 and
reaches its pins through short stubs on M2 and M3. The extraction rules'
coupling ends at the distances below (run 26). On M4 to M7 the guard keeps
to the end of the rules' distance tables, 0.288 um, because a neighbour
still changes a wire's fringe to ground out to there.

=====  ==============  ==============  =============
Layer  Coupling ends   Guard distance  Line-end room
=====  ==============  ==============  =============
M2     0.180 um        0.180 um        0.056 um
M3     0.144 um        0.144 um        0.056 um
M4     0.240 um        0.288 um        0.070 um
M5     0.240 um        0.288 um        0.070 um
M6     0.288 um        0.288 um        0.090 um
M7     0.288 um        0.288 um        0.090 um
=====  ==============  ==============  =============

While the changed nets are routed, ``guard_clock_wires`` in
``flow/config.tcl`` puts a routing blockage on every free stretch of M2 to
M7 track whose wire would lie within the guard distance of a clock wire on
the same layer, the track right beside the clock wire included. On M4 to M7
it also blocks the track directly over or under each clock wire two layers
away, along the length of that wire: M2 stubs under M4, M3 stubs under M5,
and the trunks of M4 to M7 against each other. Clock vias count as clock
wires on both of their metal layers. The blockages are made by query from
the clock wires' shapes, and removed before the database is written.

On M2 and M3 the changed nets' own pins lie inside the guarded band
wherever they sit beside a register's clock pin. The M2 and M3 tracks
around every pin of a net being routed therefore stay open, in a pin window
that reaches 0.108 um (three pitches) across the tracks from the pin's
shapes on both layers, 0.108 um along M2 and 0.384 um along M3. Three
pitches let the router land a via on the pin, keep a minimum M2 stub
(0.037 um) with its line-end room, and climb to a nearby M3 track. Along M3
the window must reach past the blockages beside an M4 clock trunk (0.288 um
and two M4 pitches), because a pin under such a trunk can climb to M4 only
beyond them. With 0.108 um along M3 as well, the metal-only stage left the
D pin of ``u_port0.l1_status[0]``, under ``clknet_leaf_2__009949_`` on M4,
with a short against a blockage (run 34). A changed wire inside its own pin
window can still run beside a clock stub.

A blockage over a held shape, or too near one, is a violation that the
router cannot mend, so each blockage is drawn as a wire of the layer's width
on its track would be. Its effective width is the layer's width, and it
keeps the spacing across the track, the line-end room of the table above
from the end of any shape, and 0.072 um beside a wide shape on M4 to M7.
The shapes that it keeps clear of are the wires and vias of every net, the
clock's included, the supply wires, the ports, and the pins and
obstructions of the cells and memories. The memories obstruct M1 to M4
only, so the tracks over them on M5 to M7 are guarded like any other. The
line-end room is the line-end keep-out plus its extension along the track
(0.025 plus 0.031 um on M2 and M3).

Other ways were tried on the 1.2 and 1.3 layouts and dropped (runs 26
and 27):

* a rule of the tables' spacing on the changed nets themselves, which keeps
  them from every wire, not only the clock's (the I/O stage's update buses
  left 178,177 violations and an overflow of 70,970 on the 1.3 base, and
  5,513 violations on the 1.2 base),
* the same rule on the held clock nets, which the router does not keep
  beside fixed wires (the metal-only revision still moved clock pins by up
  to 1.4 ps),
* blockages over the whole band, held wires included (100,288
  violations),
* blockages on free tracks that left the track right beside each clock
  wire open (clean, but the I/O revision moved a pin by 2.30 ps, because
  that track carries most of the coupling),
* blockages on the tracks right beside the clock without room for line
  ends or an effective width (184 to 3,563 violations in the south strip).

On the 1.3 base the I/O stage routes its 212 update nets clean with 249,048
blockages, and the metal-only stage routes clean on its second attempt with
248,964, as both did with the blockages of M4 to M7 alone (97,792 and
97,845, runs 27 and 34). Against those, the update nets take 0.2% more wire
and 0.9% more vias. The worst clock pin of the I/O revision moves by +0.429
ps instead of +0.613 ps, and that of the metal-only revision by +0.071 ps
instead of +0.274 ps. What remains is coupling where a changed wire crosses
a clock wire on the next layer, where a changed M2 or M3 wire runs under a
clock wire two layers up, inside the pin windows, and at the line ends of
short clock stubs, whose room the blockages keep.

ECO hold target
---------------

In 1.3 the flow's extracted timing read +8.2 ps of hold at FF where
sign-off read +5.5 ps, 2.7 ps more. A clock pin that moves within its
budget can take a capture register below the 5.4 ps target at sign-off
while the flow still reads it positive, so both ECO stages keep the flow's
figure for 5.4 ps, 5.4 + 2.7 = 8.1 ps (``eco_hold_target`` in
``flow/config.tcl``). The I/O stage repairs hold below it, at the missed
endpoints only, because repair otherwise keeps margin at every endpoint
that meets hold narrowly (1,075 buffers on the 1.4 base). It repairs setup
below 48 ps, since sign-off read the I/O revision 1.9 ps above the flow in
1.3 and the revision's target is 45 ps. The metal-only stage fails below
the hold target.

Clock pin budgets
-----------------

An ECO revision keeps the base's clock tree, so three checks compare its
clock with the base's, each with its own make target and status:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Fails when
   * - ``eco-clock-structure``, ``meco-clock-structure``
     - a clock net differs from the base's word for word (connections,
       wires, vias, routing rule), a cell on a clock net differs or is
       missing, a via or rule that they use is defined otherwise, or a DEF
       is missing or cut short
   * - ``eco-clock-pins``, ``meco-clock-pins``
     - a register, clock gate or SRAM clock pin at TT moves by more than its
       revision's budget at the extracted coupling or at twice the coupling,
       a pin is missing, or a latency report cannot be read
   * - ``eco-clock-geometry``, ``meco-clock-geometry``
     - a changed wire runs beside a clock wire or along one two layers
       away, as the next section describes, and the revision's extraction
       holds no coupling between its net and the clock net

``eco-clock-report`` and ``meco-clock-report`` only write the revision's
clock report, which the pin and geometry checks read. The report extracts
the layout with coupling kept down to 0.001 fF, because the extractor
grounds coupling under 0.1 fF by default, and that hid most of the short
pieces that the geometry check lists. It keeps the SPEF and writes the
latencies twice, once as extracted (``clock_latency.tsv``) and once with
every coupling capacitance doubled (``clock_latency_x2.tsv``). The base's
report in ``build/btb/hold`` is made the same way.

Each check ends with a line that starts with its name, ``clock
structure:``, ``clock pins:`` or ``clock geometry:``, then ``PASS`` or
``FAIL`` and the worst figure. A check that cannot read its input fails
with ``cannot read`` and the file in place of a figure.

With the clock wires and cells unchanged, a clock pin moves only because a
changed wire adds capacitance to a clock net. The budget is the largest move
that a revision may make at any pin, 1.0 ps for the I/O revision and 0.5 ps
for the metal-only revision (``ECO_CLOCK_BUDGET`` and ``MECO_CLOCK_BUDGET``
in ``flow/backend.mk``). A move spends two margins of the base.

The first is hold at FF. The worst hold slack of the base and of both
revisions is +5.5 ps against the target of +5.4 ps, with the 8 ps hold
uncertainty behind it. A path loses slack when its capture pin moves later
or its launch pin earlier. The revision's own timing sees the move, because
the changed wires are extracted with the rest. The timing grounds each
coupling capacitance at a factor of one (the default of ``read_spef``),
though, and a neighbour that switches at the clock edge
can add as much again or take it away. A pin can therefore arrive up to the
move later or earlier than any report shows, and a path can lose twice the
move, which only the hold uncertainty covers. The metal-only revision gets
the smaller share because it adds no cell and cannot repair hold.

The pin check therefore compares the pins a second time with the coupling
between each clock net and every other net at twice its value, base and
revision alike, and every pin must stay within the budget in both
comparisons. Only the clock nets' capacitance enters a clock arrival, so the
report doubles every coupling capacitance of the extraction (``adjust_rc
-cc_factor 2``) and reads the SPEF again. The ``-coupling_reduction_factor``
of ``read_spef`` cannot be used for this, because in the installed OpenROAD
it grounds the coupling at one times for every factor above zero. Note that
the extraction gives no capacitance to a wire two layers over or under a
clock wire, so neither comparison sees such a wire.

The second is the tree's skew. At TT the registers' clock pins span 234.2
to 250.7 ps, a skew of 16.5 ps against the limit of 17.2 ps (within 2.0 ps
of release 1.1's 15.2 ps), so 0.7 ps is left. A pin that moves later
widens the skew only when it ends up after the latest register.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - I/O
     - Metal-only
   * - Budget b, largest move of one pin
     - 1.0 ps
     - 0.5 ps
   * - Hold that one path can lose unseen, 2b
     - 2.0 ps
     - 1.0 ps
   * - Share of the 8 ps hold uncertainty
     - 25%
     - 12.5%
   * - Skew if the latest register moves by b, 16.5 ps + b
     - 17.5 ps
     - 17.0 ps

The metal-only budget keeps the skew within its limit at any pin. The I/O
budget does not at the latest register, so the pin check prints the
revision's skew beside the base's, and you must read it there. On the 1.3
layouts both revisions keep the base's 16.5 ps, because every pin that moves
by more than 0.1 ps arrives at 238 to 246 ps.

The pin check reads each latency of the clock report, written to 0.001 ps,
and reports the earliest and the latest move with their pins and the count
of pins that move by more than 0.1 ps. A bound of 0.29 ps for both
revisions stood here until release 1.3. It assumed that at most one changed
net crosses each clock net on the path to a pin, and it is withdrawn,
because the I/O revision routes about a hundred update nets across the
leaves of the response buffers. The 1.3 layouts give these results (the
checks run on the layouts of run 28):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - I/O (``btb_eco``)
     - Metal-only (``btb_meco``)
   * - Structure
     - PASS, 858 clock nets and 9,333 cells equal
     - PASS, 858 clock nets and 9,333 cells equal
   * - Pins
     - PASS, latest move +0.613 ps, earliest -0.012 ps, 244 pins over
       0.1 ps
     - PASS, latest move +0.274 ps, earliest -0.035 ps, 56 pins over
       0.1 ps
   * - Geometry
     - FAIL, 1,018 changed wires near clock wires
     - FAIL, 417 changed wires near clock wires

``make test-clock-pins`` shows that the pin check fails on a report with
one pin's wire delay raised by the budget and 0.1 ps, a report folder
without its latencies, one without its latencies at twice the coupling and
a report that lacks one pin. ``make test-clock-pins-coupling`` plants a
signal wire beside the longest M4 to M7 wire of a clock leaf net, at the
layer's minimum spacing, in a copy of the I/O revision's DEF. A 5 um probe
gives the coupling per um from the extraction and the move per fF of the
pin that it moves most, and from them the length at which that pin moves by
0.7 of the budget at one times the coupling. The check must pass every pin
at one times the coupling and fail at twice.
``make test-clock-structure`` shows that the structure check fails on a DEF
with one clock wire one track longer, one with a clock via replaced by
another, a missing DEF, a DEF cut inside its NETS section and one without
END DESIGN.


Geometric check of changed wires
--------------------------------

``flow/clock_geometry.py`` reads the base's and the revision's final DEF
with the LEFs. A net is changed when its routing differs from the base's,
new nets included, and only the metal that the base's routing of the same
net does not cover counts as changed. The clock wires are all routed shapes
of the revision's nets of use CLOCK. Wires have the width of their routing
rule, or of their layer where they are tapered, and RECT patches and the
metal of every via count as well.

A changed wire fails the check in two cases:

* it lies on the layer of a clock wire, closer than the layer's coupling
  reach below, edge to edge, and the two run side by side over some length,
* it runs along a clock wire two layers away, directly over or under it,
  so that the two overlap in plan view over a length greater than either
  wire's width. A crossing overlaps only over a width, and is not counted.

.. list-table::
   :header-rows: 1
   :widths: 20 13 13 13 13 14 14

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Coupling reach
     - 0.180 um
     - 0.144 um
     - 0.240 um
     - 0.240 um
     - 0.288 um
     - 0.288 um

The reach is the distance at which the extraction stops giving coupling
capacitance, measured in the run record "Clock trace", section "Reach of the
extraction". The values are kept once, as ``clock_coupling_reach`` in
``flow/config.tcl``, which the ECO guard reads as well. M1, M8, M9 and the
cut layers have no reach, so only the test over and under covers them.

A changed net must still reach its own pins, and they lie among the
clock's pin stubs on M1 to M3. The part of a changed wire that lies within
0.27 um of one of its net's pin shapes is therefore listed as an exception
and does not fail (``CLOCK_PIN_WINDOW`` in ``flow/backend.mk``). The window
is one cell row, the span in which the router brings a wire down to a pin,
with the M2 access on one of the row's tracks and the drop from M3. On the
1.3 layouts a window of 0.5 um still leaves 980 of the I/O revision's 1,018
findings, so the result does not hinge on its size.

The check writes ``clock_geometry.tsv`` beside the revision's DEF, with one
line for each exception (net, layer, length) and each violation (net,
layer, clock net, its layer, distance, run length, box and the coupling
between the two nets). Its log gives, for each layer and relation, the
count of pieces, their length of wire and of run and the coupling between
their net pairs, and then the 20 nearest violations.
``make test-clock-geometry`` plants a 1 um wire of a changed net at half the
reach beside an M4 clock wire, far from the net's pins, and one right over
the same clock wire on M6, and requires that both are listed. It also
requires the check to fail on a missing DEF.

Each listed piece is then looked up in the extraction of the revision's
clock report, the SPEF with coupling down to 0.001 fF. A piece is found
when the SPEF holds a coupling capacitor between its net and the clock net,
and the pin check then times that coupling at one and at twice its value.
If every piece is found, the listing is a report and the check passes.
Otherwise the check fails and lists the pieces that were not found. A
missing SPEF, or a line in it that cannot be parsed, also fails the check.
A piece along a clock wire two layers away adds no coupling of its own,
because the extraction gives no capacitance between those layers, and a
piece beside a clock wire with another net's wire between them couples to
that wire instead. Such pieces are found only where their two nets couple
elsewhere.
``make test-clock-geometry-spef`` removes the coupling capacitors of one
found pair of nets from a copy of the I/O revision's SPEF and requires its
pieces to be listed as not found, and it requires the check to fail on a
missing SPEF and on a SPEF with an unknown line.

On the 1.3 layouts the check fails, because the guard of release 1.3 keeps
no blockage on M2 and M3 and none over or under a clock wire two layers
away:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Changed wires near clock wires
     - I/O (``btb_eco``)
     - Metal-only (``btb_meco``)
   * - Beside, on M2 and M3
     - 374 and 453
     - 122 and 196
   * - Beside, on M4 to M6
     - 32, 4 and 6
     - 22, 8 and 5
   * - Over or under, two layers away
     - 158
     - 74
   * - Nearest on M2 and M3
     - 0.018 um, one track
     - 0.018 um, one track
   * - Changed nets with a violation, of all changed
     - 116 of 247
     - 31 of 39
   * - Exceptions at own pins
     - 93
     - 125

Beside the clock on M4 to M6 the runs are short, at most 0.384 um. They
were not examined one by one, but the guard leaves open the room around line
ends and held shapes, where they can lie.
