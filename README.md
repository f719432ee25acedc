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

![Placed cells of the 1.3 base by unit, with the spare cells in green, the macros and the pin groups, run 28](runs/img/28_btb_units.png)

`make units-picture` draws the picture above from any final DEF. The routed
layout of the 1.3 base is [runs/img/28_btb.png](runs/img/28_btb.png), and
those of earlier releases are in [runs/img/](runs/img/).

## Release 1.3

Release 1.3 is commit 2eaf599. It holds three revisions of one base layout
on the RTL, outline, macros, pins, chain count and spare gates of release
1.2:

- `btb`, the base, a new base revision whose spare flops stand beside
  ungated registers and are clocked by the tree builder with them, with
  double spacing on every clock net (runs 27 and 28);
- `btb_eco`, which moves the update buses 60 um east and tightens their
  budgets, built again by its script on the 1.3 base;
- `btb_meco`, which lets the enable packet turn each lookup port off, made
  in metal alone on the base's spare cells.

Both ECO stages route their changed nets while blockages fill the free
tracks within 0.288 um of every clock wire, and the clock comparison of
each with the base checks every clock net and cell word for word and bounds
every clock pin's move by 0.29 ps. The two ECO revisions are separate
changes of the same base, and no revision holds both. In run 28, on clean
checkouts of that commit with an empty HOME, CI passed in 27 minutes 20
seconds beside a whole sign-off, and `make signoff SIGNOFF_ARGS=--record`
gave:

    SIGNOFF PASS btb: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS btb_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS btb_meco: 30 passed; not applicable: antenna, levels, faults, record

