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

![Placed cells of the 1.2 base by unit, with the spare cells in green, the macros and the pin groups, run 23](runs/img/23_btb_units.png)

`make units-picture` draws the picture above from any final DEF. The routed
layouts of release 1.1 are in [runs/img/](runs/img/) (run 21).

## Release 1.2

Release 1.2 is commit fd09276. It holds three revisions of one base layout
on the RTL, outline, macros and pins of release 1.0:

- `btb`, the base, which now carries spare modules placed before global
  placement, so it is a new base revision with its own placement, clock
  tree and views (runs 23 and 24);
- `btb_eco`, which moves the update buses 60 um east and tightens their
  budgets, built again by its script on the 1.2 base;
- `btb_meco`, which lets the enable packet turn each lookup port off, made
  in metal alone on the base's spare cells. Its RTL, model and testbench are
  the frozen files with the patches in eco/meco applied.

The two ECO revisions are separate changes of the same base, and no
revision holds both. In run 25, on clean checkouts of that commit with an
empty HOME, CI passed in 28 minutes 14 seconds beside a whole sign-off, and
`make signoff SIGNOFF_ARGS=--record` gave:

    SIGNOFF PASS btb: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS btb_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS btb_meco: 30 passed; not applicable: antenna, levels, faults, record

The own checks of the three revisions passed but one: the clock comparison
of `btb_meco` with the base (`make meco-clock-report`), whose 0.1 ps
tolerance the new nets' coupling to the configuration unit's clock leaf
exceeds (register skew 30.0 against 29.2 ps, latest insertion +0.7 ps). No
clock cell or clock wire changed. Every bad case was rejected.

With that record committed (commit 239a772), `make release` in the same
checkout gave, with the release bars and every recorded figure within 2% of
the record (17, 18 and 17 figures):

    SIGNOFF PASS btb: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS btb_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS btb_meco: 31 passed; not applicable: antenna, levels, faults

Later commits change only documents, run records and the units picture's
colours. The signoff/pending list is empty.

What release 1.2 holds, and what was not run, is in
[doc/release.rst](doc/release.rst), and the record of run 25 is
[runs/25_release.rst](runs/25_release.rst). Releases 1.0 (commit 9aba22b)
and 1.1 (commit 6b1b88e) stay buildable from their commits.

## Targets and results

