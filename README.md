# Robin-BTB

Robin-BTB is the fetch-block branch target buffer of one core: two lookup
ports that predict where each fetch block ends and where fetch goes next, two
update ports that learn from resolved branches, four banks of 256 sets and
four ways held in 20 SRAM macros, and configuration packets on the update
channel. It is one flat block, `btb`, in ASAP7 at 1.1 GHz with full scan in
eight chains. The specification is [doc/plan.rst](doc/plan.rst), the ports
and their rules are in [doc/interface.rst](doc/interface.rst), and the review
table is [doc/design_review.rst](doc/design_review.rst).

![Routed layout](runs/img/08_final.png)

The base revision is **not signed off**. No run of the whole sign-off has
been made yet; the partial runs below pass timing in both modes at every
corner and fail the static drop limit.

## Targets and results

Figures come from the run named in each row. The RTL of every row is that of
commit 4a8d505 (RTL, flow and layout rebuilt from the same content), unless
the row says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock, func mode | 909.09 ps at SS, 0.63 V, 100 C, 5% OCV | setup +49.8 ps, hold +7.5 ps (worst of both modes, all corners) | run 10 | met |
| Clock, shift mode | 10 ns | slack met at every corner | run 10 | met |
| Lookup latency | at most 5 cycles | 5 cycles (response at n+4, taken at n+5), asserted on every response | bench, all runs | met |
| Sustained lookup rate | 100% of two per cycle | 100.0 | bench test=workload | met |
| Sustained update rate | one per bank per two cycles (100%) | 90.3 | bench test=workload | **open** |
| Cells | about 80,000 (BANKS 2 to 4) | 42,441 synthesized, 57,496 placed with repair and tree | synthesis, run 08 | BANKS = 4; below the estimate |
| SLVT share | at most 25% of cells | 3.7% | `make vt-share` on run 08 | met |
| Outline | about 2:1, starting utilization 62% | core 276.9 x 138.5 um (2.0:1), placed 65.9% | run 05, `make utilization` | met |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7 | runs 07, 10 (routing) | met |
| Static IR drop | 2.5% per rail | VDD 3.00%, VSS 3.46% | run 10 | **open** (grid being strengthened) |
| Clock-pin slew | 60 ps at TT | 42.4 ps (54.6 ps at SS) | `make clock-report`, run 08 | met |
| Clock skew | tree with a skew bound | 19.1 ps at TT, 24.3 ps at SS | `make clock-report`, run 08 | met |
| Scan | eight chains, balanced | 1,095 or 1,096 flops each; every chain shifts its pattern | `make scan-shift` | met |
| DRC | no class beyond a stock block's | 280 M4 markers; none with empty SRAM cells | run 10 | fixed in the merge, not yet rerun on the final GDS |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | sign-off `--only mutants` | met |
| Coverage | 90% lines and branches | 100% lines, 99.65% branches | sign-off `--only coverage` | met |

## What is closed and what is open

Closed: the specification and review table, the reference model, the RTL
and its testbench (every run passes, at 4 and at 2 banks), mutants and
coverage, the four-state runs after reset, the flow from synthesis through
routing to GDS, timing in both modes at every corner in the sign-off
command, and the scan shift.

Open:
- The sustained update rate of the workload is 90.3% of one update per bank
  per two cycles. The workload mixes inserts, splits and same-set pairs; a
  split costs its tail install and the re-read of the younger entries that
  it cancels. The rate of a stream without splits has not been measured by
  a run of the repository.
- Static drop is 3.0% (VDD) and 3.5% (VSS) against 2.5%.
- The whole sign-off run (`make signoff`), the gate-level simulation, the
  equivalence proofs and the ECO revision have not been run.
- Five mutant survivors are taken as unreachable from the ports: parity-good
  flags of memories that only hold good parity after the walk, and holds that
  other logic makes redundant. They stay survivors.
- The tree keeps the SRAM clock pins on the clock net; the tree builder
  balances them with the registers (run 06). About 10,300 hold buffers, most
  on scan hops, are 18% of the cells.
- The floorplan's change from turned rows to upright columns (runs 04 and 05)
  has not had its own independent review.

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
