# Robin-BTB

Robin-BTB is the fetch-block branch target buffer of one core: two lookup
ports that predict where each fetch block ends and where fetch goes next, two
update ports that learn from resolved branches, four banks of 256 sets and
four ways held in 20 SRAM macros, and configuration packets on the update
channel. It is one flat block, `btb`, in ASAP7 at 1.1 GHz with full scan in
eight chains and 49 spare modules for changes in metal. The specification is
[doc/plan.rst](doc/plan.rst), the ports and their rules are in
[doc/interface.rst](doc/interface.rst), the integration notes are in
[doc/integration.rst](doc/integration.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

![Placed cells of the 1.4 base by unit, with the spare cells in green, the macros and the pin groups, run 36](runs/img/36_btb_units.png)

`make units-picture` draws the picture above from any final DEF. The routed
layout of the 1.4 base is [runs/img/36_btb.png](runs/img/36_btb.png), and
those of earlier releases are in [runs/img/](runs/img/).

## Release 1.4

Release 1.4 is commit a96f313, which run 36 signed off. It holds three
revisions of one base layout on the RTL, outline, macros, pins, chain count
and spare gates of release 1.3:

- `btb`, the base, a new base revision whose `scan_en` tree is rooted at a
  buffer of its own at the port and held whole through every later stage,
  on a clock tree that the new placement gave (runs 35 and 36);
- `btb_eco`, which moves the update buses 60 um east and tightens their
  budgets, built again by its script on the 1.4 base;
- `btb_meco`, which lets the enable packet turn each lookup port off, made
  in metal alone on the base's spare cells, now clean on its first attempt.

Both ECO stages route their changed nets while blockages fill the free
tracks beside each clock wire on M2 to M7 and over and under it two layers
away, and both keep the flow's hold figure for +5.4 ps at sign-off. Three
own checks compare each ECO revision's clock with the base: the clock
cells, nets, wires and vias word for word, every clock pin's move against
the revision's budget (1.0 ps for `btb_eco`, 0.5 ps for `btb_meco`), and the
geometry of the changed wires near the clock wires.

Run 36 ran `make signoff SIGNOFF_ARGS=--record` in a clean checkout of
beb00d9 that was brought to a96f313 (the committed views) before the run,
with every stage's inputs unchanged:

    SIGNOFF PASS btb: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS btb_eco: 30 passed; not applicable: antenna, levels, faults, record

Its run of `btb_meco` was killed by the out-of-memory killer, because a CI
ran beside it, and was run again alone in the same checkout:

    SIGNOFF PASS btb_meco: 30 passed; not applicable: antenna, levels, faults, record

Of the own checks 43 passed, the geometric checks of both ECO revisions are
open with their rows in signoff/pending, and the bad case of the metal-only
equivalence proof failed, because that proof had no answer in 1,200 s with
the patched synthesis' stages alone. Commit 851b1c3 gives it the base's
stages as well, and the check then passed in the same checkout (run 36).
`make signoff` therefore exited with a failing status in run 36, and with
signoff/pending holding two rows it prints `make signoff: OPEN`.

With that record committed (commit 3e10603), `make release` in the same
checkout gave, with the release bars and every recorded figure within the
command's band of the record:

    SIGNOFF PASS btb: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS btb_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS btb_meco: 31 passed; not applicable: antenna, levels, faults

signoff/pending holds the two rows of the geometric clock checks, so the
design is signed off by the sign-off command with the release bars, while
two own checks stay open.

CI passed on commit 851b1c3 in 29 minutes 51 seconds beside the sign-off
run, and alone on commit 0d5b8a2 in 21 minutes 37 seconds (run 30). Later
commits change documents, run records and pictures only.

What release 1.4 holds, and what was not run, is in
[doc/release.rst](doc/release.rst), and the record of run 36 is
[runs/36_release.rst](runs/36_release.rst). Releases 1.0 (commit 9aba22b),
1.1 (commit 6b1b88e), 1.2 (commit fd09276) and 1.3 (commit 2eaf599) stay
buildable from their commits.

## Targets and results

Every figure comes from run 36 (commit a96f313) unless its row names
another run; the runs are recorded in [runs/](runs/). The figures are those
of the base unless the row names a revision. Release 1.1 was built again
from its commit for the clock figures (run 26).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock, func mode | 909.09 ps at SS, 0.63 V, 100 C, 5% OCV, hold also at FF; 1.4: setup at least +70 ps, hold at least +5.4 ps | setup +81.3 ps at SS, hold +5.7 ps at FF (worst of both modes) | 36 | met |
| Clock, shift mode | 10 ns | setup +5.16 ns, hold +5.7 ps | 36 | met |
| Lookup latency | at most 5 cycles | response at n+4, taken at n+5, asserted on every response | 36 (bench) | met |
| Sustained lookup rate | one per port per cycle (100%) | 100.0 | 36 (bench test=workload) | met |
| Sustained update rate | one per bank per two cycles (100%) | 100.0 | 36 (bench test=workload) | met |
| Cells | ceiling 90,000 after the correction at RTL freeze; hold cells at most 2,900 | 44,343 synthesized, 54,159 placed (53,889 in 1.3), 2,530 of them hold cells (2,616) and 686 spare cells | 36 | met, BANKS = 4 |
| Spare cells | every placed cell within 25 um of a spare module's gates | 49 modules of 14 cells; every cell within 25 um of a module's gates and 109.1 um of a spare flop (bound 136 um) | 36 (`make spare-reach`) | met |
| Spare flops | within 15 um of an ungated register, no clock buffer for spare flops alone, one free site each side | farthest 11.5 um; no such buffer; every flop padded | 36 (`make test-floorplan-final`) | met |
| `scan_en` tree | kept whole after the tree step, both ECO stages included | 427 buffers, 0 differences from the tree that placement built, every SE pin on it | 36 (`make test-floorplan-final`, each stage's check) | met |
| Cell area | | 8,057.3 um2 (8,061.4 um2 in 1.3) | 36 | met |
| SLVT share | at most 25% of cells | 3.49% | 36 (`make vt-share`) | met |
| Outline | about 2:1, starting utilization 62%; die at most 39,941 um2 | die 281.232 x 142.02 um (39,941 um2), unchanged; placed 65.0% | 36 | met, frozen |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M9 | 36 | met |
| Power | at most 145.96 mW (1.1 plus 1%) | 144.89 mW at TT on test=workload, an estimate (145.21 mW in 1.3) | 36 | met |
| Static IR drop | 2.5% per rail; no worse than 1.3 | VDD 1.083%, VSS 1.024% (1.3: 1.084%, 1.021%) | 36 | met |
| Tree skew | 1.3's 16.5 ps at TT plus noise | 17.9 ps, registers 215.7 to 233.6 ps | 36 (`make clock-report`) | 1.4 ps over 1.3 |
| Port registers | within 30 ps of the mean arrival; 1.3's 5.3 ps at SS plus noise | 6.7 ps at SS, 7.0 ps at FF | 36 | 1.4 ps over 1.3 |
| Clock-pin slew | 60 ps; 1.3's 32.7 ps at TT plus noise, every pin under 60 ps at SS | 34.9 ps at TT; worst 46.5 ps at SS | 36 (`make clock-pin-slew`) | 2.2 ps over 1.3 at TT |
| Sign-off clock skew | no worse than 1.1's 16.7 ps, or the trace and the spread recorded | 20.4 ps (18.1 ps in 1.3); the 1.3 figure traced to registers placed far from their clock gate, and repeated routes of one tree spread by 0.5 ps | 36, 32 | missed, trace and spread recorded |
| Scan | eight chains, balanced within one flop, ends near the north edge | 1,057 flops each, 98 spare flops among them; every chain shifts its pattern | 36 (`make scan-shift`, `make test-floorplan-final`) | met |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits; worst data slew at most 1.2's 0.2235 ns plus noise | worst slew 0.2164 ns at SS (0.3069 ns in 1.3); every port buffered | 36 | met |
| DRC, LVS | no class beyond a stock block's | no judged marker; every pin traced | 36 | met |
| Equivalence | final netlist equal to the RTL | proved for the synthesized, final and both ECO netlists; the rtl check of the base proved all 8,389 register next states; `btb_meco` against the patched RTL | 36 | met |
| Mutants | 85% of all mutants, 70% of the control mutants | 30 of 30 and 17 of 20; survivors 95 and 106 differ with `scan_en` high; none of 95, 99, 106 decided with it low, by the open tools on the queue with its neighbours either | 36, 29, 31 | met; survivors listed |
| Coverage | 90% lines and branches | 100% lines, 99.67% branches | 36 | met |
| ECO revision `btb_eco` | update pins about 60 um east, update 500 ps, prediction 455 ps, no clock cell, net, wire or via changed, under 3% of cells changed, equivalent to the RTL; setup at least +45 ps, hold at least +5.4 ps; every clock pin within 1.0 ps, no changed wire near a clock wire but at its own pin | SIGNOFF PASS (30 checks); frozen ports, clock tree, logic, pin order and outline unchanged; 4 cells added, 2 resized (0.01%); setup +49.3 ps, hold +5.7 ps; clock structure unchanged; worst clock pin +0.331 ps; 221 pieces of changed wire near clock wires | 36 | met but for the geometric check, open in signoff/pending |
| Metal-only revision `btb_meco` | SIGNOFF PASS; no cell added, removed, moved or resized; every clock pin within 0.5 ps, no changed wire near a clock wire but at its own pin; first attempt routes clean; equivalent to the patched RTL | SIGNOFF PASS (30 checks); 18 spare cells used, 16 nets created, 31 nets changed, 46 of 709 freed neighbours moved; frozen ports, pins, pin order, outline, clock tree, placement, base layers, M8, M9, V7 and V8 unchanged; cells added, removed, moved, resized 0; setup +54.4 ps, hold +5.7 ps; clock structure unchanged; worst clock pin +0.233 ps; routed clean on its first attempt; rtl check 8,332 of 8,332 against the patched RTL; 249 pieces of changed wire near clock wires | 36 | met but for the geometric check, open in signoff/pending |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC for each revision | all built for the three revisions; LEF and Liberty committed and equal to a rebuild | 36 | met |
| CI | at most 25 minutes alone on a clean checkout | 21 minutes 37 seconds alone (commit 0d5b8a2); 29 minutes 51 seconds beside a sign-off (851b1c3) | 30, 36 | met |

## What is closed and what is open

Closed: the specification and review table, the reference model, the RTL
(frozen at commit bc409fd) and its testbench, the unit benches, mutants and
coverage, the four-state runs after reset, the flow from synthesis to GDS
with the spare modules, the spare flops in the tree and the `scan_en` tree
kept whole, the ECO revision, the metal-only revision with its patches,
patch finder and stage, the ECO routes beside the clock, the clock
structure and clock pin checks of both ECO revisions, the own checks'
judge, the hand-off views of the three revisions, the scan shift, the
equivalence proofs, and sign-off of the three revisions (run 36).

Open, and known weaknesses:
- The geometric clock checks of both ECO revisions fail and stand in
  signoff/pending: 221 pieces of changed wire in `btb_eco` and 249 in
  `btb_meco` lie near clock wires, most shorter than 0.1 um, beside clock
  wires on M2 to M4 in the room that the guard keeps at line ends, the rest
  along clock wires two layers away inside the pin windows. Three guards
  were tried (runs 34 and 35). The clock pins stay within their budgets.
- Sign-off clock skew is 20.4 ps, against 16.7 ps in 1.1 and 18.1 ps in
  1.3; the tree skew at TT (17.9 ps), the port register spread (6.7 ps at
  SS) and the clock-pin slew at TT (34.9 ps) are 1.4 to 2.2 ps over 1.3's.
  With the `scan_en` root at its port the placement changed and the tree
  builder gave a tree of 540 buffers instead of 784. A bound of 15 ps gave
  a better tree (16.7 ps at TT) but a metal-only patch that missed setup by
  0.7 ps (run 35). The 1.3 skew was traced to registers placed far from
  their clock gate, and repeated routes of one tree spread by 0.5 ps (run
  32).
- `make signoff` failed in run 36 on the bad case of the metal-only
  equivalence proof, which then had no answer in 1,200 s; the check passed
  in the same checkout after commit 851b1c3. The `btb_meco` sign-off of run
  36 was killed by the out-of-memory killer beside a CI and was run again
  alone.
- signoff/pending holds two rows (the geometric checks), so `make signoff`
  prints `make signoff: OPEN`, and by the project's rule the design is
  signed off only when both rows are gone.
- The spare flops of the modules in the macro area lie up to 109 um from
  their gates, because every register there is gated.
- Mutants 95 and 106 differ from the RTL when `scan_en` opens the queue's
  gates in functional operation; their tests follow when the testbench lock
  is next brought forward. With `scan_en` low none of the three survivors
  was decided, by the equivalence flow (run 29) or by the open tools on the
  queue with its banks and configuration unit (run 31).
- The equivalence proof of `btb_meco` against the patched RTL starts from a
  reset.
- The SRAMs have typical timing views only, so paths through them, the
  power and the drop are estimates. The DRC deck ran on 87 of the die's 435
  windows.

## Building and testing

The test command, which CI runs from a clean checkout:

    make test

It runs the sign-off command on the RTL and testbench (lock, design, bench,
coverage and mutants), the unit benches and the two-bank testbench, the
four-state runs after reset at both bank counts with a lost-reset case that
must fail, synthesis, floorplan and placement at full size, the check of the
placed design against the floorplan and scan targets with bad cases on which
every item must fail, the sign-off command's early check on the placed DEF,
the judge of the own checks on stand-in checks, the flow through detailed
routing to GDS with the sign-off command's placement, macro, grid, routing,
parasitics and slack checks, the ECO revision and the metal-only revision on
that layout with the same checks and their frozen checks, two patches that
the metal-only stage must refuse, and the equivalence proofs of the
synthesized, final, ECO and metal-only netlists with a bad netlist that must
fail. The metal-only netlist is proved against the patched RTL.

The tests run in two chains side by side, so `make test` needs GNU Make 4.4
or later and 12 cores. The sign-off command's runs go one after the other
with SIGNOFF_CORES (8), and the flow, the unit benches, the four-state runs
and the equivalence proofs run beside them with THREADS (4). The first
failure in either chain stops the run, and `make test` then exits with a
failing status. Alone on a clean checkout of commit 0d5b8a2 with an empty
HOME it took 21 minutes 37 seconds (run 30), the sign-off chain being the
longer one.

The release commands, after `make test` in the same checkout:

    make signoff SIGNOFF_CORES=12
    make release SIGNOFF_CORES=12

`make signoff` builds the views of the three revisions, runs the sign-off
command on each (`SIGNOFF_ARGS=--record` also writes runs/signoff.csv) and
the project's own checks beside it: the floorplan check of the final layout
(the `scan_en` tree against the one that placement built included),
scan shift, SLVT share, utilization, the reach of the spare modules' gates
and flops, clock report, clock pin slew, four-state runs, the endpoint and
views checks for each revision, three clock checks of each ECO revision
against the base (clock nets, cells, wires and vias word for word; every
clock pin's move within 1.0 ps for `btb_eco` and 0.5 ps for `btb_meco`, at
the extracted coupling and at twice it; no changed wire near a clock wire
but at its own pins, unless the extraction couples it to the clock net), the
metal-only stage's attempt count, and each check's bad case. `make release`
runs the sign-off command with the release bars on the three revisions; it
compares the figures with runs/signoff.csv, and the command takes no
`--record` with `--release`.

### Own checks and signoff/pending

The own checks are listed in flow/own_checks.tsv, one row each with its key
(the make target), the checks that must finish before it starts, the targets
that its make must take as made, and the pattern of its summary lines.
`make own-checks` makes the layouts and views of the three revisions, then
runs the checks through flow/own_checks.py, three at a time, and keeps each
log in build/btb/own_checks/KEY.log. A bad case runs whatever its
own check gives, and no check runs another check's recipe.

signoff/pending lists what is not met yet. The sign-off command judges the
rows whose key holds a colon. A row whose key has no colon belongs to the own
check of that key, and gives the figure, unit and cause words exactly as the
check's FAIL line prints them after `FAIL`, then `: ` and the cause in words:

    eco-clock-geometry  221 changed wires near clock wires: short pieces of changed M2 to M6 wire beside clock wires ...

A failing check is covered when each FAIL line of its summary has a row of
its key with the same unit and cause words and a figure no larger than the
row's. A check that fails without a figure (a file it cannot read, a crash,
no summary line) is never covered. A covered check is printed as `open:` with
its row. Every other failure is printed as `FAIL:` with the end of its log,
and so is a row that names no check, belongs to a check that passed or
covers no failure.

`make signoff` prints `make signoff: OPEN` with the number of rows while
signoff/pending holds any, and ends with `make signoff: FAIL` or, with no
row, `make signoff: nothing open`. It exits with 0 when the sign-off command
gives SIGNOFF PASS or SIGNOFF OPEN and every failing own check is covered,
and with 2 otherwise. The design is signed off only when signoff/pending
holds no row.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`,
`hold-fix`, `final` (GDS), `units-picture`, `test-floorplan-final`,
`test-scan-enable-tree`, `own-checks`, `test-own-checks-bad` (the judge
on stand-in checks),
`check-endpoints`, `clock-report`, `clock-pin-slew` (every clock pin's
slew at SS), `scan-shift`, `vt-share`, `utilization`,
`spare-reach`, `test-spare-reach`, `eco-budget-trial`, `views`, `check-views`, `update-views` (copies the LEF
and Liberty views into views/), and for the ECO revision `eco`,
`eco-picture`, `eco-signoff`, `test-eco`, `eco-equiv`, `eco-views`,
`eco-check-views`, `eco-update-views`, `eco-scan-shift`, `eco-vt-share`,
`eco-utilization`, `eco-clock-report`, `eco-clock-structure`,
`eco-clock-pins`, `eco-clock-geometry` and their bad cases
`test-clock-structure`, `test-clock-pins`, `test-clock-pins-coupling`, `test-clock-geometry` and
`test-clock-geometry-spef`. For the metal-only revision
`btb_meco`, `meco-src` patches copies of the RTL, model and testbench into
build/btb_meco/src, `meco-synth` synthesizes the patched RTL, `meco-bench`
runs the patched testbench on it, `meco-patch` compares the base's final
netlist with the patched one and writes the patch, and `meco`,
`test-meco-bad`, `test-meco-src-bad`, `test-meco-check-bad`, `meco-signoff`,
`test-meco`, `meco-equiv`, `meco-views`, `meco-check-views`,
`meco-update-views`, `meco-scan-shift`, `meco-vt-share`, `meco-utilization`,
`meco-clock-report`, `meco-clock-structure`, `meco-clock-pins`,
`meco-clock-geometry`, `meco-attempts`, `test-meco-attempts-bad`,
`test-meco-hold-bad` and `meco-trial` (one attempt on a chosen patch) build
and check it. `mutant-equiv` synthesizes the
surviving mutants of the sign-off's mutation check (patches in
tests/mutants) and runs the equivalence check on each from a reset with
`scan_en` low. It fails when a proof gives no answer.
`test-mutant-equiv-bad` does the same for mutant 103, which the testbench
catches, and passes only when that run ends in a difference.
`mutant-proof` proves the survivors on the RTL with the open tools, with
the update queue's banks and configuration unit around it, and fails on any
case that gives no answer. `test-mutant-proof-bad` runs its miter on mutant
103 and passes only when the miter fails.

The project needs the sign-off command `signoff` (the project's sign-off:
only its SIGNOFF PASS is signed off), Verilator, Yosys, OpenROAD, OpenSTA,
KLayout and ImageMagick with the ASAP7 platform of OpenROAD-flow-scripts,
and the team's synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions.

## Layout of the repository

| Folder | Holds |
|---|---|
| rtl/ | the RTL, one module per file |
| model/, tb/ | reference model and top-level testbench; tb/cells holds the project's simulation models of the SRAMs, which can plant a parity error, and of the clock gate |
| eco/ | patches of the RTL, model and testbench for the metal-only revision, and their make include |
| tests/ | unit benches, scan shift, bench scripts, test cases, and the surviving mutants as patches of the RTL |
| constraints/ | SDC for the func and shift modes, and the ECO's functional mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, final, ECO, metal-only ECO, views and check scripts |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configurations, the locked limits and the ECO's own limits |
| doc/ | specification, interface, review table, integration notes, release notes |
| runs/ | run table, records, layout pictures, and the scripts that made the figures of run 26 |
| views/ | the committed LEF and Liberty views of the three revisions, generated by `make views`, `make eco-views` and `make meco-views`, and their guide and checks |
