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

![Placed cells of the base revision by unit, with the macros and pin groups marked, run 22](runs/img/21_btb_units.png)

The routed layout of the base revision is
[runs/img/21_btb.png](runs/img/21_btb.png), and the ECO revision's, with a
grey bar where the update pins were and a red one where they are, is
[runs/img/21_btb_eco.png](runs/img/21_btb_eco.png). `make units-picture`
draws the picture above from any final DEF.

## Release 1.1

Release 1.1 is commit 6b1b88e, on the RTL, outline, floorplan, macros and
pins of release 1.0. It holds the base revision `btb` and the ECO revision
`btb_eco`, which moves the update buses 60 um east and tightens their
budgets, built by a script on the base's final database. Against release
1.0 it recovers the hold cells that the scan hops needed (run 21), holds
scan on at the scan flops' SE pins so that the shift constraints clock every
register in a timer that reads the kit's libraries, keeps the clock nets'
wires in the ECO, and runs CI in two chains (run 20). In run 22, on one
clean checkout of that commit with an empty HOME, CI passed and
`make signoff SIGNOFF_ARGS=--record` gave:

    SIGNOFF PASS btb: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS btb_eco: 30 passed; not applicable: antenna, levels, faults, record

Every own check of both revisions passed, and each bad case was rejected.
With that record committed (commit ebd9ddc), `make release` in the same
checkout gave, with the release bars and every figure within 2% of the
record:

    SIGNOFF PASS btb: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS btb_eco: 31 passed; not applicable: antenna, levels, faults

Later commits change only documents and run records. The signoff/pending list is empty. What release 1.1
holds, and what was not run, is in [doc/release.rst](doc/release.rst), and
the record of run 22 is [runs/22_release.rst](runs/22_release.rst).

Release 1.0 (commit 9aba22b, run 19) stays buildable from that commit.

## Targets and results

