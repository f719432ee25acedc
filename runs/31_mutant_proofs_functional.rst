Run 31: functional proofs of the surviving mutants on the RTL
==============================================================

Run 29 left the survivors 95, 99 and 106 of the update queue undecided
with ``scan_en`` low. This run tried to decide them on the RTL with the open
tools (Yosys, SBY, yosys-abc), on the queue and its neighbours rather than
on the whole design. None of the three was decided. The miter that the run
adds finds the difference of mutant 103, the bad case.

Model
-----

``tests/mutants/proof/run.sh`` writes proof copies of the RTL in
``build/btb/mutants/proof/CASE/src`` and runs SBY on one core. The harness
(``proof_top`` in ``harness.sv``) holds one queue, the four banks with the
top's dispatch hash, and the configuration unit, wired as ``btb`` wires them,
with ``scan_en`` tied low. ``rst_q`` is a register of the harness as in the
top, low in the first cycle, so every run starts with a reset, and ``rst_n``
is free afterwards. The SRAMs of the banks and the bank's merge are replaced
by models whose outputs are free in every cycle (``stubs.v``). That covers
every value that they can return, so a proof on this model holds for the
design. The lookup requests, acknowledgements and update ports are free.
Every register without a reset starts with a free value.

``prepare.py`` turns each ``btb_clock_gate`` of the queue, bank and
configuration unit into a clock enable: the registers behind the gate load
at the rising edge of ``clk`` when ``enable | test_enable`` is high, and hold
otherwise. The cell's latch is open while the clock is low, so at the rising
edge it holds the enable of the cycle that ends there, and the gated clock
rises only then. With ``scan_en`` low this is exactly a register with a load
enable. The script fails when a gate has no register behind it or a gated
clock is left.

Two kinds of case are written:

* A trigger case (95 and 106) asserts, in the RTL copy, the condition under
  which the mutated line gives the register another next value than the RTL.
  Mutant 95 clears entry 8's ``packet`` only when its control gate opens
  outside reset with the entry busy and holding a packet, in a dispatch,
  cancel or completion, or without a configuration done. Mutant 106 clears
  entry 10's ``flight`` only when its gate opens outside reset in flight,
  without a dispatch, cancel or completion. If the condition can never hold,
  the mutant runs through the same states as the RTL. The conditions were
  derived by reading the patched always block and were not checked by a
  tool.
* A miter case (99 and 103) runs the RTL and the mutant side by side on the
  same inputs, with the banks driven by the RTL's queue. From the cycle after
  the first reset it compares what the rest of the design reads of the
  queue: both readies in every cycle, ``cfg_valid`` and the packet where it
  is valid, and per bank the handshake ``disp_valid & disp_ready`` and the
  payload where a bank takes it.

Results
-------

=======  =====================================  =============  ==========
Mutant   Method                                 Result         Time
=======  =====================================  =============  ==========
95       trigger, PDR (without the              undecided      628 s,
         configuration unit)                                   stopped
95       trigger, PDR                           undecided      1,724 s,
                                                               stopped
95       trigger with invariants, 1-induction   undecided      1,200 s
         (yices)                                               budget
106      trigger, PDR                           undecided      1,513 s,
                                                               stopped
106      trigger with invariants (entry 0 left  not inductive  0.05 s
         out), 1-induction (yosys-abc ``ind``)
106      the same, 2-induction                  undecided      120 s
106      the same, PDR on the conjunction       undecided      about
                                                               300 s,
                                                               stopped
99       miter, PDR                             undecided      1,200 s
                                                               budget
103      miter, PDR (bad case)                  fails          20 s
=======  =====================================  =============  ==========

On the miter of mutant 99, PDR reached frame 12 within its 1,200 s budget,
on three outputs, and proved none of them. PDR reached frame 261 on trigger 95 (past the 256-step invalidate walk) and
frame 39 on trigger 106, and its clause sets were still growing when the
runs were stopped. The runs were stopped to free the two proof slots, not by
a budget of the script.

