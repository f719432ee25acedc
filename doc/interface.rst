==================================
Robin-BTB interface specification
==================================

The ``btb`` block talks to three partners over valid/ready channels on one
clock. The fetch unit sends lookups on two ports and takes one prediction
response per lookup on the port of the same index, and it can flush the
lookups in flight. Branch resolution sends updates on two ports, and the same
channel carries configuration packets, which are acknowledged on the
prediction ports. The chip supplies the clock, the reset and the scan pins.

This document gives everything that is seen at the ports and in the
configuration registers. The contents behind the responses (address hashing,
descriptor format, slot select and the merge rules) are defined in the
Robin-BTB specification.


Ports
=====

In the tables, N is 0 or 1. Budgets are for the functional mode, in ps, and
count from the mean clock arrival at the block's registers, as the Robin-BTB
integration notes explain in section Port budgets. An input budget is the
latest arrival after the edge, and an output budget is the time that the
outside needs before the next edge. In scan shift each port has 4,000 ps.

Clock, reset and scan
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 50 16

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``clk``
     - in
     - 1
     - Core clock, rising edge. 909.09 ps, or 10 ns in scan shift.
     -
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, at least 8 cycles
     - 227 in
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable. Hold it low in
       functional mode.
     - 364 in
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
     - 364 in
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs
     - 364 out

Lookup requests
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 50 16

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``lookupN_valid``
     - in
     - 1
     - Lookup request
     - 364 in
   * - ``lookupN_addr``
     - in
     - 48
     - Fetch address. Bits 1:0 are ignored.
     - 364 in
   * - ``lookupN_ready``
     - out
     - 1
     - Registered credit. A lookup transfers at an edge where valid and
       ready are both high.
     - 364 out

Prediction responses
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 50 16

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``predictN_valid``
     - out
     - 1
     - Response valid
     - 364 out
   * - ``predictN_ready``
     - in
     - 1
     - The consumer takes the response at an edge where valid and ready are
       both high
     - 364 in
   * - ``predictN_addr``
     - out
     - 48
     - Next fetch address
     - 364 out
   * - ``predictN_hit``
     - out
     - 1
     - 1 when the status is hit
     - 364 out
   * - ``predictN_taken``
     - out
     - 1
     - The exit branch is predicted taken and lies at or past the fetch
       offset
     - 364 out
   * - ``predictN_slot``
     - out
     - 2
     - Exit slot index of the hit descriptor
     - 364 out
   * - ``predictN_type``
     - out
     - 2
     - Branch type of the exit slot, or the opcode of an acknowledged packet
     - 364 out
   * - ``predictN_conf``
     - out
     - 2
     - Exit confidence
     - 364 out
   * - ``predictN_status``
     - out
     - 2
     - Status code
     - 364 out
   * - ``predictN_kind``
     - out
     - 1
     - 0 for a lookup response, 1 for a configuration acknowledgement
     - 364 out

Branch updates and configuration
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 50 16

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``updateN_valid``
     - in
     - 1
     - Update or packet valid
     - 409 in
   * - ``updateN_ready``
     - out
     - 1
     - Registered. Equal on both ports.
     - 409 out
   * - ``updateN_kind``
     - in
     - 1
     - 0 for a branch update, 1 for a configuration packet
     - 409 in
   * - ``updateN_addr``
     - in
     - 48
     - Branch address. Bits 1:0 are ignored. Unused by a packet.
     - 409 in
   * - ``updateN_start``
     - in
     - 4
     - Word offset at which the fetch block that held the branch started.
       Unused by a packet.
     - 409 in
   * - ``updateN_type``
     - in
     - 2
     - Branch type, or the opcode of a packet
     - 409 in
   * - ``updateN_taken``
     - in
     - 1
     - Resolved outcome, or the new enable value for opcode 0
     - 409 in
   * - ``updateN_target``
     - in
     - 48
     - Resolved target, of which bits 31:2 are stored, or the operand of a
       packet
     - 409 in

Flush request
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 50 16

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``flush_valid``
     - in
     - 1
     - Flush request
     - 409 in
   * - ``flush_ready``
     - out
     - 1
     - Registered. High whenever the block is out of reset.
     - 409 out


Encodings
=========

.. list-table:: Status (``predictN_status``)
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Meaning
   * - 0
     - hit
     - A descriptor covers the fetch offset and passed its parity check
   * - 1
     - miss
     - No way hits, or the chosen way or its target entry fails parity
   * - 2
     - bank conflict
     - The lookup lost its bank and was not looked up
   * - 3
     - disabled
     - The block is disabled, or the invalidate walk runs

