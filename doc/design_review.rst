=======================
Robin-BTB design review
=======================

The plan was reviewed twice before design work, each time by readers who had
no part in it and who got only the requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets, and reported
only faults that they could show with a failing case. The first review read
the architecture with three readers, one for ordinary operation, one for
limits, errors and mode changes, and one for budgets, and faults that two of
them found were merged. The second review read the refined plan in the same
way. Every fix below is now in the Robin-BTB specification, and the section
that holds it is named where it is not obvious.

The last column names the test or run that covers each case and says
whether it exists or is planned. The top-level testbench runs are named by
their ``test`` argument. The unit benches of the merge engine
(``tests/merge``), the lookup port (``tests/lookup``) and the update queue
(``tests/queue``), the two-bank build of the testbench
(``tests/bench/run_banks2.sh``) and the floorplan trial runs 04 and 05 of the
run records exist. The four-state simulation, sign-off timing and the timing
of the base layout with the ECO's budgets are planned.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A full descriptor splits at a new branch. A later update to the same
       set merges from the forwarded head, allocates a second way for a word
       that the tail will cover, and the tail takes a third. One word then
       hits two ways and the update is lost. Forwarding also let one bank owe
       two tails.
     - high
     - Entries stay in the queue until written, and a split writes its head
       and tail in one write, so the forwarded set holds both pieces (row 19
       replaced the first fix, a tail register with cancelled younger
       entries).
     - ``test=split`` and the merge-engine unit bench, ``tests/merge``
       (exist)
   * - 2
     - Two updates to different sets of one bank are read back to back. A
       lookup takes the bank, the first write waits, and the second merge
       result has no register to go to, so one accepted update is lost.
     - high
     - The merged set stays in its register until written, and the next
       merge step waits for that write.
     - ``test=conflict`` and ``tests/merge`` (exist)
   * - 3
     - The starvation relief lowered both lookup readies, so a loop on bank 0
       with updates there cost port 1, on other banks, about a tenth of its
       lookups.
     - medium
     - An engine access that has waited 8 cycles is forced. The displaced
       lookup answers bank conflict at the fixed latency, and the readies
       never drop for bank traffic.
     - ``test=conflict`` and ``test=workload`` (exist)
   * - 4
     - An update to an idle bank, accepted after an invalidate-all, is
       written before the packet takes effect and is then cleared. An update
       that coalesces into an older entry is lost the same way.
     - medium
     - A waiting packet stops the dispatch of all younger entries in all
       banks and all coalescing into older entries, so it fences both ways.
     - ``test=config`` and ``tests/queue`` (exist)
   * - 5
     - An acknowledgement enters a response buffer whose credits count
       lookups only. With the prediction ready low, one response is lost, or
       the acknowledgement waits for an idle cycle that never comes.
     - high
     - An acknowledgement takes a credit and a pipeline slot, and leaves at
       the fixed latency.
     - ``test=config``, ``test=flush`` and ``tests/lookup`` (exist)
   * - 6
     - At the first edge that samples ``rst_n`` low, a high ready accepts a
       transfer while the registers reset. Gating the readies with ``rst_n``
       instead makes a path from the north pin to the south pins that does
       not fit its 291 ps, or 155 ps after the ECO. Clock-gated groups with a
       low enable miss the synchronous reset.
     - high
     - ``rst_n`` is registered once for the logic. The ready registers take
       ``rst_n`` into their D input and fall one edge before any state is
       cleared. The clock-gate enables include the reset and, on the
       response side, the flush kill.
     - ``test=reset`` and the reset cases of ``tests/lookup`` and
       ``tests/queue`` (exist). The four-state simulation after reset and
       sign-off timing of the reset paths (planned)
   * - 7
     - A flipped length bit makes a way seem to cover a word. A later merge
       inserts into that way and writes fresh parity over the corrupt
       fields, and each write of the target word renews the parity of the
       other targets.
     - medium
     - The merge step checks parity on all ways and target entries and treats
       a bad one as invalid. The write keeps the stored parity of entries
       that are not good and unchanged.
     - ``test=parity``, with errors planted by the SRAM models (row 24),
       and the merge-engine unit bench, ``tests/merge`` (exist)
   * - 8
     - With two banks the walk clears set i in cycle i for 256 cycles, so
       sets 256 to 511 keep their power-up contents.
     - low
     - Each macro pair's wrapper writes both macros in the walk.
     - Two-bank build of the bench, ``tests/bench/run_banks2.sh``, and
       ``tests/merge`` at two banks (exist). The four-state simulation
       (planned)
   * - 9
     - The ECO plan left out the readies' reverse budgets and did not keep
       the port registers at their pins. The insertion-delay loss that it
       claimed does not arise, because port budgets count from the mean clock
       arrival.
     - medium
     - Port registers are ungated and at their pins. The base layout is
       timed with the ECO's budgets before it is frozen.
     - A run of the base layout with the ECO constraints, in the run
       records (planned)
   * - 10
     - In a bank of three macro columns, the third column's 267 pins face a
       4 um halo against the back of another macro, and twelve columns fix
       the width at about 250 um whatever the area gives.
     - medium
     - Each pin edge faces a channel. One row a bank, with rows facing in
       pairs across two channels that hold the merge engines. The outline is
       the larger of the macro rows and the area at 62%. The rows were later
       replaced by facing columns (row 18), whose pairs are formed across
       bank boundaries, so no column faces the back of another, and whose
       width the area sets.
     - Floorplan trial runs 04 and 05 (exist)
   * - 11
     - The plan claimed a spare latency cycle. A lookup accepted at edge n is
       taken at edge n+5, exactly the limit, and each port needs six credits
       for full rate.
     - low
     - Corrected. No stage may be added.
     - Latency check in every bench run, and the lookup rate of
       ``test=workload`` (exist)
   * - 12
     - Updates already accepted can use up the entries reserved for split
       tails, because the readies and the reserve count the queue
       differently. A split then waits on a full queue.
     - high
     - No split needs a second entry: its tail is written with its head,
       and a split that owes repeats keeps its own entry. An entry counts as
       taken from its handshake (Update queue, Dispatch and completion).
     - ``test=split``, ``test=coalesce`` and ``tests/queue`` (exist)
   * - 13
     - A fetch that enters a region before an existing descriptor's start
       misses forever, since its branch is found in the covering way and
       nothing extends the range.
     - medium
     - Start lowering (Merge rules, step 2a).
     - ``test=basic`` and ``tests/merge`` (exist)
   * - 14
     - A forwarded set carries stale parity, so the next write of that set
       stores parity that no longer matches and later lookups miss.
     - medium
     - Good flags travel with the merged set, and the write renews the
       parity of all good target entries and of the PLRU (Merge rules,
       Parity).
     - ``test=parity``, whose reallocations read the forwarded set, and the
       merge-engine unit bench, ``tests/merge`` (exist)
   * - 15
     - The merge path has no wire delay in its budget, yet a bank row is
       252 um long. At 1.3 ps/um the read, merge and register no longer fit
       one cycle.
     - high
     - The read data is registered before the merge step, reads and writes
       alternate, and forwarding comes from the merged-set register. The
       merge step is now estimated at 765 ps of 882 (Merge engine, Timing
       budget).
     - Placement timing of run 05, with ideal clocks (exists). Sign-off
       timing (planned)
   * - 16
     - Coalescing reorders updates. Taken, not taken and taken for one branch
       become two taken and one not taken, which leaves a different
       confidence.
     - medium
     - An update coalesces only into the youngest queued entry of its bank
       with equal address, start, type, outcome and target (Coalescing).
     - ``test=coalesce`` and ``tests/queue`` (exist)
   * - 17
     - Either reading of "split at that branch" can leave five branches in
       one piece. A head that ends before the new branch fails when the
       branch precedes all four slots, and a head that ends at it fails when
       the branch follows all four.
     - high
     - The head ends at the new branch unless it follows all four slots, and
       then the tail begins at it (Merge rules, Split).
     - ``test=basic`` with both split forms, and the merge-engine unit
       bench, ``tests/merge`` (exist)
   * - 18
     - The turned rows of row 10 put every SRAM pin on a horizontal edge on
       M4, across the preferred direction of M4 and beside the macro's M4
       supply pins. A detailed-route probe found 3,288 SRAM pins without an
       access point, and 7,101 M4 violations after the macros were moved
       onto the tracks (run 04).
     - high
     - The fall-back of the architecture. The SRAMs stand upright in twelve
       columns flipped in facing pairs across channels of about 9.3 um, on
       the site grid with their pins on M4 tracks, in a core of 276.9 by
       138.5 um (Floorplan). The probe then routes with no violation
       (run 05).
     - Floorplan trial runs 04 and 05, the floorplan check of
       ``make test`` and the review of the floorplan and grid below (exist)
   * - 19
     - The workload's update window reached 90.3% of one update per bank per
       two cycles. Each split spent a read and a write on its tail install
       and re-read the younger entries that it cancelled, about three bank
       slots, and the queue then dropped the readies for every bank.
     - high
     - Both pieces of a split lie in one set, so M writes the head into C's
       way and the tail into its victim in one write, with the victim found
       in parallel with the split (Merge rules, Split). Only a split that
       owes repeats is queued again.
     - ``test=workload`` (100.0), ``test=split``, ``tests/merge`` and
       ``tests/queue`` (exist)
   * - 20
     - With the ECO revision's budgets, setup behind ``predict0_ready`` and
       ``predict1_ready`` missed by 31.2 and 16.8 ps on the base layout
       (run 11), because each passed 7 to 10 cells into the response
       buffer's pop and the port's credit test.
     - medium
     - The response buffer and the port compute the outcome for a head that
       stays and for one that is popped, with and without a flush, and the
       pop and the flush select at the last gate.
     - ECO-budget trial ``make eco-budget-trial`` and ``tests/lookup``
       (exist)
   * - 21
     - The prediction port registers and the response buffers sit 43 to
       118 um from their pins, against the 20 um of the timing budget, and
       with the ECO budgets ``predict1_ready`` missed by 37.2 ps and
       ``predict0_ready`` by 22.9 ps on the layout of run 13. Moving the
       south pins 50 um west in a trial build only brought them to -30.5
       and -26.2 ps, because the placer moved the buffers too.
     - high
     - The last-gate select of row 20. On the frozen layout the ECO budgets
       leave +9.2 ps behind ``predict1_ready`` and +25.5 ps behind
       ``predict0_ready`` (run 15). The response buffers still sit about
       80 to 116 um from their pins, and nothing holds them nearer.
     - ``make eco-budget-trial`` (exist)
   * - 22
     - The timing budget's port rows assume 20 um from port registers to
       pins and 150 um for the flush, where the layout has 80 to 116 um and
       207 um, and the ECO table quoted run 08.
     - low
     - The ECO table now gives the frozen layout's measured slack for each
       port group beside the estimates, and explains the largest gap: the
       prediction readies have 100.2 ps at the base budgets against the 292
       ps estimated (ECO revision). The budget table itself keeps its
       estimates.
     - Runs 14 and 15 (exist)
   * - 23
     - The floorplan check's bad layout never failed four of its items
       (pin order, clock centring, scan chain ends, routing layers), nor
       the five items that read the layout settings.
     - low
     - A second bad layout and a bad settings file, and a script that
       requires every one of the 20 items to fail on its case.
     - ``make test-bad-case`` (exist)
   * - 24
     - No top-level run stored a parity error, because the ports always
       write good parity. A merge engine whose good flag for way 0's target
       entry was stuck at 1 (mutant 18 of the sign-off mutant check) renewed
       the parity of a bad entry and still passed every run of run 14.
     - medium
     - The project's SRAM models, which sign-off takes as the macros'
       models for RTL and netlists, invert one bit of a chosen write on
       request (``+fakeram_256x64_fault`` and ``+fakeram_256x128_fault``,
       given as address, bit, count of nonzero writes and instance name).
       ``test=parity`` plants an error in way 0's descriptor and in way 0's
       target entry in every bank. It checks that the lookups miss, that a
       write of way 1 keeps both errors, and that a taken update
       reallocates way 0 ahead of the invalid ways.
     - ``test=parity``, in which the mutant check of ``make test-function``
       catches mutant 18, scratch RTL with the way select's parity check
       removed, which fails it, and the sign-off gate-level runs of the
       synthesized and final netlists, in which the models plant the same
       errors (exist)
   * - 25
     - In ``btb_meco``, an enable packet with port bits 01 waits in the queue
       behind ten updates to bank 0. The queue keeps only bits 31:2 of an
       update's target, so bits 1:0 might be gone by the time the packet is
       applied.
     - not a fault
     - None needed. Every queued packet keeps ``target[7:0]`` for the seed's
       operand, and the configuration unit receives it with every opcode.
     - ``test=portoff`` of the patched testbench, which queues the packet
       behind ten updates that both ports hold up on bank 0 and then looks
       up on both ports (exist)
   * - 26
     - In ``btb_meco``, port 0 is off while both ports look up different
       sets of one bank in the same cycle. In the base both ports are
       always disabled together, so synthesis may have folded the disable
       term of port 0's request into port 1's grant in each bank. A change
       made only in port 0's request path would leave port 1 answering bank
       conflict.
     - medium
     - The patch points are found by comparing the base netlist with the
       netlist synthesized from the patched RTL, and the off condition may
       need gates in the arbitration of every bank.
     - ``test=portoff``, which requires 100 hits and no conflict on port 1
       beside port 0 off and checks port 0 the other way round (exist). The
       sign-off bench and equivalence check of ``btb_meco`` (exist).
   * - 27
     - Spare modules placed before global placement give a new placement
       and clock tree, so the 1.2 base is not the signed-off database of
       release 1.1, and an ECO revision compared with either one is
       ill-defined.
     - medium
     - Release 1.2 is a new base revision. It is signed off in full, timed
       with the ECO's budgets and delivered with its own views. Both ECO
       revisions start from the 1.2 base's final database and their frozen
       checks compare them with it. Release 1.1 is rebuilt from its own
       commit.
     - The release 1.2 sign-off of ``btb``, ``btb_eco`` and ``btb_meco``
       from one clean checkout, and ``make eco-budget-trial`` on the 1.2
       base, recorded in the run records (exist)
   * - 28
     - Spare flops made dont_touch at placement cannot be stitched, hung on
       an ungated leaf or hold-repaired, because the database refuses to
       connect pins of a dont_touch instance. The metal-only stage could not
       cut their ties either.
     - medium
     - Spare gates and ties are dont_touch from placement on, spare flops
       only from the end of the hold stage. The metal-only stage clears
       dont_touch on the cells that it uses and sets it again.
     - The placed-design check (``spares.chains`` and ``spares.clock`` in
       ``make test-floorplan-final``, with a bad case in ``make
       test-bad-case``), ``make scan-shift`` on both the base and the
       metal-only layout, and the metal-only stage's log (exist)
   * - 29
     - The netlist synthesized from the patched RTL is both the source of
       the change and the reference of the equivalence check, so an error in
       it, such as a hold select with its polarity turned round, would pass
       on both sides.
     - low
     - The final ``btb_meco`` netlist is also proved against the patched
       RTL itself.
     - The sign-off rtl check of ``btb_meco``, which reads the patched RTL,
       and the project's own equivalence proof of the final ``btb_meco``
       netlist against the patched RTL in CI (``make meco-equiv``) (exist)
   * - 30
     - ``btb_meco`` is rebuilt on the 1.3 base. Its new nets already keep
       three times the spacing, and the router keeps the larger of two nets'
       rules, so double spacing on the clock nets changes no distance that
       mattered in 1.2. The configuration registers sit on an ICGx1 leaf,
       where 0.1 ps is about 0.02 fF, and crossings on the layers above and
       below remain, so the clock comparison fails again at its 0.1 ps
       tolerance.
     - high
     - The 0.8 ps of 1.2 is traced on the 1.2 databases first. Changed nets
       are routed with blockages on the free tracks beside every clock wire,
       out to the distance at which the extraction rules give no coupling.
       The comparison checks clock nets, cells, wires and vias exactly and
       bounds every clock pin's move by a bound derived from the crossings'
       residue. Release 1.4 withdrew that bound for the budgets of
       row 34 (specification, section Clock pin budgets).
     - The trace of run 26; ``make meco-clock-report`` with its per-pin
       bound, and ``make test-clock-compare``, whose bad cases include one
       pin over the bound (exist)
   * - 31
     - ``btb_eco`` reroutes the update buses at the default spacing. Beside
       a leaf without double spacing, in the gated queue at the update pins,
       1.0 ps is about 0.2 fF, about 4 um of a neighbour at minimum spacing,
       so the 1.0 ps target is missed.
     - medium
     - The I/O stage routes its changed nets with the same blockages as the
       metal-only stage, and its global route reports the blockages.
     - ``make eco-clock-report`` with the per-pin bound (exists; on the 1.3
       layouts the worst pin still moves by more than the bound, see the
       release notes)
   * - 32
     - Spare flops hung on leaves after the tree add up to 2.6 fF each
       (0.46 fF of pin and 15 um of stub). Two on an update port register
       leaf make it about 5 ps later at SS, which the tree never balances, so
       the port register spread does not return to 1.1's 5.0 ps.
     - medium
     - Spare flops are placed before the tree within 15 um of an ungated
       register and stay sinks of the tree builder. No clock buffer drives
       spare flops alone.
     - The clock report and the port register spread against 1.1 rebuilt,
       and ``spares.sinks`` of the floorplan check, with its bad case in
       ``tests/cases/floorplan_bad`` (exist)
   * - 33
     - Relocated spare flops sit among the port registers, where pin
       density is highest, and the metal-only change must reach their D and
       Q. Pin access is planned only inside a module.
     - low
     - One free site on each side of every spare flop and between the cells
       of a module, held by ``spares.access`` of the floorplan check.
     - ``spares.access`` with its bad case, and the metal-only stage's
       report of which attempt routed clean (exist)
   * - 34
     - A bound on each clock pin's move computed from added capacitance
       times the driver's delay per fF leaves out the wire resistance up to
       the load and the slew passed down the tree (4.68 ps against 6.6 ps
       measured on one path), so a layout that keeps every rule fails it.
     - high
     - No geometric timing bound. The mechanism is judged by geometry (no
       changed wire near a clock wire except at its own pin, each exception
       listed) and the effect by timing against each revision's budget,
       0.5 ps for ``btb_meco`` and 1.0 ps for ``btb_eco`` (specification,
       section Clock pin budgets).
     - ``make eco-clock-pins``, ``meco-clock-pins``, ``eco-clock-geometry``
       and ``meco-clock-geometry`` with ``make test-clock-pins`` and
       ``make test-clock-geometry`` (exist, run 36)
   * - 35
     - The ECO stages destroy the wires of every changed net and route them
       anew, so a leaf can also lose a base wire beside it and get earlier,
       which a check of the final DEF alone does not see.
     - medium
     - The pin check bounds the absolute move, early or late, and the
       geometric check reads only changed wires.
     - The earliest and latest moves in the clock pin check's log of both
       ECO revisions (exist, run 36)
   * - 36
     - The guard blocks only the clock wire's own layer, so a changed wire
       on M6 can run 20 um directly over an M4 clock branch (about 0.33 ps
       on a BUFx2 net, 0.66 ps on an ICGx1 leaf).
     - medium
     - On M4 to M7 the guard also blocks the track directly over or under
       a clock wire two layers away, and on M2 and M3 the tracks within the
       coupling reach except a window at each changed net's pins. The
       geometric check looks for changed wires along a clock wire two layers
       away.
     - The geometric check on both ECO revisions and the guard's cost in
       global routing (run 34, run 36)
   * - 37
     - The metal-only stage destroys and reroutes the tie net of every used
       module with the new nets, and one module may lose several inputs at
       once.
     - medium
     - The tie wire is kept and trimmed of the cut pins' pieces, and the
       signal nets within 1 um of a used spare cell are left free to move,
       because the violations of 1.3 lay between new nets on the last free
       M2 track over the module (run 33).
     - The trials that cut every usable input of ``spare_24`` (run 33),
       ``make meco-attempts`` with ``make test-meco-attempts-bad``, and the
       first attempt of the 1.4 metal-only stage (exist, run 36)
   * - 38
     - One script gave both the word-for-word clock comparison and the pin
       bound one exit status, so a pending row for one miss would cover the
       other failures, and the comparison's bad cases waited on it.
     - medium
     - The structure, pin and geometry checks have their own targets and
       keys. ``make signoff`` judges every own check against the project's
       rows of signoff/pending, a row covering only its own failure with the
       same cause and a figure no worse, and runs every bad case whatever its
       check's result.
     - ``make test-own-checks-bad`` in CI, and ``make signoff`` in the
       release run (exist, run 36)
   * - 39
     - Three routes of one placement and tree gave 13.5 to 18.7 ps of skew
       at TT, so the 1.4 ps miss of sign-off skew may lie inside the spread
       of routing.
     - low
     - The worst pair is traced first, and without a structural cause the
       spread of repeated routes is measured and recorded with the miss.
     - The skew trace (run 32)
   * - 40
     - The I/O stage repaired hold only below 0 in the flow's figure, which
       read +8.2 ps where sign-off read +5.5 ps, so a capture pin at the
       margin that moves by +0.15 ps fails the target with no repair.
     - low
     - Both ECO stages hold the flow's figure for +5.4 ps at sign-off,
       8.1 ps (``eco_hold_target``): the I/O stage repairs the endpoints
       under it, and the metal-only stage, which adds no cell, fails below
       it.
     - Hold at FF of both ECO revisions at sign-off, and ``make
       test-meco-hold-bad`` (exist, run 36)
   * - 41
     - Both ECO revisions were held to release 1.4's targets, while the base
       may spend up to 5% more power, more SLVT cells and new gate copies to
       reach 1.2 GHz. The metal-only revision changes no cell and keeps the
       base's tree, so on a base at 149 mW, which meets its own cap, it
       misses 1.4's power target with no means to move it.
     - high
     - Each ECO revision is judged against its own 1.5 base: clock tree
       figures equal to the base's, SLVT share and hold cells at most the
       base's plus its own changes, power at most the base's plus 1%, and
       clock pins within 1.0 ps (I/O) and 0.5 ps (metal-only)
       (specification, section Speed grades).
     - The table of each revision against its base in the record of run 41
       (exists, run 41)
   * - 42
     - The extraction grounds every coupling capacitance under 0.1 fF by
       default. Nearly all of 1.4's 221 and 249 pieces of changed wire near
       clock wires couple far less than that, so a pin comparison with the
       coupling doubled sees none of them and repeats the first figure. A
       wire beside one leaf in eight pieces of 0.9 um adds about 0.72 fF
       that neither comparison sees, about 0.7 ps at the leaf, over the
       metal-only budget.
     - high
     - The extraction for the clock comparison keeps coupling down to
       0.001 fF. The geometric listing stays pass or fail until each of its
       pieces is found as coupling between the same two nets in that
       extraction (specification, section Clock pin budgets).
     - The pin comparison with doubled coupling in ``make eco-clock-pins``
       and ``make meco-clock-pins``, the cross-check of the listing against
       the extraction, and ``make test-clock-pins-coupling``, which plants
       such a run beside a leaf and must fail (exist, runs 40 and 41)
   * - 43
     - The port budgets were scaled by 11/12 in the grade's locked limits
       (lookup 333.7 ps, update 375.0 ps). The top level gives its budgets
       in ps, so a top that keeps 364 ps misses a block signed off at
       333.7 ps by 30.3 ps, and the locked limits cannot be mended later.
     - medium
     - The 1.2 GHz limits keep every budget in ps as at 1.1 GHz: 364 and
       409 ps, reset 227.3 ps and the scan pins 363.7 ps. The smallest
       share of the cycle left to the block is then 306 ps, on the I/O
       revision's update inputs.
     - ``btb_1200`` and ``btb_eco_1200`` at SIGNOFF PASS, and the base under
       the I/O budgets at 1.2 GHz with every port group positive (exist,
       runs 38 and 41)
   * - 44
     - 1.2 GHz was offered on the base only, and both ECO stages repaired
       against 1.1 GHz. A base closed to +10 ps at 1.2 GHz has about 85 ps
       at 1.1 GHz, and an ECO that spends it leaves a path about 75 ps short
       at 1.2 GHz. No 1.2 GHz block with the moved update pins would exist
       if that change is approved.
     - medium
     - Both ECO stages repair setup and hold against the 1.2 GHz
       constraints, which also cover 1.1 GHz. The I/O revision is signed
       off at both grades, and the metal-only revision aims at both and is
       listed with its best figure after three attempts.
     - Both ECO revisions built at 1.2 GHz (exists, run 38),
       ``btb_eco_1200`` at SIGNOFF PASS and ``btb_meco_1200`` listed with
       its setup miss (run 41), and both at SIGNOFF PASS on the 1.6 base
       (run 43)
   * - 45
     - Sign-off skew of at most 16.7 ps "or the trace recorded" could
       neither fail nor stand with an empty signoff/pending, and skew does
       not depend on the period.
     - low
     - Skew is reported beside 1.4's with the trace of the worst pair, and
       is not a target, because its effect is inside setup and hold.
     - The skew trace of the 1.5 tree and both skews beside 1.4's in the
       record of run 41 (exist, run 41)
   * - 46
     - Four banks kept busy by both update ports take 1.78 updates a cycle
       when the banks come in any order but the one that matches their
       engines. An update counts against the 14 entries from its handshake
       to the edge of its write, at least 7 edges, and the engines alternate
       read and write cycles, so about half of the updates wait one cycle
       for their read and the readies drop.
     - medium
     - The ready sum counts an entry that a write or an acknowledgement
       frees as free at that same edge (interface specification, section
       Update readies). Each update then counts for at least 6 edges.
     - ``test=workload``, whose update window takes the banks in a new
       random order in every group of four updates, and the queue unit
       bench, ``tests/queue`` (exist)
   * - 47
     - With ways disabled, a PLRU victim on a disabled way fell back to the
       lowest enabled way. With way 3 off every new tag went into way 0,
       and with ways 2 and 3 off a split wrote its tail over its own head.
     - high
     - The victim is the PLRU victim among the enabled ways, and a split's
       tail takes it on the set as the head leaves it (Merge rules, step 3,
       and Split).
     - ``test=config``, both ``test=random`` runs and ``tests/merge``, with
       the two failing cases and a sweep of every way-disable mask (exist)

