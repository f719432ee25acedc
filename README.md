# Robin-BTB

Robin-BTB is the fetch-block branch target buffer of one core: two lookup
ports that predict where each fetch block ends and where fetch goes next, two
update ports that learn from resolved branches, four banks of 256 sets and
four ways held in 20 SRAM macros, and configuration packets on the update
channel. It is one flat block, `btb`, in ASAP7 at 1.1 GHz with full scan in
eight chains. The specification is [doc/plan.rst](doc/plan.rst), the ports
and their rules are in [doc/interface.rst](doc/interface.rst), the
integration notes are in [doc/integration.rst](doc/integration.rst), and the
review table is [doc/design_review.rst](doc/design_review.rst).

![Routed layout of the base revision, run 19](runs/img/19_btb.png)

The ECO revision's layout, with a grey bar where the update pins were and a
red one where they are, is [runs/img/19_btb_eco.png](runs/img/19_btb_eco.png).
The record of the release run is [runs/19_release.rst](runs/19_release.rst).

## Release 1.0

Release 1.0 is commit 9aba22b. It holds two revisions: the base revision
`btb`, and the ECO revision `btb_eco`, which moves the update buses 60 um
east and tightens their budgets, built by a script on the base's final
database. In run 19, on one clean checkout of that commit with an empty
HOME, CI passed, `make signoff` ran the project's own checks of both
revisions (every one passed), and the sign-off command with the release
bars gave:

    SIGNOFF PASS btb: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS btb_eco: 31 passed; not applicable: antenna, levels, faults

The signoff/pending list is empty. The planned size was corrected at RTL
freeze: the cell ceiling of the specification's limits went from twice the
80,000-cell estimate to 90,000, about twice the frozen RTL's 44,343 cells,
because four banks are the largest count that the requirements accept, and
the frozen die area became a limit too. What release 1.0 holds, and what
was not run, is listed in [doc/release.rst](doc/release.rst). Later commits
change only documents, run records, the ECO picture target and `make
release`.

## Targets and results

Every figure comes from run 19 (commit 9aba22b) unless its row names
another run; the runs are recorded in [runs/](runs/).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock, func mode | 909.09 ps at SS, 0.63 V, 100 C, 5% OCV, hold also at FF | setup +62.1 ps at SS, hold +8.6 ps at FF (worst of both modes) | 19 | met |
| Clock, shift mode | 10 ns | setup +5.50 ns, hold +8.6 ps | 19 | met |
| Lookup latency | at most 5 cycles | response at n+4, taken at n+5, asserted on every response | 19 (bench) | met |
| Sustained lookup rate | one per port per cycle (100%) | 100.0 | 19 (bench test=workload) | met |
| Sustained update rate | one per bank per two cycles (100%) | 100.0 | 19 (bench test=workload) | met |
| Cells | about 80,000 estimated; ceiling 90,000 after the correction at RTL freeze | 44,343 synthesized (44,103 without buffers and ties), 58,205 placed | 19 | met, BANKS = 4 |
| SLVT share | at most 25% of cells | 2.60% | 19 (`make vt-share`) | met |
| Outline | about 2:1, starting utilization 62%; die at most 39,941 um2 | die 281.232 x 142.02 um (39,941 um2), core 2.0:1, starting 62.0%, placed 65.7% | 19 | met, frozen |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M9 | 19 | met |
| Static IR drop | 2.5% per rail | VDD 1.063%, VSS 1.055% (144.8 mW at TT, an estimate) | 19 | met |
| Clock-pin slew | 60 ps at TT | 32.7 ps | 19 | met |
| Clock skew | tree with a skew bound (30 ps) | 15.4 ps at TT, register insertion 235.7 to 251.0 ps | 19 (`make clock-report`) | met |
| Port registers | within 30 ps of the mean arrival | 5.2 ps | 19 | met |
| Scan | eight chains, balanced within one flop | 1,044 or 1,045 flops; every chain shifts its pattern | 19 (`make scan-shift`) | met |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | worst slew 0.2149 ns (limit 0.32); every port buffered | 19 | met |
| DRC, LVS | no class beyond a stock block's | no judged marker; every pin traced | 19 | met |
| Equivalence | final netlist equal to the RTL | proved for the synthesized, final and ECO netlists | 19 | met |
| Mutants | 85% of all mutants, 70% of the control mutants | 30 of 30 and 17 of 20 | 19 | met |
| Coverage | 90% lines and branches | 100% lines, 99.67% branches | 19 | met |
| ECO revision `btb_eco` | update pins about 60 um east, update 500 ps, prediction 455 ps, no clock cell changed, under 3% of cells changed, equivalent to the RTL | SIGNOFF PASS with the release bars (31 checks); pins 221.92 to 262.43 um; frozen ports, clock tree, logic, pin order and outline unchanged; 0 cells changed, 206 nets rerouted; setup +15.6 ps (`predict1_ready`), hold +8.6 ps; equivalence proved | 19 | met, thin margin |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC for each revision | all built; LEF and Liberty committed and equal to a rebuild; models within 0.6 ps of flat timing; stand-alone SDC within 1 ps of the project's | 19 | met |

