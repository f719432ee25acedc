Run 29: equivalence proofs of the surviving mutants
===================================================

Three mutants of the sign-off command's mutation check survive the
testbench in every release since 1.0: 95 and 106, which were taken as
equivalent by reading, and 99, whose cancel term looked redundant. This run
put each to the project's equivalence flow. Each mutation is written as a
patch of the frozen RTL in ``tests/mutants`` from the command's mutant list
and its mutated netlist. ``make mutant-equiv`` patches a copy of the RTL,
synthesizes it with the base's script, and proves the netlist against the
frozen RTL from a reset, with ``scan_en`` held low (``--functional``).
``make test-mutant-equiv-bad`` runs mutant 103, which the testbench
catches, and must see it differ.

=======  ==============================================  ==================  ==================
Mutant   Change                                          Functional mode     Test mode
                                                         (``scan_en`` low)   (``scan_en`` free)
=======  ==============================================  ==================  ==================
95       queue entry 8 clears its ``packet`` bit          undecided, 888 s    differs, 849 s
         whenever its gate opens while busy
99       bank 2's ``withdraw`` loses its cancel term     undecided, 884 s    undecided, 880 s
106      queue entry 10 clears ``flight`` whenever its   undecided, 870 s    differs, 826 s
         gate opens while busy and not dispatched
103      ``update0_ready`` inverted (bad case)           differs, 34 s       not run
=======  ==============================================  ==================  ==================

Every proof had a budget of 1,200 s on four threads. An undecided proof is
not a pass, so ``make mutant-equiv`` exits with a failing status.

Mutants 95 and 106 change the design's behaviour. Both counterexamples need
``scan_en`` high in functional operation, which opens every clock gate of the
queue, and both were replayed in the simulator with the testbench's SRAM and
clock-gate models:

* 95: after reset, ``scan_en`` is high for one cycle at cycle 17 with the
  queue empty, so every entry loads the kind held in the port 1 register
  and all 16 become configuration packets in both designs. A second pulse
  at cycle 56 clears entry 8's packet in the mutant only, and at cycle 264
  ``update0_ready`` and ``update1_ready`` are 1 in the mutant and 0 in the
  RTL.
* 106: after reset and the invalidate walk, updates are dispatched to the
  banks, and a ``scan_en`` pulse at cycle 278 meets entry 10 in flight. The
  mutant clears ``flight``, and at cycle 281 ``update0_ready`` is 0 in the
  mutant and 1 in the RTL.

So neither is equivalent. A test for each follows when the testbench lock
is next brought forward. With ``scan_en`` low the flow gave no answer on any
of the three, and it gave none either on mutant 90, which the testbench does
catch. After every reset the configuration unit runs its 256-step
invalidate walk, during which no bank takes a dispatch, so a difference in
dispatch, cancel or completion needs more than 256 cycles, and the flow's
search did not reach that far. The checker's hint to leave registers unset
after reset, tried on 106, also gave no answer in 904 s, and the open tools
gave none on 99 and 106 in 900 to 1,200 s.

Not checked
-----------

No survivor was proved equivalent in functional mode. That would need an
invariant of the queue given to the checker, or a proof by hand. The two
targets are not part of ``make test``, because ``make mutant-equiv`` takes
45 minutes and fails while the three are undecided.