.. list-table:: Branch types (``predictN_type``, ``updateN_type``)
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Type
   * - 0
     - Conditional
   * - 1
     - Direct jump
   * - 2
     - Call
   * - 3
     - Return

.. list-table:: Configuration opcodes (``updateN_type`` with ``updateN_kind`` = 1)
   :header-rows: 1
   :widths: 10 20 35 35

   * - Opcode
     - Name
     - Operand
     - Effect
   * - 0
     - enable
     - ``updateN_taken``
     - Sets enable
   * - 1
     - way disable
     - ``updateN_target[3:0]``, 1 disables the way
     - Sets the way-disable mask of all banks
   * - 2
     - seed
     - ``updateN_target[7:0]``
     - Sets the hash seed, and runs the walk if the value changes
   * - 3
     - invalidate-all
     - none
     - Runs the walk

Other fields of a packet are ignored.

Response fields
---------------

Each response carries the fields below. ``off`` is ``addr[5:2]`` of the
lookup, and the next fetch address follows the specification, section Slot
select.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 10 10 10 10 8 8

   * - Case
     - addr
     - hit
     - taken
     - slot
     - type
     - conf
     - status
     - kind
   * - Hit
     - target or fall-through
     - 1
     - exit taken
     - exit index
     - exit type
     - conf
     - 0
     - 0
   * - Miss
     - next region
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
   * - Bank conflict
     - next region
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2
     - 0
   * - Disabled
     - next region
     - 0
     - 0
     - 0
     - 0
     - 0
     - 3
     - 0
   * - Acknowledgement
     - 0
     - 0
     - 0
     - 0
     - opcode
     - 0
     - 0
     - 1

Note that an acknowledgement has status 0, so a consumer must look at
``predictN_kind`` before the status. The stored target keeps bits 31:2 only,
and a taken prediction takes bits 47:32 from the lookup address. A branch
whose target differs from the fetch address in bits 47:32 is therefore
predicted with the wrong upper bits.


Configuration registers
=======================

The registers are written only by packets and cannot be read. Their effect is
seen in the responses.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 66

   * - Register
     - Width
     - Reset
     - Effect
   * - enable
     - 1
     - 1
     - At 0 all lookups answer disabled and make no bank access. Updates
       are still merged and written.
   * - way disable
     - 4
     - 0
     - Bit w set makes way w of each bank never hit, never cover an update
       and never be allocated
   * - seed
     - 8
     - 0
     - XORed into the set index. A change runs the walk, since the stored
       descriptors then sit in the wrong sets.

The walk writes zeros to one set of each bank a cycle, 256 cycles in all.
While it runs, lookups answer disabled, and updates wait in the queue.


Handshakes
==========

A transfer happens at a rising edge of ``clk`` where valid and ready are both
high. The rules are these.

* The block's readies come from registers and never depend on a
  valid in the same cycle.
* The block sets no rule on how a sender drives valid and payload while ready
  is low. Only the values at a transfer edge count.
* ``predictN_valid`` does not depend on ``predictN_ready``. Once high, it
  stays high with the same payload until the response is taken, except where
  a flush kills that response or a reset clears it.
* ``predictN_ready`` may stay low for any time. The pipeline never stalls for
  it, and the credits stop new lookups instead.
* ``update0_ready`` and ``update1_ready`` are always equal. When they are
  high, both ports can transfer at the next edge.
* ``flush_ready`` is high in all cycles after reset.


Latency and order
=================

A lookup accepted at edge n is on ``predictN`` from edge n+4 when no earlier
response of that port is waiting, and otherwise right after the earlier
responses are taken. A response never waits for anything but
``predictN_ready``. With ``predictN_ready`` held high, each response is taken
at edge n+5.

Responses on a port leave in acceptance order, with acknowledgements in their
place. The two ports are independent.

Updates give no response. An update becomes visible to lookups when its bank
writes it, and the time of that write is not part of the interface. A
configuration packet is acknowledged after it has taken effect, including its
walk.


Credits
=======

Each port has six credits. A response is outstanding from its acceptance, or
from the edge at which an acknowledgement enters the pipeline, until it is
taken or killed by a flush.

``lookupN_ready`` is high in the cycle after an edge when all of the
following hold:

* after that edge's acceptance, pop and flush kill, at most five responses of
  port N are outstanding
* port N does not take an acknowledgement slot at that edge
* reset is over

When an acknowledgement is due on port N, ``lookupN_ready`` is low for
exactly one cycle, at a time when a credit is free, and the acknowledgement
enters the pipeline at the edge that ends that cycle. From there it behaves
like a lookup accepted at that edge. With ``predictN_ready`` held high and no
acknowledgements, ``lookupN_ready`` stays high and each port takes one lookup
every cycle.


