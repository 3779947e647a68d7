# itp: perceptron indirect branch target predictor

`itp` predicts the target of an indirect branch for one server core. Fetch sends a
46-bit branch address and gets a predicted target exactly five cycles later, chosen
by a perceptron over 14 weight tables (256 x 64 SRAMs) and an 8-way, 128-set target
cache (128 x 64 SRAMs). The branch unit resolves each prediction by its record ID,
mispredicted and low-margin ones train the weights, and a squash removes wrong-path
predictions and restores the path history exactly. A register ring carries the
configuration and event counters. The block is one flat level in ASAP7 at 850 MHz
(1,176 ps).

![itp, routed and filled](runs/layout_final.png)

The routed and filled block of run r16e (r18's has the same placement): five weight-table columns against
the north edge (the fifth in the middle), the two target-cache columns at the
south end of the centre, and the logic in the channels between them.

## Status

**Release 1.0 is 35af58c (tag `v1.0`)**, signed off under `signoff run
--release` from a clean clone: SIGNOFF PASS, 30 checks passed
(`runs/r18_release.rst`).

**SIGNOFF PASS** at 35af58c, from two clean clones (run r18,
`runs/r18_two_clean_clones.rst`): `make signoff THREADS=6` side by side, one
in the login environment and one in the `.ci/run` environment, each left
alone from start to end. Both ended SIGNOFF PASS with 29 checks passed, every
project check passed, and `make signoff` exited 0 (3 h 50 min each). Their
netlists and databases are byte-identical, and the hand-off views equal the
committed ones. The figures in this README and in `runs/signoff.csv` are
r18's.

Sign-off of r18 (both clones):

| check | result |
|---|---|
| slack (42 items: both modes, SS, TT and FF) | PASS, worst setup +6.4 ps, worst hold +7.6 ps |
| routing, drc, lvs, parasitics, electrical (13 items), gatesim (24 runs), mutants, ir, power | PASS |
| rebuilt (abstract, six timing models, pin order against the committed views) | PASS, 8 of 8 |
| goals (die area 36,616 um2 against 36,617) | PASS |
| every other check | PASS or not applicable |

The project's own checks of r18 (both clones):

| check | result |
|---|---|
| clock insertion and skew over every sink, extracted | PASS: `clk` 310.8 / 67.8 ps at SS, 246.4 / 57.2 ps at TT, 208.9 / 51.1 ps at FF; `ring_clk` 144.8 / 14.9 ps at SS |
| SLVT share | PASS, 0.00% |
| utilization, outline, pin sides, macro orientation | PASS |
| four-state reset check on the final netlist | PASS |
| scan shift through all nine chains of the final netlist | PASS |
| timing models against the flat block (`scripts/check_timing_model`) | PASS at SS, TT and FF, largest difference 0.08 ps |

CI (`.ci/run`, 3 threads, beside two 6-thread builds) on a clean clone of
35af58c passed 24 checks and failed none, in 21 min 12 s; the later commits
change documents only.

Closed:

- The specification (`doc/interface.rst`) and the review table with a test or run
  for every finding.
- Full-size RTL with `NUM_TABLES` = 14 (run r01), frozen with the outline
  derived from its netlist (r08). The floorplan uses that frozen core,
  231.66 x 154.44 um, for every netlist; the die-area goal passes (r15, r16).
- A repeatable build (r12, r15, r16): clean clones at different paths, in the
  login and the `.ci/run` environments, give byte-identical netlists and
  placed, routed and final databases at the same thread count (r16, 6
  threads).
- Clock insertion and skew (r16, extracted): `clk` 311.1 ps and 67.0 ps at
  SS, inside the 325 ps goal and the 80 ps limit, after the macro clock
  buffers went from BUFx12 to BUFx24.
- The testbench and reference model: every bench input is driven from module
  code; macro enables are checked at every edge; `scan_en` and other
  `ring_clk` ratios are exercised. `signoff run --only mutants` catches 28 of
  30 and 20 of 20.
- Constraints for `func` and `shift`, and a make-driven flow from RTL to GDS
  with content-hashed stage keys; the hand-off views are keyed the same way.
- Nine scan chains, reordered at the tree stage by clock group (r14), checked
  by a shift simulation through every chain.
- Integration notes (`doc/integration.rst`) on outline, pins, routing over
  the block, supplies, clocks, port budgets, resets, scan, the ring and the
  hand-off views.
- Hand-off views written by `make handoff`, keyed on content like the
  stages: the abstract blocks M1 to M7 over the die and M8 under the block's
  own straps and carries the M9 straps as supply pins; the timing models
  leave out the SDC's driving cells and output loads.
- Timing models that agree with the flat block at SS, TT and FF: a late and
  an early model for each corner, with the block's derated setup, hold and
  insertion figures and its arrivals at each load of the clock-to-output
  tables (`doc/integration.rst`, Timing models; r16e and r17f).
- An ECO stage that mends a real miss incrementally: new cells are legalized
  where they stand, only the touched nets are routed again in a window, and
  the merged block is extracted and checked again (r17f and r18: hold -11.6
  to +5.4 ps, no marker, 19 to 22 minutes).
- Release 1.0 (35af58c, `v1.0`): `make signoff` and `signoff run --release`
  from a clean clone, both SIGNOFF PASS; `doc/plan.rst` records what was
  built.
- Closure that repeats (r18): two clean clones of 35af58c at different paths
  and in different environments give byte-identical databases and the same
  SIGNOFF PASS. Against r16's clones, at paths of another length, two
  databases differ in a few hundred bytes of one table's order, with equal
  logs, nets and geometry (`runs/r18_two_clean_clones.rst`).

Open:

- The timing models are taken at an ideal transition on the input and clock
  pins (20 ps there moves the block's clock to output and insertion by up to
  6.5 ps at SS), and their transition tables are the output driver's;
  `doc/integration.rst` gives what this leaves out.
- The IR-drop limit gives the block the whole 2% per rail, but the
  specification shares it between the levels of a hierarchy. The block uses
  1.79% on VSS and 1.60% on VDD (r16, r11), leaving 0.21% and 0.40% for the
  parent's grid. It is listed in `signoff/pending`.
- Two mutants survive in the main draw: `cfg_ack` stuck at 1 in the
  configuration handshake's armed state, which behaves at the ports as the
  unchanged design with a reset one cycle later, and the clock gate's test
  enable stuck at 0, which shows only while `scan_en` is high and the core
  out of reset, where the specification defines no register. A sweep of 544
  runs at ring periods of 0.2 to 97 ns caught neither
  (`doc/verification.rst`).
- The scan wire grew to about 2,650 um a chain with the reorder; the ECO
  repair times only the `func` mode's paths for its delay cells; SRAM timing
  and power rest on typical-only models, so those figures are estimates.
- CI takes about 20 minutes at 8 threads, at the 20 minutes aimed at.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 35 ps uncertainty | 1,176 ps, slack >= 0 | +6.4 ps routed and extracted (`signoff` slack, both modes) | r18, both clones |
| hold at FF, 8 ps uncertainty | slack >= 0 | +7.6 ps routed, after the ECO stage (`signoff` slack, both modes); -11.6 ps before it | r18, both clones |
| ring clock | 10 ns, asynchronous | constrained, crossings bounded at 1,176 ps; `signoff` crossings pass | r16, r18 |
| lookup rate | 100% | 100% | bench `workload`, r16, r18 |
| latency, accept to prediction | at most 5 cycles | 5 in every run | bench, all runs, r16, r18 |
| clock insertion delay | at most 350 ps (goal 325 ps at SS) | `clk` 310.8 ps at SS, 246.4 ps at TT, 208.9 ps at FF, extracted; `ring_clk` 144.8 ps at SS | r18 (r15: 326.7 ps at SS) |
| clock skew | at most 80 ps | `clk` 67.8 ps at SS, 57.2 ps at TT, 51.1 ps at FF, extracted; `ring_clk` 14.9 ps at SS | r18 (r15: 82.6 ps at SS) |
| SLVT share | at most 35% of cells | 0.00% (36,103 synthesized cells) | r16, r18 |
| outline | 3:2 rectangle, 50% starting utilization | frozen 231.66 x 154.44 um core, 50.0%; die 233.82 x 156.60 um, 36,616 um2 against the goal of 36,617 | r16, RTL freeze record |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, clocks on M4 to M7; no global-route overflow; no routing or deck marker after the ECO stage (r16 had three open ECO nets and 23 markers) | r18 |
| static IR drop | at most 2% per rail | 1.79% (12.5 mV) at 100.0 mW (TT workload, macro powers as specified), fed over the M9 supply pins; 1.79% on VSS and 1.60% on VDD in r11 | r16 |
| cell count | about 48,000 | 36,103 synthesized, 38,738 placed cells in sign-off's count of the final database (r11: 46,123 in the final netlist) | r16 |
| scan | full scan, 100 MHz shift | 9 chains over 7,195 scan flops (861 or 862 flops on `clk`, 302 on `ring_clk` in r11); the shift simulation passes on the final netlist | r16, r18 |
| clock gating | ICG cells with test enable | 63 ICGx1 in synthesis, with 477 copies, 540 ICGx5 at their flop groups | r16, r18 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | r16, and CI |
| four-state reset | no control output unknown after reset | none unknown, on the RTL, the placed netlist (CI) and the final netlist (r16) | `scripts/check_reset` |
| coverage | 90% of lines and branches | 100% and 100% (337 lines, 145 branches), in CI | `signoff --only coverage` |

## Documents

- `doc/plan.rst`: the block plan, with its floorplan, clocking and budgets.
- `doc/interface.rst`: the specification of every port, register and ordering rule.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/verification.rst`: the testbench, its runs and the reference model.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts
as signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run` calls it) |
| `make signoff` | every stage from RTL to GDS, the hand-off views and their timing-model check, then `signoff run` in both modes and the project's own checks on the final views |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the bench with mutation testing |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | the flow stages, each saving a database under `build/flow/` |
| `make flow-ci` | the flow through placement with its own checks |
| `make clock-check` | insertion and skew over every sink at SS, TT and FF, on the clock-tree database |
| `make scan-check` | the scan shift simulation on the placed netlist |
| `make final-checks` | the project's own checks on the final database and netlist |
| `make handoff` | the hand-off views under `build/handoff/`: GDS, abstract LEF, netlist, SPEF, a late and an early Liberty timing model for SS, TT and FF, the SDC of each mode and the pin order |
| `make timing-model-check` | the hand-off timing models against the flat block's timing at SS, TT and FF |
| `make early` | `signoff run --early` on the placed database |