The first review also checked these and found them sound: the descriptor and
target word formats, the predicted target and fall-through address, slot
select in one stage, same-set forwarding in one cycle, the update rate with no
lookups for banks fed in the order of their engines (row 46 gives the other
orders), flush against lookup and response handshakes, two packets in one
cycle, the clock gates' test enables on ``scan_en``, the count of about 436
south-edge pins, the macro area of 16,853.8 um2, the crossbar's wires against
the tracks, and a static current of about 126 mA a rail.

The changed floorplan of row 18 and the power grid of run 09 were reviewed
afterwards with the same rules, by a reader who had no part in them, on the
layout of run 13. Rows 21 to 23 come from that review. It also measured
these and found them sound: the outline and its utilization, the macro
columns on the site grid with every pin on an M4 track and every pin edge
facing a channel, the channels' routing (no overflow, no router violation),
no cell in a halo, taps within 24.9 um in a row against 30 um, the south pin
order and the room for the ECO's 60 um move (10.2 um left before the flush
pins), the grid's straps against the script, every M9 source point on a
strap of its own net, the drop of each rail (7.40 and 7.04 mV against
17.5 mV) and similar timing and drop in all four banks. It did not judge
current density, because the kit gives no limit, and it did not rerun the
DRC.

Row 24 comes from a survivor of the sign-off mutant check, not from a
review, and changes only the testbench and the SRAM models.