Every figure comes from run 22 (commit 6b1b88e) unless its row names
another run; the runs are recorded in [runs/](runs/).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock, func mode | 909.09 ps at SS, 0.63 V, 100 C, 5% OCV, hold also at FF | setup +59.1 ps at SS, hold +5.4 ps at FF (worst of both modes) | 22 | met |
| Clock, shift mode | 10 ns | setup +5.12 ns (`scan_en` to a clock gate's test enable), hold +5.4 ps | 22 | met |
| Lookup latency | at most 5 cycles | response at n+4, taken at n+5, asserted on every response | 22 (bench) | met |
| Sustained lookup rate | one per port per cycle (100%) | 100.0 | 22 (bench test=workload) | met |
| Sustained update rate | one per bank per two cycles (100%) | 100.0 | 22 (bench test=workload) | met |
| Cells | about 80,000 estimated; ceiling 90,000 after the correction at RTL freeze | 44,343 synthesized (44,103 without buffers and ties), 51,822 placed (58,205 in 1.0), 2,067 of them hold cells (8,628) | 21, 22 | met, BANKS = 4 |
| Cell area | less than release 1.0 | 7,839.3 um2 (8,319.3 in 1.0) | 22 | met |
| SLVT share | at most 25% of cells | 2.03% | 22 (`make vt-share`) | met |
| Outline | about 2:1, starting utilization 62%; die at most 39,941 um2 | die 281.232 x 142.02 um (39,941 um2), core 2.0:1, starting 62.0%, placed 64.5% | 22 | met, frozen |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M9 | 22 | met |
| Power | less than release 1.0 (144.82 mW) | 144.51 mW at TT on test=workload, an estimate | 22 | met |
| Static IR drop | 2.5% per rail | VDD 1.062%, VSS 1.055% | 22 | met |
| Clock-pin slew | 60 ps at TT | 32.5 ps | 22 | met |
| Clock skew | tree with a skew bound (30 ps) | 15.2 ps at TT, register insertion 234.6 to 249.8 ps | 22 (`make clock-report`) | met |
| Port registers | within 30 ps of the mean arrival | 5.0 ps | 22 | met |
| Scan | eight chains, balanced within one flop, ends near the north edge | 1,044 or 1,045 flops, ordered by clock leaf after the tree; every chain shifts its pattern | 22 (`make scan-shift`, `make test-floorplan-final`) | met |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | worst slew 0.2296 ns (limit 0.32; 0.2149 in 1.0); every port buffered | 22 | met |
| DRC, LVS | no class beyond a stock block's | no judged marker; every pin traced | 22 | met |
| Equivalence | final netlist equal to the RTL | proved for the synthesized, final and ECO netlists | 22 | met |
| Mutants | 85% of all mutants, 70% of the control mutants | 30 of 30 and 17 of 20 | 22 | met |
| Coverage | 90% lines and branches | 100% lines, 99.67% branches | 22 | met |
| ECO revision `btb_eco` | update pins about 60 um east, update 500 ps, prediction 455 ps, no clock cell changed, under 3% of cells changed, equivalent to the RTL | SIGNOFF PASS (30 checks); pins 221.92 to 262.43 um; frozen ports, clock tree, logic, pin order and outline unchanged; 0 cells changed, 212 nets rerouted, 0 of 908 clock nets redrawn; setup +20.8 ps (`update0_valid` to `update1_ready`), hold +5.4 ps; equivalence proved | 22 | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC for each revision | all built; LEF and Liberty committed and equal to a rebuild; stand-alone SDC within 1 ps of the project's in both modes, scan ports included; no unconstrained endpoint at SS and FF in either mode | 22 | met |

## What is closed and what is open

Closed: the specification and review table, the reference model, the RTL
(frozen at commit bc409fd) and its testbench, the unit benches, mutants and
coverage, the four-state runs after reset, the flow from synthesis to GDS,
the ECO revision, the hand-off views of both revisions with their checks,
the stand-alone SDC of both modes with no unconstrained endpoint, the scan
shift, the clock reports, the equivalence proofs, the hold recovery of
release 1.1, and sign-off of both revisions (run 22).

Open, and known weaknesses:
- The hold slack at FF fell from +8.6 ps in release 1.0 to +5.4 ps. The
  flow no longer pads ends that meet hold narrowly, and its hold stage
  judges the 8 ps floor with both corners in one session, which read the
  worst end, an SRAM's write data, 2.7 ps better than sign-off. A top timed
  with joint switching of tied gate inputs should keep 7 ps of hold margin
  on the block's inputs (see the integration notes).
- The worst data slew rose from 0.2149 to 0.2296 ns (limit 0.32): a full
  adder of bank 0's read parity (FAx1, whose SN output is weak) drives 25 um
  to its AND-OR gate, and the path has 135 ps of slack, so repair left it. The timing models' minimum
  period at TT and FF rose by 63 ps, set by an SRAM read path that the
  typical-only SRAM view does not speed up (run 22).
- The ECO revision's thinnest path is `update0_valid` to `update1_ready`,
  +20.8 ps with the ECO's budgets (`predict1_ready` at +15.6 ps in release
  1.0). Its clock wires are now held as they are, but the
  moved update nets pass the update queue's clock trunk, and 426 of the
  8,378 clock pins arrive up to 5.7 ps later than in the base (305 pins up
  to 3.8 ps in release 1.0, when the router redrew three clock nets).
- 2,067 hold cells remain, 1,167 of them before SRAM write data, whose hold
  time is 50 ps.
- The rtl check proved all but 2 of 26,955 compare points
  (`u_port0.l3_hit`, `u_port0.l3_status[0]` rest on 20,000 random cycles),
  which release 1.0 proved in full; the equivalence check and the project's
  own proofs are complete.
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
failing status. A clean run of the two chains took 21 minutes 3 seconds
(run 20), and 18 minutes 20 seconds on the release commit with a whole
sign-off running beside it (run 22), against 30 minutes 10 seconds in one
chain (run 19).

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
and `meco-clock-report` build and check it.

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
