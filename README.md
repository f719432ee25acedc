# Robin-BTB

Robin-BTB is the fetch-block branch target buffer of one core: two lookup
ports that predict where each fetch block ends and where fetch goes next, two
update ports that learn from resolved branches, four banks of 256 sets and
four ways held in 20 SRAM macros, and configuration packets on the update
channel. It is one flat block, `btb`, in ASAP7 at 1.1 GHz with full scan in
eight chains. The specification is [doc/plan.rst](doc/plan.rst), the ports
and their rules are in [doc/interface.rst](doc/interface.rst), and the review
table is [doc/design_review.rst](doc/design_review.rst).

![Routed layout of run 08](runs/img/08_final.png)

The base revision is **not signed off**. The whole sign-off (run 13, commit
0b122ef, same RTL and layout as 0336ad6) gives SIGNOFF FAIL: 26 checks pass,
electrical fails on two scan_en slews and four scan_out ports without a
buffer, and the update rate goal of the testbench's workload is open. All
three stand in signoff/pending.

## Targets and results

Figures come from the run named in each row; the runs are recorded in
[runs/](runs/). The RTL of every row is that of commit 4a8d505, which is
unchanged since.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock, func mode | 909.09 ps at SS, 0.63 V, 100 C, 5% OCV | setup +53.8 ps, hold +8.0 ps (worst of both modes, all corners) | 09, 13 | met |
| Clock, shift mode | 10 ns | slack met at every corner | 09, 13 | met |
| Lookup latency | at most 5 cycles | response at n+4, taken at n+5, asserted on every response | bench, every run | met |
| Sustained lookup rate | 100% of two per cycle | 100.0 | bench test=workload | met |
| Sustained update rate | one per bank per two cycles (100%) | 90.3 | bench test=workload | **open** |
| Cells | about 80,000 (BANKS 2 to 4) | 42,441 synthesized, 58,838 placed with repair and tree | 00, 09 | BANKS = 4, below the estimate |
| SLVT share | at most 25% of cells | 1.6% | 13 (`make vt-share`) | met |
| Outline | about 2:1, starting utilization 62% | core 276.9 x 138.5 um (2.0:1), placed 66.2% | 05, 13 | met |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M9 | 07, 09 | met |
| Static IR drop | 2.5% per rail | VDD 1.06%, VSS 1.01% (144.7 mW) | 09 | met |
| Clock-pin slew | 60 ps at TT | 53.5 ps | 13 (`make clock-report`) | met |
| Clock skew | tree with a skew bound (30 ps) | 20.8 ps at TT, insertion 252 to 273 ps | 13 | met |
| Scan | eight chains, balanced within one flop | 1,095 or 1,096 flops; every chain shifts its pattern | 13 (`make scan-shift`) | met |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | two scan_en pins at 0.3248 ns (limit 0.32); scan_out 0, 3, 4, 6 unbuffered | 13 | **open** |
| DRC, LVS | no class beyond a stock block's | no judged marker; every pin traced | 13 | met |
| Equivalence | final netlist equal to the RTL | proved, synthesized and final netlist | 13, `make equiv` | met |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | 12, 13 | met |
| Coverage | 90% lines and branches | 100% lines, 99.65% branches | 12, 13 | met |
| ECO budgets on the base layout | update 500 ps, prediction 455 ps | predictN_ready inputs miss by 31.2 and 16.8 ps | 11 | **open** |

## What is closed and what is open

Closed: the specification and review table, the reference model, the RTL
and its testbench (every run passes, at 4 and at 2 banks), mutants and
coverage, the four-state runs after reset, the flow from synthesis through
routing to GDS, timing in both modes at every corner, static drop, DRC,
LVS, gate-level simulation and equivalence in the sign-off command, the scan shift and the equivalence proofs.

Open:
- Electrical (run 13): after the grid change two clock-gate SE pins on the
  scan_en net are 4.8 ps over the slew limit, and four scan_out ports have
  no buffer. The scan stitching needs a scan_en buffer tree and port buffers.
- The sustained update rate of the workload is 90.3% of one update per bank
  per two cycles (listed in signoff/pending). The workload mixes inserts,
  splits and same-set pairs; a split costs its tail install and the re-read
  of the younger entries that it cancels. The rate of a stream without
  splits has not been measured by a run of the repository.
- With the ECO revision's budgets the base layout misses on the
  predictN_ready inputs (run 11): each passes 7 to 10 cells into the
  response buffer's pop and credit logic. An RTL change that selects the pop
  at the last level is needed before the RTL is frozen; it has not landed.
- The RTL is not frozen, the ECO revision has not been started, and no
  hand-off views (LEF, Liberty, SPEF, SDC) are built yet.
- Five mutant survivors are taken as unreachable from the ports: parity-good
  flags of memories that only hold good parity after the walk, and holds that
  other logic makes redundant. They stay survivors.
- The tree keeps the SRAM clock pins on the clock net; the tree builder
  balances them with the registers (run 06). About 10,300 hold buffers, most
  on scan hops, are 18% of the cells.
- The floorplan's change from turned rows to upright columns (runs 04 and 05)
  and the new power grid (run 09) have not had their own independent review.
- CI takes about 34 minutes against the 30 aimed at (run of commit 0b122ef).

## Building and testing

The test command, which CI runs from a clean checkout:

    make test

It runs the sign-off command on the RTL and testbench (lock, design, bench,
coverage and mutants), the unit benches and the two-bank testbench, the
four-state runs after reset at both bank counts with a lost-reset case that
must fail, synthesis, floorplan and placement at full size, the check of the
placed design against the floorplan and scan targets with a bad case that
must fail, and the sign-off command's early check on the placed DEF.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`
(GDS), `clock-report`, `scan-shift`, `vt-share`, `utilization` and
`make signoff`, which rebuilds to GDS and runs the sign-off command and the
project's own checks.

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