`make signoff` exited with status 2, because the own clock comparison of
`btb_eco` with the base failed: 214 clock pins move by more than the 0.29 ps
bound, the worst by +0.613 ps (inside the revision's 1.0 ps target). Every
other own check passed, and every bad case was rejected. The clock
comparison's own bad cases wait for that check, so they ran on their own
afterwards in the same checkout, and were rejected too.

With that record committed (commit 07a0f3c on main, 55e2132 in the
release checkout), `make release` gave, with the release bars and every
recorded figure within 2% of the record:

    SIGNOFF PASS btb: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS btb_eco: 31 passed; not applicable: antenna, levels, faults

Its run of `btb_meco` was killed by the out-of-memory killer while a second
CI ran beside it, and the same command run again on its own in the same
checkout gave:

    SIGNOFF PASS btb_meco: 31 passed; not applicable: antenna, levels, faults

Later commits change only documents, run records, pictures, the mutant
proof targets and `make clock-pin-slew`, none of them an input of the flow;
CI passed on commit 2c0bdb4 in 26 minutes 16 seconds, beside the release
run. The signoff/pending list is empty.

What release 1.3 holds, and what was not run, is in
[doc/release.rst](doc/release.rst), and the record of run 28 is
[runs/28_release.rst](runs/28_release.rst). Releases 1.0 (commit 9aba22b),
1.1 (commit 6b1b88e) and 1.2 (commit fd09276) stay buildable from their
commits.

## Targets and results

Every figure comes from run 28 (commit 2eaf599) unless its row names
another run; the runs are recorded in [runs/](runs/). The figures are those
of the base unless the row names a revision. Release 1.1 was built again
from its commit for the clock figures (run 26).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock, func mode | 909.09 ps at SS, 0.63 V, 100 C, 5% OCV, hold also at FF; 1.3: setup at least +55.5 ps, hold at least +5.4 ps | setup +75.9 ps at SS, hold +5.5 ps at FF (worst of both modes) | 28 | met |
| Clock, shift mode | 10 ns | setup +5.08 ns, hold +5.5 ps | 28 | met |
| Lookup latency | at most 5 cycles | response at n+4, taken at n+5, asserted on every response | 28 (bench) | met |
| Sustained lookup rate | one per port per cycle (100%) | 100.0 | 28 (bench test=workload) | met |
| Sustained update rate | one per bank per two cycles (100%) | 100.0 | 28 (bench test=workload) | met |
| Cells | ceiling 90,000 after the correction at RTL freeze; hold cells at most 2,900 | 44,343 synthesized, 53,889 placed (52,414 in 1.2), 2,616 of them hold cells and 686 spare cells | 27, 28 | met, BANKS = 4 |
| Spare cells | every placed cell within 25 um of a spare module's gates | 49 modules of 14 cells; farthest cell 21.7 um from a module's gates and 109.1 um from a spare flop (bound 136 um) | 28 (`make spare-reach`) | met |
| Spare flops | within 15 um of an ungated register, no clock buffer for spare flops alone, one free site each side | farthest 11.5 um; no such buffer; every flop padded | 28 (`make test-floorplan-final`) | met |
| Cell area | | 8,061.4 um2 (7,886.2 um2 in 1.2) | 28 | met |
| SLVT share | at most 25% of cells | 2.91% | 28 (`make vt-share`) | met |
| Outline | about 2:1, starting utilization 62%; die at most 39,941 um2 | die 281.232 x 142.02 um (39,941 um2), unchanged; placed 65.0% | 28 | met, frozen |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M9 | 28 | met |
| Power | at most 145.96 mW (1.1 plus 1%) | 145.21 mW at TT on test=workload, an estimate; spares 0.14 mW | 28 | met |
| Static IR drop | 2.5% per rail; no worse than 1.2 | VDD 1.084%, VSS 1.021% (1.2: 1.063%, 1.040%) | 28 | met |
| Tree skew | within 2.0 ps of 1.1's 15.2 ps at TT | 16.5 ps, registers 234.2 to 250.7 ps (29.2 ps in 1.2) | 28 (`make clock-report`), 26 | met |
| Port registers | within 30 ps of the mean arrival; within 2.0 ps of 1.1's 4.6 ps at SS | 5.3 ps at SS (17.8 ps in 1.2) | 28, 26 | met |
| Clock-pin slew | 60 ps; within 2 ps of 1.1's 32.5 ps at TT, every pin under 60 ps at SS | 32.7 ps at TT; worst 46.6 ps at SS (1.1: 46.8 ps) | 28, 27 (`make clock-pin-slew`) | met |
| Sign-off clock skew | no worse than 1.1's 16.7 ps | 18.1 ps (35.1 ps in 1.2) | 28, 26 | missed by 1.4 ps |
| Scan | eight chains, balanced within one flop, ends near the north edge | 1,057 flops each, 98 spare flops among them; every chain shifts its pattern | 28 (`make scan-shift`, `make test-floorplan-final`) | met |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits; worst data slew no worse than 1.2's | worst slew 0.3069 ns at SS (limit 0.32; 0.2235 ns in 1.2); every port buffered | 28 | limits met, slew worse than 1.2 |
| DRC, LVS | no class beyond a stock block's | no judged marker; every pin traced | 28 | met |
| Equivalence | final netlist equal to the RTL | proved for the synthesized, final and both ECO netlists; the rtl check of the base proved all 8,386 register next states (8,403 of 8,404 in 1.2); `btb_meco` against the patched RTL | 28 | met |
| Mutants | 85% of all mutants, 70% of the control mutants | 30 of 30 and 17 of 20; survivors 95 and 106 differ with `scan_en` high, none decided with it low | 28, 29 | met; survivors listed |
| Coverage | 90% lines and branches | 100% lines, 99.67% branches | 28 | met |
| Base with the ECO's budgets | every port group positive | worst `predict0_ready` +26.1 ps, every group positive (flow timing, the I/O stage's base report) | 27 | met |
| ECO revision `btb_eco` | update pins about 60 um east, update 500 ps, prediction 455 ps, no clock cell changed, under 3% of cells changed, equivalent to the RTL; setup at least +38.9 ps, hold at least +5.4 ps, no clock pin moved by more than 1.0 ps | SIGNOFF PASS (30 checks); frozen ports, clock tree, logic, pin order and outline unchanged; 4 cells resized, 1 moved; setup +47.9 ps, hold +5.5 ps; worst clock pin +0.613 ps, 214 pins over the 0.29 ps bound | 28 | met, but the own clock comparison fails on its bound |
| Metal-only revision `btb_meco` | SIGNOFF PASS at the base's limits; no cell added, removed, moved or resized; no clock pin moved by more than 0.5 ps; first attempt routes clean; equivalent to the patched RTL | SIGNOFF PASS (30 checks); 18 spare cells used, 16 nets created, 39 nets rerouted; frozen ports, pins, pin order, outline, clock tree, placement, base layers, M8, M9, V7 and V8 unchanged; cells added, removed, moved, resized 0; setup +68.9 ps, hold +5.5 ps; worst clock pin +0.274 ps, none over the 0.29 ps bound; routed clean on the second of three attempts; rtl check 8,330 of 8,330 against the patched RTL | 28 | met, but the first attempt leaves four router violations |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC for each revision | all built for the three revisions; LEF and Liberty committed and equal to a rebuild | 28 | met |
| CI | at most 25 minutes alone on a clean checkout | 27 minutes 20 seconds beside a whole sign-off; not measured alone | 28 | open |