Every figure comes from run 25 (commit fd09276) unless its row names
another run; the runs are recorded in [runs/](runs/). The figures are those
of the base unless the row names a revision.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock, func mode | 909.09 ps at SS, 0.63 V, 100 C, 5% OCV, hold also at FF | setup +60.5 ps at SS, hold +6.8 ps at FF (worst of both modes) | 25 | met |
| Clock, shift mode | 10 ns | setup +5.22 ns, hold +6.8 ps | 25 | met |
| Lookup latency | at most 5 cycles | response at n+4, taken at n+5, asserted on every response | 25 (bench) | met |
| Sustained lookup rate | one per port per cycle (100%) | 100.0 | 25 (bench test=workload) | met |
| Sustained update rate | one per bank per two cycles (100%) | 100.0 | 25 (bench test=workload) | met |
| Cells | about 80,000 estimated; ceiling 90,000 after the correction at RTL freeze | 44,343 synthesized, 52,414 placed (51,822 in 1.1), 2,348 of them hold cells (at most 2,900) and 686 spare cells | 23, 25 | met, BANKS = 4 |
| Spare cells | every placed cell within 25 um of a spare module, about 1% to 1.5% of the cells | 49 modules of 14 cells, 1.31% of the placed cells, farthest cell 21.6 um from a module | 23, 25 (`make spare-reach`) | met |
| Cell area | (1.1: 7,839.3 um2) | 7,886.2 um2, 88.6 um2 of it spare cells | 25 | met |
| SLVT share | at most 25% of cells | 2.12% | 25 (`make vt-share`) | met |
| Outline | about 2:1, starting utilization 62%; die at most 39,941 um2 | die 281.232 x 142.02 um (39,941 um2), unchanged; placed 64.6% | 25 | met, frozen |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M9 | 25 | met |
| Power | at most 145.96 mW (1.1 plus 1%) | 144.53 mW at TT on test=workload, an estimate; spares 0.14 mW and their 21 clock buffers 0.06 mW | 23, 25 | met |
| Static IR drop | 2.5% per rail | VDD 1.063%, VSS 1.040% | 25 | met |
| Clock-pin slew | 60 ps at TT | 34.8 ps, at a spare flop (32.5 ps in 1.1) | 25 | met |
| Clock skew | tree with a skew bound (30 ps) | 29.2 ps at TT, register insertion 210.9 to 240.1 ps (15.2 ps in 1.1) | 25 (`make clock-report`) | met, worse |
| Port registers | within 30 ps of the mean arrival | 17.8 ps at SS (5.0 ps in 1.1) | 25 | met, worse |
| Scan | eight chains, balanced within one flop, ends near the north edge | 1,057 flops each, 98 spare flops among them, ordered by clock leaf after the tree; every chain shifts its pattern | 25 (`make scan-shift`, `make test-floorplan-final`) | met |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | worst slew 0.2235 ns (limit 0.32); every port buffered | 25 | met |
| DRC, LVS | no class beyond a stock block's | no judged marker; every pin traced | 25 | met |
| Equivalence | final netlist equal to the RTL | proved for the synthesized, final and both ECO netlists; `btb_meco` against the patched RTL | 25 | met |
| Mutants | 85% of all mutants, 70% of the control mutants | 30 of 30 and 17 of 20 | 25 | met |
| Coverage | 90% lines and branches | 100% lines, 99.67% branches | 25 | met |
| Base with the ECO's budgets | every port group met | worst `predict1_ready` +39.3 ps, hold +8.1 ps (flow timing) | 24 | met |
| ECO revision `btb_eco` | update pins about 60 um east, update 500 ps, prediction 455 ps, no clock cell changed, under 3% of cells changed, equivalent to the RTL | SIGNOFF PASS (30 checks); frozen ports, clock tree, logic, pin order and outline unchanged; 0 cells changed, 200 nets rerouted; setup +43.9 ps (`predict1_ready`), hold +4.1 ps; equivalence proved | 25 | met |
| Metal-only revision `btb_meco` | the enable packet turns each lookup port off, in metal alone on spare cells; SIGNOFF PASS at the base's limits; no cell added, removed, moved or resized; equivalent to the patched RTL | SIGNOFF PASS (30 checks); 17 spare cells used, 15 nets created, 34 nets rerouted on M1 to M7; frozen ports, pins, pin order, outline, clock tree, placement, base layers, M8, M9, V7 and V8 unchanged; cells added, removed, moved, resized 0; setup +60.5 ps, hold +6.8 ps, new paths at least +66.4 ps setup at SS and +34.6 ps hold at FF (flow timing); rtl and equivalence checks against the patched RTL proved | 25 | met, but the clock comparison with the base (own check) fails by 0.8 ps |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC for each revision | all built for the three revisions; LEF and Liberty committed and equal to a rebuild | 25 | met |

## What is closed and what is open

Closed: the specification and review table, the reference model, the RTL
(frozen at commit bc409fd) and its testbench, the unit benches, mutants and
coverage, the four-state runs after reset, the flow from synthesis to GDS
with the spare modules, the ECO revision, the metal-only revision with its
patches, patch finder and stage, the hand-off views of the three revisions,
the scan shift, the equivalence proofs, and sign-off of the three revisions
(run 25).