A stage is redone when the content of its inputs changes. `FLOW_THREADS`
(default 8) sets the threads of each OpenROAD stage; results repeat at a fixed
thread count.

`make ci` runs the function group of `signoff` (lock, design, bench, coverage,
mutants) beside the flow through placement, which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply pin. It then runs `signoff run --early` on the placed database, the
floorplan and SLVT checks, the four-state reset check on the RTL and the placed
netlist, the scan shift simulation on the placed netlist, and every own check
against its bad input in `tests/cases/`. It ends with a line `N passed, N failed`.

The project's own checks, each seen failing on its bad input:

| check | what it measures | bad input |
|---|---|---|
| `scripts/clock_report.tcl` | insertion from the clock pin and skew over every flop and macro clock pin, each corner, against 350 and 80 ps | the placed database, which has no tree (in CI), and `tests/cases/clock_late_sink.tcl` (run r05) |
| `scripts/count_vt` | SLVT share of cells, at most 35% | `tests/cases/count_vt_slvt.v` (in CI) |
| `scripts/check_floorplan.tcl` | starting utilization and 3:2 outline, macro legality and orientation, keep-outs, pin sides, scan flops, routing layers | `tests/cases/floorplan_*` (in CI) |
| `scripts/check_reset` | four-state reset simulation in Icarus: no control output unknown after reset | `tests/cases/reset_*.patch` (in CI) |
| `scripts/scan_shift` | a random pattern shifted through every chain, lengths and clocks against the chain report | `tests/cases/scan_cut_chain.sed`, `tests/cases/scan_mixed_clock.sed` (in CI) |
| `scripts/check_timing_model` | each port's setup and hold requirement, clock to output (late and early) and the clock pins' insertion in the Liberty models, read for max and min analysis as the parent reads them, against the flat block with its SPEF, within 1 ps or 1%, at SS, TT and FF | `tests/cases/timing_model_late_output.sed` (run r16, SS) |