## What is closed and what is open

Closed: the specification and review table, the reference model, the RTL
(frozen at commit bc409fd) and its testbench, the unit benches, mutants and
coverage, the four-state runs after reset, the flow from synthesis to GDS,
the ECO revision, the hand-off views of both revisions with their check,
the stand-alone SDC, the scan shift, the clock reports, the equivalence
proofs, and sign-off with the release bars of both revisions (run 19).

Open, and known weaknesses:
- The ECO revision's thinnest port path is `predict1_ready`, +15.6 ps with
  the ECO's budgets. The response buffers stand 80 to 116 um from their
  pins. The trials of run 17 (trunks held out of repair, regions near the
  pins, double-spaced trunks) found no change that widened it without
  losing hold or another port, so the frozen layout stays.
- The ECO's router redrew parts of three clock nets near the update queue.
  No clock cell changed and the clock report's figures equal the base's,
  but 305 of the 8,378 clock pins arrive up to 3.8 ps later.
- Mutant survivors 95 and 106 (equivalent by reading, not proved by the
  command) and 99 (a cancel term that the requeue's own withdraw makes
  redundant). Mutant 18 is now caught by `test=parity`, whose errors the
  project's SRAM models plant in the RTL and both netlists.
- Hold repair adds 8,628 buffers (15% of the cells), most on scan hops, and
  the hold slack at FF is +8.6 ps. A top timed with joint switching of tied
  gate inputs should keep 7 ps of hold margin on the block's inputs (see the
  integration notes).
- The SRAMs have typical timing views only, so paths through them, the
  power and the drop are estimates. The DRC deck ran on 87 of the die's 435
  windows.
- runs/signoff.csv holds the figures of runs 14 and 16. The command refuses
  `--record` with `--release`, so run 19 did not write the record again; its
  release runs compared every main figure with it, within 2%, on layouts
  byte-identical to those runs'.
- CI took 30 minutes 10 seconds in run 19, at the aim of 30.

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
revision on that layout with the same checks and its frozen check, and the
equivalence proofs of the synthesized, final and ECO netlists with a bad
netlist that must fail.

The tests run in two chains side by side, so `make test` needs GNU Make 4.4
or later and 12 cores. The sign-off command's runs go one after the other
with SIGNOFF_CORES (8), and the flow, the unit benches, the four-state runs
and the equivalence proofs run beside them with THREADS (4). The first
failure in either chain stops the run, and `make test` then exits with a
failing status. A clean run of the two chains took 21 minutes 3 seconds
(run 20), against 30 minutes 10 seconds in one chain (run 19).

The release commands, after `make test` in the same checkout:

    make signoff SIGNOFF_CORES=12
    make release SIGNOFF_CORES=12

`make signoff` builds the views of both revisions, runs the sign-off
command on each (`SIGNOFF_ARGS=--record` also writes runs/signoff.csv) and
the project's own checks beside it: scan shift, SLVT share, utilization,
clock report, four-state runs and the views check for both revisions, the
ECO's clock report against the base's, and each check's bad case. `make
release` runs the sign-off command with the release bars on both
revisions; it compares the figures with runs/signoff.csv, and the command
takes no `--record` with `--release`.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`
(GDS), `clock-report`, `scan-shift`, `vt-share`, `utilization`,
`eco-budget-trial`, `views`, `check-views`, `update-views` (copies the LEF
and Liberty views into views/), and for the ECO revision `eco`,
`eco-picture`, `eco-signoff`, `test-eco`, `eco-equiv`, `eco-views`,
`eco-check-views`, `eco-update-views`, `eco-scan-shift`, `eco-vt-share`,
`eco-utilization` and `eco-clock-report`.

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
| tests/ | unit benches, scan shift, bench scripts, and test cases |
| constraints/ | SDC for the func and shift modes, and the ECO's functional mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, final, ECO, views and check scripts |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configurations, the locked limits and the ECO's own limits |
| doc/ | specification, interface, review table, integration notes, release notes |
| runs/ | run table, records and layout pictures |
| views/ | the committed LEF and Liberty views of both revisions, generated by `make views` and `make eco-views`, and their guide and checks |
