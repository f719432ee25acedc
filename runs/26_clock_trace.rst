Run 26: clock pin moves of the 1.2 ECO revisions, and the 1.1 reference
=======================================================================

Both ECO stages of release 1.2 hold every clock wire as FIXED and change no
clock cell, and the layouts confirm it. The DEFs of ``btb_eco`` and
``btb_meco`` differ from the base's in 200 and 34 signal nets and in none of
the 762 clock nets. Even so, the clock comparison of run 25 found 1,267 register
clock pins of ``btb_eco`` moved by up to 6.6 ps and 1,101 of ``btb_meco`` by up
to 0.8 ps. The moves come from the capacitance that the rerouted signal wires
add to the clock nets beside them.

The trace extracted the base and each revision as the clock report does (the
ASAP7 rules of the platform at their default settings). Its SPEFs equal those
of the clock reports and of the sign-off, and its clock arrivals equal the
clock reports' to 0.1 ps, all at TT.

Cause
-----

The moved update buses of ``btb_eco`` run east along the south edge on M4 and
M6, on the tracks right beside the clock trunks there, at the minimum spacing.
Coupling from changed nets into clock nets rose from 2.6 to 40.0 fF, with 92%
of the increase on M4 and M6, and 60 clock nets gained 25.4 fF in all. The
pins that moved most (``u_queue.port1_*``) hang below two small trunk
buffers:

=======================  ======  ========  ==================================
Clock net                Driver  Added     Closest changed wire
=======================  ======  ========  ==================================
``clknet_5_9_0_clk``     BUFx2   +1.00 fF  ``update0_target[29]``, M4, 9.3 um
``clknet_6_14__f_clk``   BUFx3   +1.92 fF  ``update0_addr[41]``, M4, 12.5 um
``clknet_leaf_106_clk``  BUFx2   +0.29 fF  M2 and M3 stubs, under 1 um each
=======================  ======  ========  ==================================

The M4 wires run at 0.024 um from the trunk and add 0.105 fF per um, and the
M6 wires add 0.115 fF per um at 0.032 um. The three stages add 1.77, 3.05 and
1.40 ps of cell delay and 0.37 ps of wire delay, 6.6 ps in all. The slopes of
the Liberty tables (1.76 ps/fF for BUFx2, 1.14 ps/fF for BUFx3, and 0.16 to
0.23 ps for each ps of input slew, times the late derate of 1.05) give 6.9 ps
for the same path.

In ``btb_meco`` the changed nets carried a rule of three times the spacing,
but the router drops a net's rule near its pins, and every changed wire that
came closer than the rule to a clock wire (22.4 um) lies on such a tapered
segment. Two of them, ``_027190_`` and ``net3970``, run at 0.032 um on M6 for
5.3 and 4.0 um beside ``clknet_0__009898_``, which feeds the settings registers
of the configuration unit. The 0.55 fF that they add sits behind 1.2 kohm of
the 22 fF net, so it slows the wire (Elmore +0.64 ps, STA +0.53 ps) and the
slew into the leaf buffer (+0.22 ps), and ``u_config.seed_q[0..7]`` move by
0.7 to 0.8 ps. Where the rule held, three spacings still leave 44% of the
coupling of one.

Reach of the extraction
-----------------------

The extraction interpolates its distance tables, and a wire beside another
changes its capacitance out to the last row of the tables. The lateral
coupling itself ends earlier, but the fringe to ground moves until the end.
Scratch layouts of two wires confirm both limits (a lone pair and a pair
between plates on the layers below and above), and the window of the
extraction (ten tracks) lies beyond the tables.

=====  ================  ================  =====================================
Layer  Coupling ends at  Tables end at     Tables' end in spacings and pitches
=====  ================  ================  =====================================
M2     0.180 um          0.216 um          12 spacings, 6 pitches
M3     0.144 um          0.216 um          12 spacings, 6 pitches
M4     0.240 um          0.288 um          12 spacings, 6 pitches
M5     0.240 um          0.288 um          12 spacings, 6 pitches
M6     0.288 um          0.288 um          9 spacings, 4.5 pitches
M7     0.288 um          0.288 um          9 spacings, 4.5 pitches
=====  ================  ================  =====================================

A wire that crosses a clock wire on the next layer never gets a coupling
capacitance. It adds 0.0006 to 0.007 fF to the clock net's ground capacitance
in the scratch layouts, and about 0.003 fF for each new crossing in the ECO.

Fix
---

While an ECO routes, every free stretch of every track on M4 to M7 whose wire
would lie within 0.288 um of a clock wire is blocked by a blockage of the
layer's width, and the blockages are removed before the database is written.
The blockages leave 0.070 um (0.090 um on M6 and M7) before the end of any
shape and around the ends of the clock wires and their patches, so that the
held wires keep their line-end and corner rules. The track right beside a
clock wire is blocked as well, because it carries most of the coupling. The
trial drew the blockages with KLayout from the DEF and gave them to a copy of
each stage. The flow now draws them inside the stages (``guard_clock_wires``
in ``flow/config.tcl``, run 27). On the 1.2 databases the I/O stage wrote
116,563 blockages::

    eco: 0 router DRC violations
    eco: 0 of 762 clock nets redrawn
    eco: final setup 39.3 ps, tns 0.0 ps at SS, hold 7.7 ps, tns 0.0 ps at FF
    clock compare: 365 of 8476 clock pins moved by more than 0.1 ps
    clock compare: latency at u_queue.port1_target[19]$_DFF_P_/CLK moved by +0.8 ps

