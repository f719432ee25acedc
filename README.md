# Robin-BTB

Robin-BTB is the fetch-block branch target buffer of one core: two lookup
ports that predict where each fetch block ends and where fetch goes next, two
update ports that learn from resolved branches, four banks of 256 sets and
four ways held in 20 SRAM macros, and configuration packets on the update
channel. It is one flat block, `btb`, in ASAP7 at 1.1 GHz with full scan in
eight chains. The specification is [doc/plan.rst](doc/plan.rst), the ports
and their rules are in [doc/interface.rst](doc/interface.rst), and the review
table is [doc/design_review.rst](doc/design_review.rst).

![Routed layout of run 14](runs/img/14_final.png)

The base revision is **signed off**: the whole sign-off of run 14 (a clean
checkout of commit 4d24eca, `make signoff`) gives SIGNOFF PASS with 28
checks passed, and the project's own checks pass in the same run. The RTL is
frozen at commit bc409fd, and the outline with it: a core of 277.776 by
138.78 um in a die of 281.232 by 142.02 um, with the pin order of the
interface specification, section Pin order. Later commits add tests,
documents, the hand-off views of both revisions (`make views`, `make
eco-views`, [views/](views/)) and the ECO revision `btb_eco` (run 16,
SIGNOFF PASS); none changes the base's RTL or layout scripts.

## Targets and results

Figures come from the run named in each row; the runs are recorded in
[runs/](runs/). Runs 14 and 15 are of commit 4d24eca, whose RTL is that of
the freeze.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock, func mode | 909.09 ps at SS, 0.63 V, 100 C, 5% OCV | setup +62.1 ps, hold +8.6 ps (worst of both modes, all corners) | 14 | met |
| Clock, shift mode | 10 ns | setup +5.50 ns, hold +8.6 ps | 14 | met |
| Lookup latency | at most 5 cycles | response at n+4, taken at n+5, asserted on every response | bench, every run | met |
| Sustained lookup rate | 100% of two per cycle | 100.0 | 14 (bench test=workload) | met |
| Sustained update rate | one per bank per two cycles (100%) | 100.0 | 14 (bench test=workload) | met |
| Cells | about 80,000 (BANKS 2 to 4) | 44,343 synthesized, 58,205 placed with repair, tree and scan_en tree | 14 | BANKS = 4, below the estimate |
| SLVT share | at most 25% of cells | 2.6% | 14 (`make vt-share`) | met |
| Outline | about 2:1, starting utilization 62% | core 277.776 x 138.78 um (2.0:1), starting 62.0%, placed 65.7% | 14 | met, frozen |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M9 | 14 | met |
| Static IR drop | 2.5% per rail | VDD 1.063%, VSS 1.056% (145.0 mW) | 14 | met |
| Clock-pin slew | 60 ps at TT | 32.7 ps (sign-off), 51.2 ps on the tree (own report) | 14 | met |
| Clock skew | tree with a skew bound (30 ps) | 15.4 ps at TT, register insertion 236 to 251 ps | 14 (`make clock-report`) | met |
| Port registers | within 30 ps of the mean arrival | 5.2 ps | 14 | met |
| Scan | eight chains, balanced within one flop | 1,044 or 1,045 flops; every chain shifts its pattern | 14 (`make scan-shift`) | met |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | worst slew 0.2149 ns (limit 0.32); every port buffered | 14 | met |
| DRC, LVS | no class beyond a stock block's | no judged marker; every pin traced | 14 | met |
| Equivalence | final netlist equal to the RTL | proved, synthesized and final netlist | 14, `make equiv` | met |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 | 14 | met |
| Coverage | 90% lines and branches | 100% lines, 99.67% branches | 14 | met |
| ECO budgets on the base layout | update 500 ps, prediction 455 ps | every port group positive, worst +9.2 ps behind `predict1_ready` | 15 | met, thin |
| ECO revision `btb_eco` | update pins 60 um east, budgets 500/455 ps, no clock cell changed, at most 3% of cells changed, equivalent to the RTL | SIGNOFF PASS (29 checks); 0 cells changed, 206 nets rerouted; setup +15.6 ps, hold +8.6 ps; `predict1_ready` +15.6 ps | 16 | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | both revisions built by `make views` and `make eco-views`; LEF and Liberty (SS, TT, FF) committed; models within 0.6 ps of flat timing; stand-alone SDC within 1 ps of the project's | `make views check-views test-check-views`, `make eco-views eco-check-views` | met |