The miter of mutant 103 fails in frame 1, the first cycle after the reset
cycle, as expected of a ready that is inverted from the first clock edge on
(``Output 0 of miter "model/design_aiger" was asserted in frame 1``). SBY could not
replay the engine's trace: its witness lookup fails on the free merge
outputs inside the banks' generate block (``signal not found in design``),
so ``run.sh`` takes the engine's FAIL and says that the trace was not
replayed. The first two miter runs of 99 and 103 failed in the first frames
because the miter compared the copies during the reset cycle and the
packet's payload without ``cfg_valid``. Both were differences between power-up
values, not between the designs, and the comparison was corrected before
the runs in the table.

Invariants
----------

The trigger cases with invariants (``-DINVARIANTS``, ``invariants.sv``)
assert these, outside reset, together with the trigger:

* An entry is at most one of waiting, in flight and packet.
* The age relation is transitive over every three entries.
* A valid presentation register holds at most one entry, and that entry is
  waiting and belongs to its bank.
* Every entry held in a bank's D or P1, RD or MS stage is in flight, no entry
  is held in two stages, D and P1 never hold at once, and a cancel comes
  with the requeue hold.
* The registered packet entry is a packet, or a free entry in a cycle
  without ``cfg_done``.
* The configuration unit never requests both acknowledgements, requests none
  during a walk, and requests none in a cycle of ``cfg_done``.

The first set also held the room rule (entries and port registers at most 16,
at most 14 while the readies are high). A presentation that bypasses into a
full queue reaches the bank as entry 0, so the second set leaves entry 0 out
of the entry rules instead. No invariant was proved, so none was used as an
assumption, and no result above rests on them. The second set is not
inductive at depth 1 as a whole.

To see which rule is missing a lemma, each assertion was then taken alone
with every other one turned into an assumption, on the AIGER model of the
case (``chformal -assert2assume`` on the other assertions of SBY's
``design_prep.il``, then the steps of SBY's AIGER script, then yosys-abc). These runs assume what they prove in a circle, so they locate the
gap and prove nothing:

==========================  ==============================================
Assertion                   yosys-abc, the others assumed
==========================  ==============================================
trigger 95, trigger 106     holds in every cycle where the invariants
                            hold (``ind -F 1``, 0.04 s each)
states apart                ``pdr`` proves it, 46 clauses, 2.2 s
age order                   ``pdr`` proves it, 1,121 clauses, 14.7 s
packet held                 ``pdr`` proves it, 64 clauses, 2.1 s
stages in flight            ``pdr`` proves it, 272 clauses, 15.5 s
acknowledgements single     ``pdr`` proves it, 6 clauses, 0.8 s
presented waiting           no answer in 60 s (frame 2)
stages apart                no answer in 60 s (frame 6)
==========================  ==============================================

So both triggers follow from the invariants in one step, and a proof of the
invariants themselves (together, without the circle) would prove mutants
95 and 106 equivalent. The presentation and stage rules are where a further
lemma is needed.

Not checked
-----------

* No survivor was decided, so ``make mutant-proof`` fails on each of them.
  ``make test-mutant-proof-bad`` passes in 21 s.
* The trigger conditions of 95 and 106 were derived by reading, not checked
  against the patched RTL by a tool.
* The miter compares a bank's dispatch payload only where the bank takes it.
  A reset also loads the bank's D registers from the payload, and they are
  read only after the next handshake has loaded them again. That was checked
  by reading the bank, not by a tool.
* The testbench models of the SRAMs and the lookup ports were not used. A
  failing trace of this model could need an SRAM value or a lookup that the
  design cannot give, so a miter failure on a survivor must be replayed in
  the simulator before it counts as a difference.
* ``make mutant-proof`` was not run from end to end. Its three cases were
  run one by one with ``run.sh`` and the budgets in the table. Run in full it
  takes up to three times ``MUTANT_PROOF_WALL`` (3,600 s), on one core, and
  fails while the survivors are undecided.
* The two targets are not part of ``make test``. ``test-mutant-proof-bad``
  would fit in the CI time, but the target it checks does not.
