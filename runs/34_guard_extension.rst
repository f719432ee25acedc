Run 34: clock guard on M2 and M3 and over clock wires two layers away
=====================================================================

The 1.3 guard blocked free track beside clock wires on M4 to M7 only. In
the I/O revision of 1.3 the clock pins still moved by up to +0.613 ps, in
part through changed M2 wires beside the clock's pin stubs (run 26). The
guard now also blocks M2 and M3 within the extraction's coupling reach of a
clock wire (0.180 and 0.144 um), except in a window around each changed
net's own pins, and blocks the M4 to M7 track directly over or under a
clock wire two layers away. The specification, section ECO routes beside
the clock, gives the rules.

Both ECO stages ran on copies of the 1.3 base (the ``btb`` synthesis to
final folders and the metal-only patch of release 1.3), with ``make -o``
on the base's final DEF and the patch, ``THREADS=4``, and the clock
reports with ``make eco-clock-report`` and ``make meco-clock-report``. The
1.3 figures come from the release build of run 28, measured in the same
way.

Cause and fixes
---------------

The first version left the pin window 0.108 um along M3. The I/O stage
routed clean with it, but the metal-only stage, on its first attempt, kept
a short on M4 that no spare cell was near::

    Violations left: 2 Lef58EolKeepOut on M2, 1 Lef58SpacingEndOfLine on M2, 1 Short on M2, 1 Short on M4.
      1 at ( 206.72 18.05 ) - ( 206.81 18.07 ): an obstruction takes the tracks

``net7548`` feeds the D pin of ``u_port0.l1_status[0]``, which lies under
the M4 trunk of ``clknet_leaf_2__009949_``. Every M4 track within 0.288 um
of the trunk was blocked and the M3 window ended before them, so the net
could not leave its pin. The window now reaches 0.384 um along M3, past the
trunk's blockages and two M4 pitches more. That attempt then left only the
four M2 violations at ``spare_24`` that 1.3's first attempt left as well.

The second version still took each memory's whole outline as held on every
guarded layer, although the memories obstruct only M1 to M4. In the
metal-only revision ``net4255`` then ran 9.1 um on M6 at 0.160 um from
``clknet_2_0_0__009939_``, on the track along the south edge of
``u_bank[1].u_way[3]``. The guard now takes the memories' obstruction and
pin shapes, as it does the cells' on M2 and M3. With that, the I/O
revision's DEF did not change, and the M6 run of the metal-only revision
was gone.

Results
-------

Changed wires are the routed segments of nets that differ from the base,
less the stretches that the same net had on the same track in the base.
Wire and vias are summed over the 176 routed update nets and the 39
changed nets of the metal-only revision. Clock pin moves are against the
base's clock report at TT. The geometric check of changed wires, in its
first version and with a window of 0.27 um around a net's own pins, was run
on both builds::

    clock geometry: FAIL 1018 changed wires near clock wires      (btb_eco, 1.3)
    clock geometry: FAIL 267 changed wires near clock wires       (btb_eco, run 34)
    clock geometry: FAIL 417 changed wires near clock wires       (btb_meco, 1.3)
    clock geometry: FAIL 148 changed wires near clock wires       (btb_meco, run 34)

===============================  =====================  =====================
Figure                           ``btb_eco``: 1.3, 34   ``btb_meco``: 1.3, 34
===============================  =====================  =====================
blockages                        97,792, 249,048        97,845, 248,964
router violations, first pass    167, 231               83, 145
router violations, final         0, 0                   0, 0 (second attempt)
global route overflow, first     64, 78                 none, none
changed nets' wire               12,572.9, 12,598.6 um  1,624.8, 1,613.7 um
changed nets' vias               5,254, 5,302           1,573, 1,448
setup at SS, flow                +46.0, +48.6 ps        +48.3, +29.3 ps
latest clock pin move            +0.613, +0.429 ps      +0.274, +0.071 ps
earliest clock pin move          -0.012, -0.003 ps      -0.035, -0.104 ps
clock pins over 0.29 ps          214, 108               0, 0
clock pins over 0.5 ps           54, 0                  0, 0
geometric check, run beside      133.5, 17.9 um         88.0, 11.8 um
or along clock wires
===============================  =====================  =====================

The blockages of run 34 on the I/O stage's first route were M2 51,964,
M3 87,960, M4 54,135, M5 29,265, M6 16,061 and M7 9,663. The global route
cleared its overflow by rerouting in both builds. Against the unblocked
control of run 27 (12,400.8 um and 4,886 vias) the update nets now take
1.6% more wire and 8.5% more vias, where the 1.3 guard took 1.4% and 7.5%.
The metal-only nets use less wire and fewer vias than in 1.3.

The worst late pin of ``btb_eco`` is now ``u_queue.port1_target[30]``
(+0.429 ps), and the ``predict_addr`` registers of the response buffer,
which moved up to +0.613 ps in 1.3, move up to +0.423 ps. In the I/O
revision 17.9 um of changed wire remain beside or along clock wires. Of
these, 11.8 um lie beside clock wires on M2 and M3, in 189 pieces of
0.06 um on average, which fits the line-end room that the blockages keep
around short clock stubs. The changed wires also overlap clock wires on
the next layer at 1,268 places (1,403 in 1.3), which no rule blocks.

The metal-only revision loses 19.0 ps of setup on path ``g14``
(``spare_14_or2``). Its worst path runs from ``u_config.walk_active``
through ``_020704_``, the tapped net of ``_056612_``, which now takes
79.7 um of M6 to the spares where 1.3 spread 124.8 um over M2 to M7. The
stage still passes its own timing checks.

The stages took 138 s (I/O) and 197 s (metal-only) in ``make``, and the
clock reports 176 s (one thread) and 148 s. The guard takes about 20 s for
each call on one thread. The 1.3 build ran beside CI, so its times
(about 208 and 261 s from the file times) do not compare.

Not checked
-----------

Sign-off was not run on either layout, and no unblocked control was built
again. The clock figures are at TT only. The geometric check applies a
0.27 um window, and the guard's window along M3 (0.384 um) is wider, so
a changed M3 wire up to 0.384 um from its pin can fail the check. No
figure separates the pin moves into crossing, stub and window parts. The
setup loss of the metal-only revision was not traced beyond the path
report. The figures of changed wire and of the check come from scratch
scripts beside the build, which were neither committed nor kept, so they
cannot be rebuilt from this repository. Run 35 measures the 1.4 layouts
with the committed checks.