## What is closed and what is open

Closed: the specification and review table, the reference model, the RTL
(frozen) and its testbench (every run passes, at 4 and at 2 banks), the
unit benches (the merge engine's also against the reference model),
mutants and coverage, the four-state runs after reset, the flow from
synthesis through routing to GDS with the scan_en tree, the whole sign-off
of the base revision (SIGNOFF PASS, run 14), the scan shift, the
equivalence proofs, and the base layout timed with the ECO's budgets (run
15).

Open:
- The ECO revision passes its own sign-off (run 16, `make eco-signoff`
  in a checkout with the ECO files, before they landed), but no whole
  `make signoff` of both revisions from a clean checkout has run yet, and
  its views had not been built then.
- The ECO's clock tree keeps its cells, insertion delay (235.7 to 251.0 ps
  at TT) and skew (15.4 ps), and `make eco-clock-report` passes. The
  router of the ECO still redrew parts of three clock nets near the update
  queue, so 305 of the 8,378 clock pins arrive up to 3.8 ps later than in
  the base. The comparison lists those pins but does not fail on them.
- The sign-off command has not yet run on the renewed views: the [[rebuilt]]
  entries of both revisions, the ECO's new among them, and a whole
  `make signoff`.
- The ECO budgets leave +9.2 ps behind `predict1_ready` on the base layout
  (run 15), measured by the flow's own extraction, not by sign-off. The
  response buffers sit 80 to 116 um from their pins, and nothing in the flow
  holds them nearer.
- Mutant survivors of run 14: 18 (a good flag that needs a stored parity
  error, which the ports cannot make), 95 and 106 (equivalent by reading,
  not proved by the command) and 99 (a cancel term that the requeue hold
  makes redundant). Since then the SRAM models plant stored parity errors
  for `test=parity`, and the mutant check of `make test-function` catches
  18 with it (review row 24). 95, 99 and 106 stay survivors. The gate-level
  runs of the sign-off command plant the same errors in both netlists.
- Hold repair adds 8,628 buffers (15% of the cells), most on scan hops.
- The frozen outline is recorded in the layout settings and the
  specification. The locked limits have no key for an outline, so it does
  not stand in them.
- The hold slack at FF is +8.6 ps, and a top that times this block flat may
  see a few ps less.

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
netlist that must fail. On a clean checkout of commit 4d24eca it took 20
minutes. With the ECO steps added on commit c4a18ba it took 33 minutes at
four threads and `SIGNOFF_CORES=4`, of which the ECO took about 9.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`
(GDS), `clock-report`, `scan-shift`, `vt-share`, `utilization`,
`eco-budget-trial`, `views` (hand-off views), `check-views`,
`update-views` (copies the LEF and Liberty views into views/), the same with `eco-` for the ECO revision, and
`make signoff`, which rebuilds to GDS, builds the views and runs the
sign-off command and the project's own checks on both revisions (`make
signoff SIGNOFF_ARGS=--record` also writes runs/signoff.csv).

The ECO revision has its own targets: `eco` (layout and GDS), `eco-signoff`,
`test-eco`, `eco-equiv`, and the own checks `eco-scan-shift`,
`eco-vt-share`, `eco-utilization` and `eco-clock-report`. The last one runs
the clock report on both layouts and fails where the ECO's insertion delay or
skew differs from the base's by more than the report's rounding of 0.1 ps.
It also lists the clock pins whose own latency moved, without failing on
them. `test-clock-compare` shows that the comparison fails on a changed skew
and on a missing clock pin.

The project needs the sign-off command `signoff` (the project's sign-off:
only its SIGNOFF PASS is signed off), Verilator, Yosys, OpenROAD and KLayout
with the ASAP7 platform of OpenROAD-flow-scripts, and the team's synthesis,
layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names with their versions.

## Layout of the repository

| Folder | Holds |
|---|---|
| rtl/ | the RTL, one module per file |
| model/, tb/ | reference model and top-level testbench; tb/cells holds the project's simulation models of the SRAMs and the clock gate |
| tests/ | unit benches, scan shift, bench scripts, and test cases |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, final and check scripts |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table and records |
| views/ | the committed LEF and Liberty views, generated by `make views`, and their guide and check |