Open, and known weaknesses:
- The clock comparison of `btb_meco` with the base fails. The new nets
  couple to the clock wires beside them, so 1,101 clock pins arrive more
  than 0.1 ps later, up to 0.8 ps at the configuration unit's settings
  registers, and the register skew reads 30.0 ps against 29.2 ps. Three
  spacings were tried: the minimum moved the mean by 0.2 to 0.5 ps, three
  times the spacing (kept) moves the latest register by 0.7 ps, and five
  times moved the earliest by 0.4 ps the other way, because rerouted nets
  leave their old places beside the trunks. The sign-off command's clock
  checks pass.
- The spare flops raise the clock skew from 15.2 to 29.2 ps at TT and the
  port register spread from 5.0 to 17.8 ps at SS, both inside their bounds,
  because 38 of them are sinks of the tree builder (run 23). The worst
  clock-pin slew is a spare flop's, 34.8 ps.
- `btb_eco`'s hold slack is +4.1 ps at FF, down from +5.4 ps in 1.1; its
  setup rose to +43.9 ps.
- The metal-only stage's first attempt leaves six router violations beside
  the abutting cells of `spare_24`, and the second, without those cells,
  routes clean. The equivalence proof of `btb_meco` against the patched RTL
  starts from a reset; from any power-up state it gave no answer.
- CI took 28 minutes 14 seconds beside a whole sign-off, which leaves less
  than two minutes under the 30-minute bound.
- The rtl check of the base proved 8,403 of 8,404 register next states; the
  last rests on 20,000 random cycles. The equivalence check and the
  project's own proofs are complete.
- Mutant survivors 95 and 106 (equivalent by reading, not proved by the
  command) and 99 (a cancel term that the requeue's own withdraw makes
  redundant).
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
the flow through detailed routing to GDS with the sign-off command's
placement, macro, grid, routing, parasitics and slack checks, the ECO
revision and the metal-only revision on that layout with the same checks and
their frozen checks, two patches that the metal-only stage must refuse, and
the equivalence proofs of the synthesized, final, ECO and metal-only netlists
with a bad netlist that must fail. The metal-only netlist is proved against
the patched RTL.

The tests run in two chains side by side, so `make test` needs GNU Make 4.4
or later and 12 cores. The sign-off command's runs go one after the other
with SIGNOFF_CORES (8), and the flow, the unit benches, the four-state runs
and the equivalence proofs run beside them with THREADS (4). The first
failure in either chain stops the run, and `make test` then exits with a
failing status. On the release 1.2 commit, with the metal-only revision
added to both chains, a clean run took 28 minutes 14 seconds with a whole
sign-off running beside it (run 25), against 18 minutes 20 seconds for
release 1.1 (run 22).

The release commands, after `make test` in the same checkout:

    make signoff SIGNOFF_CORES=12
    make release SIGNOFF_CORES=12

`make signoff` builds the views of the three revisions, runs the sign-off
command on each (`SIGNOFF_ARGS=--record` also writes runs/signoff.csv) and
the project's own checks beside it: scan shift, SLVT share, utilization,
the reach of the spare modules, clock report, four-state runs and the views check for each revision, the
clock reports of both ECO revisions against the base's, and each check's bad
case. `make release` runs the sign-off command with the release bars on the
three revisions; it compares the figures with runs/signoff.csv, and the command
takes no `--record` with `--release`.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`,
`hold-fix`, `final` (GDS), `units-picture`, `test-floorplan-final`,
`check-endpoints`, `clock-report`, `scan-shift`, `vt-share`, `utilization`,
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
| tests/ | unit benches, scan shift, bench scripts, and test cases |
| constraints/ | SDC for the func and shift modes, and the ECO's functional mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, final, ECO, metal-only ECO, views and check scripts |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configurations, the locked limits and the ECO's own limits |
| doc/ | specification, interface, review table, integration notes, release notes |
| runs/ | run table, records and layout pictures |
| views/ | the committed LEF and Liberty views of the three revisions, generated by `make views`, `make eco-views` and `make meco-views`, and their guide and checks |
