Run 33: spare module ties in the metal-only stage
=================================================

The metal-only stage cuts each used spare input from its module's tie net
(``spare_<m>_low``) and connects it to its new net. Until this run it then
destroyed the tie net's wire and routed the tie net again with the new
nets. On the 1.3 base the first attempt left four router violations on M2
at ``spare_24``, which were put down to the tie net (runs 27 and 28), and
the second attempt, without ``spare_24_and2``, ``spare_24_inv0`` and
``spare_24_oa21``, routed clean.

Every layout below starts from the 1.3 base's final database (commit
2eaf599, copied) and the 1.3 patch (16 gates, 2 flops, 10 moved pins). The
stage was run by ``make meco`` or, for the trials, once on a patch from
``tests/cases`` (``make meco-trial MECO_TRIAL_PATCH=...``). The stage
before this run is called "old" below.

Change
------

The stage now keeps each used module's tie wire. It decodes the wire into
segments, vias and patches, drops every piece that touches a cut pin's
shapes, then drops every piece that leads nowhere, and writes the rest
back. It stops with the old handling for that net (routed again) when what
is left does not join the tie cell to every pin that stays on it. A tie
net whose pins are all cut loses its whole wire.

The trimmed wire keeps wire type ROUTED, so that the router may move it.
Held as FIXED, like every other unchanged net, it stopped the router on the
1.3 patch: the tie's M2 wire along the row of ``spare_24`` covered the only
free M2 track over ``spare_24_inv0/A`` and ``/Y``, and the router found no
way into ``spare_24_and2/B`` and stopped before routing.

Cause of the four violations
----------------------------

The router's report names the nets of each violation. With the tie wires
kept, the first attempt leaves the same four violations in the same places
as the old stage, and none of them is on a tie net::

    Lef58EolKeepOut         net4255 / meco_m5              (142.493, 29.808) on M2, at spare_24_oa21 A2 and B
    Lef58EolKeepOut         net4255 / meco_m5              (142.493, 29.826) on M2
    Lef58SpacingEndOfLine   net4255 / meco_m5              (142.493, 29.808) on M2
    Short                   spare_16_flop0_scan / meco_m5  (139.603, 29.880) on M2, at spare_24_inv0

They come from a lack of free M2 tracks over the module. A query of the 1.3
base's M2 wires (not committed) found that the tracks over
``spare_24_oa21`` carry ``net983``, ``_008915_``, ``_009757_`` and a clock
leaf, so ``A2`` and ``B``, 54 nm apart, can only both be reached on the
track of the tie wire (y = 29.817 um). Over ``spare_24_inv0`` five of six
tracks carry other nets, and ``A`` and ``Y`` share the sixth. A tie of
each gate's own would not free any of these tracks.

Trials
------

Each trial cuts the inputs of one module at once. The patches tie them to
existing nets whose drivers lie within 2.2 um (Manhattan) of the module's
gates or 0.7 um of its flops, and chain the gates' outputs into the next
gate's input, so that every new net has a load. Violations are those of the
router on the first attempt.

==============================  ========  ==========  ==========  ============  ==================
Patch                           Module    Inputs cut  Old stage   Tie FIXED     Tie ROUTED (kept)
==============================  ========  ==========  ==========  ============  ==================
``meco_all_inputs.json``        spare_24  25 of 25    10          10 (1)        10
``meco_gate_inputs.json``       spare_24  23 of 25    10          10 (1)        10
1.3 patch                       spare_24  6 of 25     4 (2)       no route (1)  4
==============================  ========  ==========  ==========  ============  ==================

(1) one thread, the rest four threads. The old stage gave the same counts
on the two trials with one thread, and so did the kept stage on the 1.3
patch. (2) run 28's record; the old stage was not run again on this patch.
With every input cut nothing of the tie wire is left, so the three stages
route the same nets. The ten violations of the two spare_24 trials lie
between new nets on neighbouring pins of ``spare_24_ao21`` and
``spare_24_oa21`` (``A2`` and ``B``), on ``B`` and ``Y`` of
``spare_24_nand2``, and between ``spare_24_inv1/A`` and
``spare_24_inv0/Y``, the same nets in every trial. A second router call
after the first attempt of the 1.3 patch, which the router offers, still
left four (one thread).

Metal-only revision
-------------------

``make meco THREADS=4`` (3 min 40 s) with the kept stage::

    meco: 6 tie nets trimmed: spare_14_low, spare_16_low, spare_18_low, spare_21_low, spare_24_low, spare_28_low
    meco: 4 router DRC violations
    meco: spare cells beside the violations: spare_24_and2, spare_24_inv0, spare_24_oa21
    meco: 8 tie nets trimmed: spare_14_low, spare_16_low, spare_18_low, spare_21_low, spare_22_low, spare_24_low, spare_28_low, spare_31_low
    meco: 0 router DRC violations
    meco: 3 of 8 trimmed tie nets moved by the router (spare_22_low, spare_28_low, spare_24_low)
    meco: setup 44.8 ps, tns 0.0 ps at SS, hold 8.2 ps, tns 0.0 ps at FF
    meco: hold 8.2 ps at FF against the target of 8.1 ps
    meco: routed clean on attempt 2 of 3
    meco: first attempt not clean, 2 attempts, cells left out: spare_24_and2 spare_24_inv0 spare_24_oa21

===========================  ==================  =================
Figure (flow)                1.3 (run 28)        This run
===========================  ==================  =================
attempts                     2 of 3              2 of 3
spare cells used             18                  18
nets created                 16                  16
nets routed again            39 (8 tie nets)     31
tie nets trimmed             none                8 (3 moved)
cells changed                0                   0
clock nets redrawn           0                   0
setup at SS                  +48.3 ps            +44.8 ps
hold at FF                   +8.2 ps             +8.2 ps
===========================  ==================  =================

``make meco-attempts`` reads the record and fails::

    meco attempts: FAIL 2 attempts, the first left router violations beside spare_24_and2 spare_24_inv0 spare_24_oa21

ECO hold target
---------------

The flow read +8.2 ps of hold where sign-off read +5.5 ps on the 1.3
metal-only layout, so ``eco_hold_target`` in ``flow/config.tcl`` is 8.1 ps,
the flow's figure for +5.4 ps at sign-off. The stage cannot add or resize
cells, so it only checks the target: the layout's hold at FF below it is a
timing miss. ``make test-meco-hold-bad`` routes the neutral patch with a
target of 50 ps and sees the stage fail::

    meco: hold 8.2 ps at FF against the target of 50.0 ps
    Error: meco.tcl, 1255 meco: FAIL the layout misses timing (setup 62.7 ps, hold 8.2 ps against 50.0 ps)

``make test-meco-attempts-bad`` sees ``meco-attempts`` fail on a record of
a second attempt, on an unreadable record and on an empty one, and pass a
record of the first.

Not done
--------

- The first attempt is not clean, which was the aim of the change. Keeping
  the tie wires makes no difference to the router's count on any patch
  tried. Free M2 access over the spare modules' pins would have to come
  from the base, for example tracks kept free over the spare gates' pins
  while the base is routed. That was not tried.
- A tie of each gate's own (a new base) was not tried, because none of the
  violations is on a tie net.
- The layout of this run was not signed off, and its clock comparison,
  equivalence proof, scan shift and views were not run.
- The connectivity check of the trimmed wire was seen to fail only in a
  query outside make (a cut box laid over the wire of ``spare_24_low``
  split it into two parts); no case in make runs it.
- The setup figure moved from +48.3 ps to +44.8 ps. The paths were not
  compared.