Update readies
==============

The update queue holds 16 entries. Each accepted update and packet counts
against the queue from its handshake, first in its port register and then in
its entry. An update that coalesces returns its count when it is stored, and
a split that still owes repeats keeps its own entry. The entry of a finished
update is freed at the edge at which the macros take its write, and an update with
nothing to write is freed at the edge that ends its merge step (Robin-BTB
specification, section Dispatch and completion). A packet's entry is freed
at the edge after the one at which its acknowledgement enters the pipeline.

At each edge E the block adds up the following:

* the entries in use in the cycle before E, less those that E frees by a
  write or an acknowledgement
* the updates and packets accepted at the edge before E, which E stores or
  coalesces
* the updates and packets accepted at E

``updateN_ready`` is high in the cycle after E when that sum is at most 14
and reset is over. An entry freed at E by a write or an acknowledgement
therefore already counts as free in the sum at E, and one freed at E by an M
step with nothing to write counts as free from the next edge on. When the
updates of all banks keep their engines busy, the queue completes one update
per bank every two cycles, in any bank order, as long as no lookup uses that
bank.


Flush
=====

At an edge where ``flush_valid`` and ``flush_ready`` are both high, every
lookup of either port accepted at or before that edge is killed, including a
lookup accepted at that same edge. From the next cycle on, no killed response
is presented. A response taken at the flush edge itself is taken normally.
The credits of killed lookups return at the flush edge, so ``lookupN_ready``
can be high in the next cycle. Acknowledgements are never killed and keep
their order. A flush has no effect on updates or packets.


Reset
=====

Let R be the first edge that samples ``rst_n`` low, and K the first edge that
samples it high again. ``rst_n`` must be low at 8 edges at least. A shorter
reset is not allowed, and the block's state after one is not specified.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - What you see
   * - R
     - All readies are low from here on. A lookup or update that transfers
       at R is discarded. A flush that transfers at R kills the lookups in
       flight, as at any other edge.
   * - R+1
     - All registers are cleared. A response presented between R and R+1 is
       a real one and may be taken at R+1. After R+1 ``predictN_valid`` is
       low.
   * - K+1
     - The readies rise, and the walk writes set 0
   * - K+2
     - The first edge at which a transfer can happen
   * - K+2 to K+255
     - A lookup accepted here answers disabled
   * - K+256
     - The walk writes set 255. A lookup accepted here or later reads the
       memory.

Reset discards all lookups, responses, acknowledgements, updates and packets
that are in the block, and returns the configuration registers to their reset
values. Updates and packets accepted after reset wait in the queue until the
walk ends. The control outputs (valids, readies, status and kind) are known
after edge R+1.


Where requests meet
===================

The table gives the outcome wherever two requests meet on one address, set,
bank or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both lookup ports on one bank, different sets, accepted at the same
       edge
     - Port 0 reads. Port 1 answers bank conflict.
   * - Both lookup ports on one set
     - One read serves both, and both answer normally. Two lookups of one
       address give the same response.
   * - A lookup against the merge engine of its bank
     - The lookup wins, unless the engine's access has waited 8 cycles and
       is forced (Robin-BTB specification, section Merge engine, gives the
       cycles that count). Then all lookups to that bank in that cycle answer
       bank conflict. The lookup readies never drop for bank traffic.
   * - A lookup against the walk
     - The lookup answers disabled.
   * - A lookup against an update to its set that is queued or in flight
     - The order is free. The lookup sees the set either without or with the
       whole update, since one write updates the descriptor and its target
       together. A split writes its head and its tail in the same write.
   * - Ordering lookups after updates
     - Send a packet that changes nothing (for example enable with its
       current value) after the updates and wait for its acknowledgement. A
       lookup accepted after the acknowledgement is taken sees all updates
       accepted before the packet.
   * - Two updates to one set or one address
     - They are applied in acceptance order, update0 before update1 in one
       cycle, with the same result as one at a time.
   * - Updates to different banks
     - Each bank applies its own updates in acceptance order. The order
       between banks is free.
   * - Coalescing
     - Has no effect on the memory contents. It only uses fewer queue entries.
   * - A split and the updates behind it
     - Both pieces are written before any later update of that bank is
       written. The result equals the updates applied one by one.
   * - A packet against updates
     - A fence in both directions. All updates accepted before the packet are
       written before the packet takes effect. No update accepted after it
       is written before it has taken effect, in any bank.
   * - A packet against lookups
     - A lookup in flight while the packet takes effect may see the old or
       the new setting, and the order is free. A lookup accepted after the
       acknowledgement is taken sees the new setting. Each lookup sees its
       set and the settings as they were at one instant.
   * - Two packets in one cycle
     - The packet on update0 takes effect first. Its acknowledgement is
       requested on predict0 before the second packet takes effect, and the
       second is acknowledged on predict1.
   * - A packet and a branch update in one cycle
     - Ordered by port, update0 first, and the packet fences the other.
   * - Flush and a lookup handshake at one edge
     - The lookup is killed.
   * - Flush and a response handshake at one edge
     - The response is taken normally.
   * - Flush and acknowledgements
     - Acknowledgements are never killed, and an acknowledgement slot goes
       ahead as planned.
   * - Flush and updates or packets
     - No effect on either.
   * - Reset and any channel
     - As in section Reset.