Rows 25 to 29 come from the review of the release 1.2 change, in which one
reader who had no part in it read the metal-only revision against the
requirements and the rest of the plan, and a second reader took up what the
first had not reached. The second reader also followed the port bits
through lookups in flight, both ports off, a flush, a reset, the walk and the
configuration fence, found no fault that a case could show, and judged that
the new paths can meet timing at the planned spacing of the spare modules.

Rows 30 to 33 come from the review of the release 1.3 plan, which read the
README, the run records of runs 23 to 25, the clock comparison, the spare
hanging in the tree script, the metal-only sign-off file and the units
picture of run 23. No flow was run in that review.

Rows 34 to 40 come from the review of release 1.3, which read the README,
the record of run 28, the derivation of the clock comparison bound, the ECO
guard, the functional constraints and the units picture. No flow was run in
that review.

Rows 41 to 45 come from the review of the release 1.5 plan, which read the
plan for the 1.2 GHz grade and that grade's locked limits against the
requirements, the rest of the plan, the 1.1 GHz limits and the extractor's
sources. No flow was run in that review. It also checked these and found
them sound: the period and its rounding, the macro power at 1.2 GHz, the
projection of +5.5 ps, the power cap of 152.1 mW, the uncertainty and OCV
kept in ps, the unchanged shift mode, that one layout signed off at 1.2 GHz
also meets 1.1 GHz on every maximum check while hold does not depend on the
period, that every clock and port entry of the limits carries its modes,
and that a factor of two on coupling bounds a neighbour switching either
way.

Rows 46 and 47 come from runs of the block at its ports against the
requirements and the specification, which drove four busy banks in random
bank orders and the victim with ways disabled. Both faults were in
the RTL, and the RTL, the reference model and the testbench were changed for
them.