## What is closed and what is open

Closed: the specification and review table, the reference model, the RTL
(frozen at commit bc409fd) and its testbench, the unit benches, mutants and
coverage, the four-state runs after reset, the flow from synthesis to GDS
with the spare modules and the spare flops in the tree, the ECO revision,
the metal-only revision with its patches, patch finder and stage, the ECO
routes beside the clock, the per-pin clock comparison, the hand-off views of
the three revisions, the scan shift, the equivalence proofs, and sign-off of
the three revisions (run 28).

Open, and known weaknesses:
- The own clock comparison of `btb_eco` fails: 214 clock pins of the
  response buffers move by more than the 0.29 ps bound, up to +0.613 ps.
  The bound allows one changed net across a clock net, and many update nets
  cross each leaf there; part of the move comes from wires beside the
  clock's pin stubs on M2, which the blockages leave open. `make signoff`
  therefore exits with status 2. Five other ways of routing were tried
  (runs 26 and 27).
- The metal-only stage still needs its second attempt: the first leaves
  four violations where a changed net meets `spare_24`'s tie net on M2.
- The sign-off clock skew is 18.1 ps against 1.1's 16.7 ps.
- Hold at FF is +5.5 ps in every revision, 0.1 ps above its target.
- The worst data slew is 0.3069 ns at SS, at a `scan_en` buffer behind a
  BUFx2 of setup repair (0.2235 ns in 1.2; limit 0.32 ns).
- The spare flops of the modules in the macro area lie up to 109 um from
  their gates, because every register there is gated.
- CI was not measured alone on the release commit.
- Mutants 95 and 106 differ from the RTL when `scan_en` opens the queue's
  gates in functional operation; their tests follow when the testbench lock
  is next brought forward. With `scan_en` low none of the three survivors
  was decided (run 29).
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
failing status. On the release 1.3 commit a clean run took 27 minutes
20 seconds with a whole sign-off running beside it (run 28), against 28
minutes 14 seconds for release 1.2 (run 25). It was not timed alone.

The release commands, after `make test` in the same checkout:

    make signoff SIGNOFF_CORES=12
    make release SIGNOFF_CORES=12

`make signoff` builds the views of the three revisions, runs the sign-off
command on each (`SIGNOFF_ARGS=--record` also writes runs/signoff.csv) and
the project's own checks beside it: the floorplan check of the final layout,
scan shift, SLVT share, utilization, the reach of the spare modules' gates
and flops, clock report, clock pin slew, four-state runs, the endpoint and
views checks for each revision, the clock comparisons of both ECO revisions
with the base (every clock net and cell word for word, and every clock pin's
move within 0.29 ps), and each check's bad case. `make release` runs the
sign-off command with the release bars on the three revisions; it compares
the figures with runs/signoff.csv, and the command takes no `--record` with
`--release`.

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

    eco-clock-pins  0.613 ps over the budget of 0.5 ps at 214 pins: many update nets cross the response buffers' clock leaves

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
`own-checks`, `test-own-checks-bad` (the judge on stand-in checks),
`check-endpoints`, `clock-report`, `clock-pin-slew` (every clock pin's
slew at SS), `scan-shift`, `vt-share`, `utilization`,
`spare-reach`, `test-spare-reach`, `eco-budget-trial`, `views`, `check-views`, `update-views` (copies the LEF
and Liberty views into views/), and for the ECO revision `eco`,
`eco-picture`, `eco-signoff`, `test-eco`, `eco-equiv`, `eco-views`,
`eco-check-views`, `eco-update-views`, `eco-scan-shift`, `eco-vt-share`,
`eco-utilization` and `eco-clock-report`. For the metal-only revision
`btb_meco`, `meco-src` patches copies of the RTL, model and testbench into
build/btb_meco/src, `meco-synth` synthesizes the patched RTL, `meco-bench`
runs the patched testbench on it, `meco-patch` compares the base's final
netlist with the patched one and writes the patch, and `meco`,
`test-meco-bad`, `test-meco-src-bad`, `test-meco-check-bad`, `meco-signoff`,
`test-meco`, `meco-equiv`, `meco-views`, `meco-check-views`,
`meco-update-views`, `meco-scan-shift`, `meco-vt-share`, `meco-utilization`
and `meco-clock-report` build and check it. `mutant-equiv` synthesizes the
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