Lookup ports off (``btb_meco``)
===============================

This section applies to the metal-only revision ``btb_meco`` alone. In
``btb`` and ``btb_eco`` the enable packet has no operand, as section
Encodings gives.

In ``btb_meco`` the enable packet also carries one off bit for each lookup
port, and you can turn either port off while the other keeps working.

.. list-table:: Enable packet (opcode 0) in ``btb_meco``
   :header-rows: 1
   :widths: 24 10 66

   * - Field
     - Reset
     - Effect
   * - ``updateN_taken``
     - 1
     - Sets enable, as in the base revision
   * - ``updateN_target[0]``
     - 0
     - 1 turns lookup port 0 off, 0 turns it on
   * - ``updateN_target[1]``
     - 0
     - 1 turns lookup port 1 off, 0 turns it on

Bits 47:2 of the operand are ignored. A packet with bits 1:0 clear leaves
both ports on, so a packet written for the base revision keeps its meaning.
Every enable packet writes both bits, so a packet that changes only enable
must repeat the bits that are set. The same holds for the fence of section
Where requests meet, where an enable packet that changes nothing carries the
current bits. The other opcodes never change the bits, whatever bits 1:0 of
their operand hold.

While port N is off, every lookup accepted on port N answers disabled
(status 3) with the next region as its address, and makes no bank access.
Its latency, its credit and its place among the responses of port N are
those of any other lookup, so sections Latency and order and Credits apply
unchanged. With ``predictN_ready`` held high the port still takes one lookup
every cycle. Acknowledgements on port N are not affected. The other port works as before, except that it
never meets a bank conflict from port N. It can still answer bank conflict
when a forced merge-engine access takes its bank.

With both bits set, every lookup answers disabled, as with enable at 0, and
updates are still merged and written. While enable is 0, both ports answer
disabled whatever the bits hold.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Port 0 off, both ports on one bank in different sets at the same
       edge
     - Port 1 reads and answers normally. Port 0 answers disabled.
   * - Port 1 off, both ports on one bank in different sets at the same
       edge
     - Port 0 reads. Port 1 answers disabled.
   * - A packet that changes the bits, against lookups
     - The bits take effect when the packet is applied, as enable does. A
       lookup in flight at that time may see the old or the new bits. A
       lookup accepted after the acknowledgement is taken sees the new bits.
       The acknowledgement is unchanged.
   * - A packet that changes the bits, waiting behind updates
     - The ports keep the old bits until the packet is applied, after all
       earlier updates are written.
   * - Flush
     - The bits stay as they are. A flush kills the lookups of a port that
       is off like any other lookups.
   * - Reset
     - Clears both bits, so both ports are on. A packet that is still in the
       queue is discarded, as every packet is.
   * - The walk (invalidate-all, a seed change, the end of reset)
     - Leaves the bits as they are. While the walk runs, both ports answer
       disabled, as in the base revision.


Pin order
=========

The fetch unit fixes the order of the wide interfaces along the south edge,
from west to east, with each bus LSB first:

#. ``lookup0_valid``, ``lookup0_addr``, ``lookup0_ready``
#. the same three for port 1
#. ``predict0_valid``, ``predict0_ready``, ``predict0_addr``,
   ``predict0_hit``, ``predict0_taken``, ``predict0_slot``, ``predict0_type``,
   ``predict0_conf``, ``predict0_status``, ``predict0_kind``
#. the same ten for port 1
#. ``update0_valid``, ``update0_ready``, ``update0_kind``, ``update0_addr``,
   ``update0_start``, ``update0_type``, ``update0_taken``, ``update0_target``
#. the same eight for port 1
#. ``flush_valid``, ``flush_ready``

The north edge holds, from west to east, ``scan_in[7:0]``, ``scan_en``,
``rst_n``, ``clk`` at the centre and ``scan_out[7:0]``.