The metal-only stage wrote 116,584, with its spacing rule dropped::

    meco: 0 router DRC violations
    meco: PASS, 17 spares used, 34 nets routed again
    clock compare: register skew 29.2, base 29.2
    clock compare: 7 of 8476 clock pins moved by more than 0.1 ps
    clock compare: PASS

Both stages without blockages reproduce the release DEFs exactly, so the
figures below differ only by the blockages. The clock figures come from the
release's clock report and clock comparison against the base.

=================  =================  ============  ============  ========  ==========
Revision           Routing            Pins moved    Worst move    Skew      Comparison
=================  =================  ============  ============  ========  ==========
``btb_eco``        as released        1,267         +6.6 ps       29.2 ps   PASS
``btb_eco``        with blockages     365           +0.8 ps       29.2 ps   PASS
``btb_meco``       three spacings     1,101         +0.8 ps       30.0 ps   FAIL
``btb_meco``       with blockages     7             +0.3 ps       29.2 ps   PASS
=================  =================  ============  ============  ========  ==========

The blockages take 2 to 3% of the free track area of M4 to M7 across the die
and 6 to 19% in the band along the south edge where the update buses run. The
update nets got 3.6% more wire (11,487 um) and 29% more vias, and the setup
slack of the ``update1`` inputs fell from 93.9 to 80.9 ps. The metal-only nets
used less wire without the spacing rule (1,242 against 1,488 um).

The remaining 0.8 ps in ``btb_eco`` is about half new crossings on the two
trunks (0.09 and 0.13 fF) and half M2 wires beside the leaf's pin stubs
(0.15 fF). Two other rules failed. The spacing of the table ends on the changed
nets themselves (12 spacings on M2 to M5, 9 on M6 and M7) left 5,513 router
violations on the update buses, and blockages on M2 and M3 as well left 611,
mostly end-of-line spacing between wires of other nets.

The trace is made by ``runs/scripts/26/clock_coupling.py`` from the
extraction of ``runs/scripts/26/clock_extract.tcl`` and the changed nets of
``runs/scripts/26/def_compare.py``, as the commands below show. The
scripts are kept as the generators of the figures above. ``B`` is the
build folder of the release 1.2 checkout::

    RELEASE=<checkout> DEF=$B/btb/hold/btb.def SDC=constraints/btb_func.sdc \
        OUT_DIR=runs/base_hold openroad -no_init -exit clock_extract.tcl
    python3 def_compare.py $B/btb/final/btb.def $B/btb_eco/final/btb.def eco_nets.tsv
    python3 clock_coupling.py --base-def $B/btb/hold/btb.def \
        --layout-def $B/btb_eco/final/btb.def --base-run runs/base_hold \
        --layout-run runs/eco --changed eco_nets.tsv --out out/eco --paths 12

Release 1.1 as the reference
----------------------------

Release 1.1 was built again from commit 6b1b88e with ``make final
THREADS=4`` (2 minutes 57 seconds). It gives 51,822 cells, 907 clock cells,
a flow setup of +48.4 ps and hold of +8.1 ps, as run 23 describes it. Its
clock figures and those of release 1.2 were taken with the same commands:
the clock report of the current flow on the hold stage's DEF, and
``signoff run --only clocks`` in each checkout.

======================================  =========  =========
Figure                                  1.1        1.2
======================================  =========  =========
tree skew at TT (clock report)          15.2 ps    29.2 ps
port register spread, SS                4.6 ps     17.8 ps
port register spread, TT                4.6 ps     12.8 ps
port register spread, FF                5.0 ps     11.5 ps
worst clock-pin slew, TT                32.5 ps    34.8 ps
worst register clock-pin slew, SS       46.8 ps    51.0 ps
clock pins over 60 ps at SS             0          0
clock skew, sign-off                    16.7 ps    35.1 ps
======================================  =========  =========

The port register spread that the sign-off command records is the worst of
the three corners. For 1.1 that is FF (5.0 ps), so runs 23 and 25 and the
1.2 release notes compared the 1.1 FF figure with 1.2's TT and SS figures.
Corner for corner the spread grew from 4.6 to 17.8 ps at SS and from 4.6 to
12.8 ps at TT. The slew at SS of every clock pin comes from a small script
of the measurement (``clock_pin_slew.tcl``), which was not part of the flow
at the time of the run. The sign-off command does not say which corner its
clock skew figure takes.

Not checked
-----------

The sign-off was not run on the trial layouts, only the stages' own checks,
the flow's timing at SS and FF and the clock comparison at TT. Clock latency
at SS and FF was not traced. No narrower protection of the M2 and M3 stubs
was tried. The crossing figures come from two scratch contexts and two clock
nets of the ECO. The 1.1 layout was not compared byte for byte
with an earlier build, because no hash of it was recorded.
