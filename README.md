# Robin-BTB

Robin-BTB is the fetch-block branch target buffer of one core: two lookup
ports that predict where each fetch block ends and where fetch goes next, two
update ports that learn from resolved branches, four banks of 256 sets and
four ways held in 20 SRAM macros, and configuration packets on the update
channel. It is one flat block, `btb`, in ASAP7, with one layout signed off in
two speed grades, 1.1 GHz and 1.2 GHz, full scan in eight chains and 52
spare modules for changes in metal. The specification is
[doc/plan.rst](doc/plan.rst), the ports and their rules are in
[doc/interface.rst](doc/interface.rst), the integration notes are in
[doc/integration.rst](doc/integration.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

![Placed cells of the 1.6 base by unit, with the spare cells in green, the macros and the pin groups, run 42](runs/img/43_btb_units.png)

`make units-picture` draws the picture above from any final DEF. The routed
layout of the 1.6 base is [runs/img/43_btb.png](runs/img/43_btb.png), and
those of earlier releases are in [runs/img/](runs/img/).

## Release 1.6

Release 1.6 is commit 6478a92, which run 43 signed off. It mends two
faults of the RTL: four busy banks took 1.78 updates a cycle in any bank
order but that of their engines (the ready sum now counts an entry that a
write frees as free at that edge), and with ways disabled the victim kept to
the lowest enabled way and a split could write its tail over its head (the
victim is now the PLRU victim among the enabled ways). The base is built
again from synthesis on the mended RTL, with the outline, macros, pins,
chains and constraints of release 1.5, and so are both ECO revisions:

- `btb` and `btb_1200`, the base;
- `btb_eco` and `btb_eco_1200`, which move the update buses 60 um east and
  take the I/O revision's budgets, repaired against the 1.2 GHz constraints;
- `btb_meco` and `btb_meco_1200`, which let the enable packet turn each
  lookup port off in metal alone, with the stage timed at 1.2 GHz.

One set of constraint files serves both grades. The functional constraints
take the period from `BTB_PERIOD`, which the Makefile sets to 833.33 ps for
the flow and each sign-off configuration sets in its mode's vars. The port
budgets keep their figures in ps at both grades. The hand-off views hold a
stand-alone SDC for each grade (`btb_func.sdc` and `btb_func_1200.sdc`).

Run 43 ran `make signoff SIGNOFF_ARGS=--record` in a clean checkout of
commit 6478a92 with an empty HOME, on the layouts and views built in that
checkout, which equalled the committed views (the record gives the commits
that built them; only the equivalence proofs of the main build folder ran
beside it, on two threads):

    SIGNOFF PASS btb: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS btb_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS btb_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS btb_eco_1200: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS btb_meco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS btb_meco_1200: 30 passed; not applicable: antenna, levels, faults, record

All three revisions are signed off at both grades. Of the own checks 47
passed and the geometric clock checks of both ECO revisions are open with
their rows in signoff/pending, so `make signoff` printed `make signoff:
OPEN, rows in signoff/pending: 2` and exited with 0. The record of run 43
is committed. `make release` was not run on release 1.6.

What release 1.6 holds, and what was not run, is in
[doc/release.rst](doc/release.rst), and the records of runs 42 and 43 are
[runs/42_base_1.6.rst](runs/42_base_1.6.rst) and
[runs/43_release.rst](runs/43_release.rst). Releases 1.0 (commit 9aba22b),
1.1 (commit 6b1b88e), 1.2 (commit fd09276), 1.3 (commit 2eaf599), 1.4
(commit a96f313) and 1.5 (commit 8ae4f0d) stay buildable from their
commits. The clock gate copies of run 39 (`flow/gate_copies.tcl`, which ran
at commit 6c9af69 and is switched off by `gate_copies` in flow/config.tcl
since commit fa714ea) and the scripts of runs 26, 32 and 39 in runs/scripts
stay in the tree outside the build and CI. No ECO script or patch of
release 1.5 was dropped.

## Targets and results

Every figure comes from run 43 (commit 6478a92, the layouts of run 42)
unless its row names another run; the runs are recorded in [runs/](runs/).
The figures are those of the base unless the row names a revision, and a
figure that does not depend on the grade stands in both columns.

| Target | Specification | 1.1 GHz | 1.2 GHz | Run | State |
|---|---|---|---|---|---|
| Clock, func mode | 909.09 or 833.33 ps at SS, 0.63 V, 100 C, 5% OCV, hold also at FF; setup at 1.2 GHz at least +10 ps, hold at least +5.4 ps in every revision | setup +136.2 ps, hold +7.7 ps | setup +60.5 ps, hold +7.7 ps | 43 | met |
| Clock, shift mode | 10 ns at both grades | setup +5.13 ns, hold +7.7 ps | the same | 43 | met |
| Port budgets | in ps at both grades (364, 409, reset 227.3, scan pins 363.7 ps); the base positive under the I/O revision's budgets | met | met; under the I/O budgets every port group positive in the flow, lowest +62.7 ps (update inputs of port 1) | 43, 42 | met |
| Lookup latency, rates | at most 5 cycles; one lookup per port per cycle, one update per bank per two cycles | n+4, 100.0%, 100.0%, with the update window taking the banks in a new random order in every group of four (release 1.5's RTL: 89.2%) | the bench at 0.83333 ns: the same | 43, 42 | met |
| Cells | ceiling 90,000; hold cells at most 2,900 | 44,776 synthesized, 54,773 placed, 2,822 hold cells | the same layout | 43 | met |
| Spare cells | every placed cell within 25 um of a module's gates | 52 modules; farthest cell 21.9 um | the same | 43 (`make spare-reach`) | met |
| Spare flops | within 15 um of an ungated register, no clock buffer for spare flops alone | farthest 10.5 um; the tree step hung the spare flops of 1 such buffer on register leaves | the same | 43 (`make test-floorplan-final`), 42 | met |
| `scan_en` tree | kept whole from placement on | 447 buffers, 0 changed | the same | 43 | met |
| SLVT share | at most 25% | 10.47% | the same | 43 (`make vt-share`) | met |
| Outline | die at most 39,941 um2, unchanged | 281.232 x 142.02 um, placed 65.2% | the same | 43 | met, frozen |
| Power at TT on the workload | at most 152.1 mW at 1.1 GHz; reported at 1.2 GHz | 145.08 mW (1.5: 145.19) | 158.17 mW | 43 | met |
| Static IR drop | under 2.5% per rail | 1.067%, 0.949% | 1.163%, 1.035% | 43 | met |
| Worst data slew | at most 1.2's 0.2235 ns | 0.2117 ns at SS, the data pin of `u_bank[0].d_tag[18]` | the same | 43 | met |
| Clock-tree pin slew | every pin under 60 ps at SS | register, gate and SRAM clock pins at most 55.8 ps at SS; tree pins at most 46.7 ps at TT, not measured at SS | the same | 43 (`make clock-pin-slew`, `make clock-report`) | met for the pins measured |
| Sign-off clock skew, tree skew, port registers | reported beside 1.4's with the trace of the worst pair | 21.91 ps at SS (1.5: 16.24 ps at TT; 1.4: 20.4), clock report 23.4 ps at TT (1.5: 16.7), port registers 8.11 ps (1.5: 5.68); the late end is the control registers of a queue entry behind a branch of delay buffers, traced | the same | 43 | reported |
| Scan | eight chains, balanced, ends near the north edge | 1,057 and 1,058 flops; every chain shifts | the same | 43 | met |
| DRC, LVS | no class beyond a stock block's | no judged marker; every pin traced | the same | 43 | met |
| Equivalence | final netlist equal to the RTL | proved for the synthesized, final and both ECO netlists; rtl check 8,394 of 8,395 register next states proved, 1 (`u_queue.update0_ready`) on random runs | the same | 43 | met |
| Mutants, coverage | 85% and 70%; 90% lines and branches | 30 of 30, 17 of 20; 100% lines, 99.68% branches | the same | 43 | met |
| `btb_eco` | SIGNOFF PASS at both grades; no clock change; under 3% of cells changed; every clock pin within 1.0 ps; setup at 1.2 GHz at least +10 ps | SIGNOFF PASS; setup +122.5 ps; 188 resized (0.34%); clock structure unchanged; worst pin 0.543 ps, 0.744 ps at twice the coupling | SIGNOFF PASS; setup +46.8 ps | 43, 42 | met; geometric check open |
| `btb_meco` | SIGNOFF PASS at 1.1 GHz, at 1.2 GHz or listed; no cell changed; every clock pin within 0.5 ps; first attempt clean | SIGNOFF PASS; setup +95.9 ps; 0 cells changed, 15 spare cells used; first attempt clean; worst pin 0.130 ps, 0.257 ps at twice the coupling; worst data slew 0.2389 ns at a used spare `AND2` | SIGNOFF PASS; setup +20.2 ps | 43, 42 | met; geometric check open |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC for each revision | all built; LEF and Liberty committed and equal to a rebuild | `btb_func_1200.sdc` beside `btb_func.sdc` | 43 | met |
| CI | at most 25 minutes alone on a clean checkout | `.ci/run` alone on a clean checkout of commit 2cf596d with an empty HOME: exit 0 after 2,418 s (40 minutes 18 seconds); release 1.5's last commit took 1,591 s in CI | | `.ci/run` on 2cf596d | missed |

## What is closed and what is open

Closed: the specification and review table, the reference model, the RTL
with the two mends of release 1.6 and its testbench, the unit benches,
mutants and coverage, the four-state runs after reset, the flow from
synthesis to GDS at 1.2 GHz with the spare modules, the spare flops in the
tree and the `scan_en` tree kept whole, the two grades' constraints and
configurations, the ECO revision at both grades, the metal-only patches,
patch finder and stage at both grades, the ECO routes beside the clock, the
clock structure and clock pin checks of both ECO revisions at one and twice
the coupling, the own checks' judge, the hand-off views of the three
revisions with an SDC for each grade, the scan shift, the equivalence
proofs, and sign-off of `btb`, `btb_1200`, `btb_eco`, `btb_eco_1200`, `btb_meco` and
`btb_meco_1200` (run 43).

Open, and known weaknesses:
- The geometric clock checks of both ECO revisions stay open in
  signoff/pending: 381 pieces in `btb_eco` and 242 in `btb_meco` are not
  found as coupling in the extraction, which gives no capacitance to wires
  two layers away from a clock wire or with another wire between (runs 40
  and 42). Every clock pin stays within its budget at one and at twice the
  coupling.
- The sign-off skew grew to 21.91 ps at SS (release 1.5: 16.24 ps at TT),
  and the clock report's tree spread to 23.4 ps at TT: the tree builder
  reached the clock gates of some queue entries through branches of small
  delay buffers (run 43, skew trace). Setup and hold include it.
- Hold cells are 2,822 against the ceiling of 2,900 (release 1.5: 2,562).
- The rtl check proved 8,394 of 8,395 register next states of the base and
  covered the update ready register, whose logic release 1.6 changed, by
  random runs.
- `make release` was not run on release 1.6. `.ci/run` alone on a clean
  checkout of commit 2cf596d passed in 2,418 s (40 minutes 18 seconds), over
  the target of 25 minutes; the CI run of release 1.5's last commit took
  1,591 s. The cause of the difference was not traced.
- signoff/pending holds two rows, so `make signoff` prints `make signoff:
  OPEN`, and the design is signed off only when they are gone.
- The spare flops of the modules in the macro area lie far from their
  gates, because every register there is gated, and a placed cell can lie
  108.3 um from the nearest spare flop. Mutants 95 and 106 differ only with `scan_en` high, and none of 95,
  99 and 106 is decided with it low (runs 29 and 31, on release 1.3's RTL of
  the update queue). The equivalence proof of `btb_meco` starts from a
  reset.
- The SRAMs have typical timing views only, so paths through them, the
  power and the drop are estimates. The DRC deck ran on 87 of the die's 435
  windows.
- No locked limit was found to misstate the requirements.

## Building and testing

The test command, which CI runs from a clean checkout:

    make test

It runs the sign-off command on the RTL and testbench (lock, design, bench,
coverage and mutants, and lock, design and bench of `btb_1200` at the
1.2 GHz period), the unit benches and the two-bank testbench, the four-state
runs after reset at both bank counts with a lost-reset case that must fail,
synthesis, floorplan and placement at full size, the check of the placed
design against the floorplan and scan targets with bad cases on which every
item must fail, the sign-off command's early check on the placed DEF at both
grades, the judge of the own checks on stand-in checks, the flow through
detailed routing to GDS with the sign-off command's placement, macro, grid,
routing, parasitics and slack checks at 1.2 GHz, the ECO and metal-only
revisions with the same checks at 1.2 GHz, both with their frozen checks and
the early check of their 1.2 GHz configurations, the metal-only revision's design and bench at 1.2 GHz, two
patches that the metal-only stage must refuse, and the equivalence proofs of
the synthesized, final, ECO and metal-only netlists with a bad netlist that
must fail. The metal-only netlist is proved against the patched RTL.

The tests run in two chains side by side, so `make test` needs GNU Make 4.4
or later and 12 cores. The sign-off command's runs go one after the other
with SIGNOFF_CORES (8), and the flow, the unit benches, the four-state runs
and the equivalence proofs run beside them with THREADS (4). The first
failure in either chain stops the run, and `make test` then exits with a
failing status. Alone on a clean checkout of commit 0d5b8a2 with an empty
HOME it took 21 minutes 37 seconds (run 30), the sign-off chain being the
longer one. The CI run of commit f6f676a, with the steps that release 1.5 added
for the 1.2 GHz grade, took 1,591 s (26 minutes 31 seconds), over the
target of 25 minutes.

The release commands, after `make test` in the same checkout:

    make signoff SIGNOFF_CORES=12
    make release SIGNOFF_CORES=12

`make signoff` builds the views of the three revisions, runs the sign-off
command on the six configurations, each revision at 1.1 and at 1.2 GHz
(`SIGNOFF_ARGS=--record` also writes runs/signoff.csv), and the project's
own checks beside it: the floorplan check of the final layout
(the `scan_en` tree against the one that placement built included),
scan shift, SLVT share, utilization, the reach of the spare modules' gates
and flops, clock report, clock pin slew, four-state runs, the endpoint and
views checks for each revision (the stand-alone SDC of each grade
included), three clock checks of each ECO revision
against the base (clock nets, cells, wires and vias word for word; every
clock pin's move within 1.0 ps for `btb_eco` and 0.5 ps for `btb_meco`, at
the extracted coupling and at twice it; no changed wire near a clock wire
but at its own pins, unless the extraction couples it to the clock net), the
metal-only stage's attempt count, and each check's bad case. `make release`
runs the sign-off command with the release bars on the six configurations;
it compares the figures with runs/signoff.csv, and the command takes no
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
`test-meco-hold-bad`, `test-meco-slew-bad` and `meco-trial` (one attempt on a chosen patch) build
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
| constraints/ | SDC for the func and shift modes, and the ECO's functional mode; the period of the func mode comes from `BTB_PERIOD` |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, final, ECO, metal-only ECO, views and check scripts |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configurations of both grades, their shared parts in signoff/parts, the locked limits of both grades and the ECO's own limits |
| doc/ | specification, interface, review table, integration notes, release notes |
| runs/ | run table, records, layout pictures, and the scripts that made the figures of runs 26, 32 and 39 |
| views/ | the committed LEF and Liberty views of the three revisions, generated by `make views`, `make eco-views` and `make meco-views`, and their guide and checks |
