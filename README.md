# itp: perceptron indirect branch target predictor

`itp` predicts the target of an indirect branch for one server core. Fetch sends a
46-bit branch address and gets a predicted target exactly five cycles later, chosen
by a perceptron over 14 weight tables (256 x 64 SRAMs) and an 8-way, 128-set target
cache (128 x 64 SRAMs). The branch unit resolves each prediction by its record ID,
mispredicted and low-margin ones train the weights, and a squash removes wrong-path
predictions and restores the path history exactly. A register ring carries the
configuration and event counters. The block is one flat level in ASAP7, in two
speed grades of one outline and pin order: 850 MHz (1,176 ps, releases 1.0,
1.1 and 1.2) and 1 GHz (1,000 ps, releases 2.0 and 2.1). Releases 1.2 and 2.1
keep the layouts of 1.1 and 2.0 with timing models that follow the parent's
transitions and loads in both modes, and a step table of every output port
for the parent; `signoff` and the project's own model check pass them (run
r26, see Status).

![itp 1.1, routed, without fill](runs/layout_final.png)

Release 1.1 as routed in run r20, without filler cells: weight-table macros in
blue, standard cells in green, the clock tree in red and signal wiring in grey.
Five weight-table columns stand against the north edge (the fifth in the
middle), the two target-cache columns at the south end of the centre, and the
logic in the channels between them.

## Releases

Each release is named by its commit in `doc/releases.rst`, with the run that
signed it off.

| release | commit | what it is |
|---|---|---|
| 1.0 | 35af58c | the whole block from RTL to GDS (`make signoff`, run r18, rebuilt in r19) |
| 1.1 | 4e23de4 | 1.0 with address bits 45:21 folded into the tag, by an ECO on 1.0's routed database (`make fold-signoff`, run r20) |
| 2.0 | 35c3406 | the 1 GHz grade: 1.1's RTL built from RTL to GDS at 1,000 ps in 1.1's outline, pins and pin order (`make 1ghz-signoff`, run r22) |
| 1.2 | 2b0bd44 | 1.1's layout with timing models over the parent's transitions and loads, both modes, and the output step tables (`make fold-signoff`, run r26; the models as written at eb512b6) |
| 2.1 | 2b0bd44 | 2.0's layout with the same kind of models and step tables (`make 1ghz-signoff`, run r26; the models as written at a92d74a) |

Release 1.0 read only `req_pc[20:2]`, so two branches 2 MB apart aliased.
Release 1.1 XORs bits 45:21 onto bits 20:9 ahead of the request register
(`doc/interface.rst` as patched by `eco/fold`). The 1.0 RTL, bench and
scripts are unchanged, and `make signoff` still builds 1.0 byte for byte. The
ECO adds 50 cells in free sites (25 port buffers and 25 XOR2), moves and
resizes no 1.0 cell, and routes 87 nets again in a window, with every other
wire kept.

## Status

**SIGNOFF PASS for all three releases.** Release 1.0 is signed off by `make signoff` in
two clean clones (run r18) and again in a third (run r19, 29 checks passed,
byte-identical hand-off views and the same figures), and under `signoff run
--release` (r18, 30 passed). Release 1.1 is signed off by `make
fold-signoff` and by `signoff run signoff/itp_fold.toml --release` in the
clone of r19 (run r20: `make fold-signoff` SIGNOFF PASS with 30 checks passed and every own check passed, then the release run SIGNOFF PASS with 31 passed), with equivalence proved against the
patched RTL and the frozen table met. Release 2.0, the 1 GHz grade, was built
from RTL in a clean clone by `make 1ghz` and signed off there (run r22): `make
1ghz-signoff` SIGNOFF PASS with 28 checks passed and every own check passed,
then `signoff run signoff/itp_1ghz.toml --release` SIGNOFF PASS with 30 passed, the lock check and the record included. Its stage keys leave every 1.0 and 1.1 stage as it was (r22).

**Releases 1.2 and 2.1: SIGNOFF PASS, and the model check passed.** Run
r26 rebuilt every layout from an empty build on a replaced machine, in a
clone at a path of the same length as r19's, with the same ECO figures and
the checksums of r19 (1.0) and r22 (the grade), and every committed view
byte for byte. At 2b0bd44 it ran `make signoff THREADS=7` and `make
1ghz-signoff THREADS=8` side by side: SIGNOFF PASS itp (29 passed), itp_fold (30 passed) and itp_1ghz (29 passed), the model check passed for both releases with the step tables that it measured equal to the committed ones, own checks 5 of 5 in each, and both targets exited 0. Then `signoff run
signoff/itp_fold.toml --release` and `signoff run signoff/itp_1ghz.toml
--release`, run beside the targets' last parts at the same commit, gave SIGNOFF PASS with 31 and 30 passed. The model check's bar between points is 2 ps,
or, in the one load segment of an output that holds that output's own step,
2 ps plus half the step of the same figure (plan, Check of the models): OpenSTA's delay
calculation turns to another form of the port net's pi model at one load per
output, and the delay and transition jump by up to 10.6 ps there, which no
table can follow to better than half the jump. The largest differences were
0.95 ps at grid points, 1.99 ps between points outside the step segments, and in step segments 5.26 ps against a bar of 7.31 ps (`ring_out[5]` of 1.2 at FF, step 10.61 ps) and 4.18 ps against 6.16 ps (`scan_out[0]` of 2.1 at FF, step 8.32 ps) (`runs/r26_releases_1_2_and_2_1.rst`).

CI (`.ci/run`) on a clean clone of 2b0bd44, with the environment emptied, passed 42 checks and failed none, in 65 min 18 s at 8 threads while the sign-off runs of r26 shared the machine; the later commits change documents and records only.

Closed:

- The specification (`doc/interface.rst`) and the review table with a test or
  run for every finding, including the review of release 1.1.
- Full-size RTL with `NUM_TABLES` = 14 (run r01), frozen with the outline
  derived from its netlist (r08).
- A repeatable build: clean clones at different paths and in the login and
  `.ci/run` environments give byte-identical netlists and databases at a fixed
  thread count (r12, r15, r16, r18). Run r19 gives the checksums of release
  1.0's synthesized netlist and final database.
- The testbench and reference model, with the configuration-pending status
  checked at every ring cycle of a transfer and every ring address written
  and read back (r19), and the fold cases of 1.1 (all twelve runs fail on
  1.0's RTL).
- Constraints for `func` and `shift`, and a make-driven flow from RTL to GDS
  with content-hashed stage keys; hand-off views keyed the same way.
- Nine scan chains, checked by a shift simulation through every chain.
- An ECO stage for timing (1.0) and a functional ECO (1.1), both legalizing
  only new cells and routing only their nets in a window.
- Timing models that agree with the flat block at SS, TT and FF, for 1.0 and
  1.1 at ideal edges, and integration notes that say what changes for the
  parent in each release.
- The generator of the views of 1.2 and 2.1: timing models with the pins'
  transitions and the outputs' loads as table axes, transitions at the port,
  input capacitance, limits and the scan ports' arcs, one pair per corner for
  both modes, reviewed before the first run (review rows 32 to 37), and the
  check that compares them with the flat block at every grid point and
  midpoint, seen failing on a dropped axis and a moved entry in CI.
- The configuration handshake driven at six locked ring phases at both core
  periods (`core_reset`), which catches the grade's former survivor; main
  draws of 28 of 30 and 20 of 20 for 1.0, 1.1 and the grade.
- Scan chain lengths of the final netlists, the least reset pulse at the
  pins and a halo for the parent, with two copies checked at the seam (run
  r23, integration notes).
- Releases 1.2 and 2.1 signed off by `signoff` in one clone, under
  `--release` as well, with the layouts rebuilt from an empty build and the
  views byte for byte, and the model check passed within its bars, the
  step-segment bar included (run r26). The step table of every output, corner
  and release is committed beside the models, and `doc/port_steps.rst` gives
  it to the parent.
- Mutation seeds 7, 11 and 23 drawn again on the present bench for 1.1 and
  the grade (run r25), their survivors argued in `doc/verification.rst`.
- The worst setup and hold paths of each mode at SS and FF
  (`runs/r19_worst_paths.txt`), and three further DRC draws on 1.0's GDS
  (r19).
- The 1 GHz grade (release 2.0): the plan's grade section, reviewed before
  its first full run (review rows 25 to 31), the path classes read after
  placement and fixed at their cause (table order of the floorplan, no RVT in
  repair), the grid strengthened from 1.1's drop map, hold repaired in the
  ECO in both modes, 287 SLVT cells, and views in `handoff/1ghz/` whose
  outline, signal pins and pin order are 1.1's.

Open:

- Mutant survivors, each argued in `doc/verification.rst`: in the main draw
  of 1.0, 1.1 and the grade, `cfg_ack` stuck at 1 in the configuration
  handshake's armed state (it moves only the first rise of `req_ready` after
  a core reset, within the specification's bound, at the same edge as the
  unchanged design reset one cycle later) and a clock gate's test enable
  stuck at 0 (it shows only while `scan_en` is high, and sign-off's design
  check refuses a checker bound to the gate). Seeds 7, 11 and 23, drawn
  again on the present bench for 1.1 and the grade (run r25), left one to
  three more each, the same as before and the same in both (30 of 30 and
  19 of 20; 28 of 30 and 19 of 20; 27 of 30 and 20 of 20).
- 1.0's timing models are kept as released: `func` only, at an ideal
  transition on the input and clock pins (20 ps there moves clock to output
  and insertion by up to 6.5 ps at SS), with the output driver's transition
  tables and reset arcs that take the synchronizer's clock latency off the
  requirement. 1.2 and 2.1 replace them for the parent.
- In the load segment of an output that holds its step, the models of 1.2
  and 2.1 may differ from flat timing by up to 2 ps plus half the step (at
  most 7.31 ps, `ring_out[5]` of 1.2 at FF), since a table cannot follow the
  step of OpenSTA's delay calculation; the bar says so, and the parent gets
  the table (`doc/port_steps.rst`).
- The models of 1.2 and 2.1 carry both modes in one pair with `scan_en`
  free, so in `shift` some arcs are pessimistic by what that mode does not
  reach (2.1 at SS: `ring_in` setup by up to 174 ps and hold by 62 ps, the
  latest `ring_clk` insertion by 14 ps), and they take every input at one
  transition and every output at one load at a time.
- Final databases do not always repeat in their bytes across machines at a
  checkout path of the same length: 1.0's differed from r19's in r23 and
  equals it again in r26, and 1.1's differs between r23 and r25/r26. Their
  ECO figures, views (byte for byte) and sign-off are the same each time. The
  grade's database equals r22's byte for byte in every rebuild.
- The GDS streams the pins on the pin datatype only, with drawn metal from
  0.133 to 0.144 um inside the die edge, and 22 macro-halo blockage shapes
  reach 0.9 um past the die; no merged parent layout has checked either.
  Two copies were checked at the seam on the GDS only, not by a parent's
  router, and no mirrored copy has been timed.
- The scan wire is about 2,650 um a chain; the 1.0 ECO's delay cells are
  chosen from `func` mode only (the grade's ECO repairs both modes); SRAM
  timing and power rest on typical-only models, so those figures are
  estimates.
- The grade's abstract differs from 1.1's in its M8 obstructions, which
  reach 6.3 and 4.4 um further east (integration notes); its signal pins,
  outline and M9 supply pins are 1.1's.
- Releases 1.0 and 1.1 keep the table order whose carry-save groups cross
  the die (review row 25), because their layout is released. Only the grade
  places each group's tables in one column.


The 850 MHz figures below are those of release 1.1 (run r20) and the 1 GHz
figures those of release 2.0 (run r22), whose layouts 1.2 and 2.1 keep, unless
a cell names another run.

## Targets

| target | specification, 850 MHz | 1.1 and 1.2 (850 MHz), measured | specification, 1 GHz | 2.0 and 2.1 (1 GHz), measured |
|---|---|---|---|---|
| core clock at SS, 5% OCV, 35 ps uncertainty | 1,176 ps, slack >= 0 | +6.4 ps routed and extracted (`signoff`, both modes; 1.0 the same, r19) | 1,000 ps, slack >= 0 | +3.7 ps routed and extracted (`signoff` slack, both modes) (r22) |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +7.6 ps (`signoff`, both modes) | slack >= 0 | +7.0 ps (`signoff` slack, both modes), after 13 ECO delay cells timed in both modes |
| ring clock | 10 ns, asynchronous | crossings bounded at 1,176 ps; `signoff` crossings pass | 10 ns | crossings bounded at 1,000 ps; `signoff` crossings pass |
| port budgets | 470 / 645 ps in, 530 ps out | met in `signoff` | 400 / 549 ps in, 451 ps out | met in `signoff` |
| lookup rate | 100% | 100% (bench `workload`) | 100% | 100% (bench `workload` at 1 ns) |
| latency, accept to prediction | at most 5 cycles | 5 in every run | at most 5 cycles | 5 in every run |
| clock insertion delay | at most 350 ps | `clk` 310.8 ps at SS, 246.4 ps at TT, 208.9 ps at FF, extracted over every sink; `ring_clk` 144.8 ps at SS | at most 350 ps | `clk` 320.5 ps at SS, 258.8 ps at TT, 222.5 ps at FF, extracted over every sink; `ring_clk` 139.2 ps at SS |
| clock skew | at most 80 ps | `clk` 67.8 ps at SS, 57.2 ps at TT, 51.1 ps at FF; `ring_clk` 14.9 ps at SS | at most 80 ps | `clk` 68.1 ps at SS, 60.7 ps at TT, 55.9 ps at FF; `ring_clk` 19.9 ps at SS |
| SLVT share | at most 35% of cells | 0.00% | at most 35% of cells | 0.71% of the cells other than taps (287 cells); LVT 99.33% of all cells, RVT only the 13 ECO delay cells |
| outline | 3:2 rectangle, 50% starting utilization | frozen 231.66 x 154.44 um core, 50.0%; die 233.82 x 156.60 um, 36,616 um2 against the goal of 36,617 | 1.1's die, at most 36,617 um2, 1.1's pin positions and order | 1.1's core and die (36,616 um2), 50.07% starting utilization; outline and 199 signal pins equal to 1.1's abstract, pin order equal |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, clocks on M4 to M7; no routing or deck marker | the same | signals on M2 to M7 (1,154 um on M7), clocks on M4 to M7; no routing or deck marker |
| static IR drop | at most 2% per rail (macros 1.8 / 1.1 mW) | 1.79% (12.5 mV) on the worst rail at 99.95 mW (TT workload), fed over the M9 supply pins | at most 2% per rail (macros 2.12 / 1.30 mW) | 1.38% (9.7 mV) on VSS and 1.22% on VDD at 117.69 mW, with M5 and M7 straps added below M8 |
| power at the TT workload | | 99.95 mW: macros 87.28, clock tree 3.98, other flops 5.24, other logic 3.46, of which leakage 2.87 | | 117.69 mW: macros 102.23, clock tree 4.92, flops 6.15, other logic 4.39, of which leakage 2.90 |
| cell count | planned about 39,000 placed cells at 14 tables (first estimate 48,000) | 38,788 placed cells (the final netlist without taps, fill and decap), 36,181 synthesized; 1.0: 38,738 and 36,081 (r19) | at most 96,000 | 40,554 placed cells, 36,232 synthesized |
| ECO of 1.1 | no 1.0 cell moved, removed or resized; at most 100 cells added besides fill | 0 moved, 0 removed, 0 resized, 50 added, 87 nets rerouted; ECO stage 407 s | | |
| scan | full scan, 100 MHz shift | 9 chains over 7,195 scan flops; the shift simulation passes on the final netlist | the same | 9 chains over 7,195 scan flops; the shift simulation passes on the final netlist |
| clock gating | ICG cells with test enable | 63 ICGx1 in synthesis, placed as 540 ICGx5 copies at their flop groups (1.0, r19) | the same | 63 ICGx1 in synthesis, placed as 608 ICGx5 copies |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 20 of 20 in the main draw with the locked ring phases (1.0 the same); with `--seed 7`, `11`, `23` on the present bench of 1.1 and the grade: 30/19, 28/19, 27/20 of 30/20 (run r25) | the same | 28 of 30 and 20 of 20 in the main draw at 1 ns with the locked ring phases (2.0: 27 of 30) |
| timing models (1.2, 2.1) | the parent's transitions and loads, both modes; 1 ps at grid points, 2 ps between, 2 ps and half the step in a step segment | 1.2's tables over data and clock transition (8 points each) and load (16 to 26 points); grid within 0.01 ps, between points 0.86 ps elsewhere and up to 5.26 ps against 7.31 ps in step segments (`ring_out[5]` at FF); step tables committed (run r26) | the same | 2.1's tables, load 18 to 22 points; grid within 0.95 ps, between points 1.99 ps elsewhere and up to 4.18 ps against 6.16 ps in step segments (`scan_out[0]` at FF) (run r26) |
| four-state reset | no control output unknown after reset | none unknown, on the RTL, the placed netlist (CI) and both final netlists (r19, r20) | the same | none unknown on the final netlist |
| coverage | 90% of lines and branches | 100% and 100% (337 lines, 145 branches) | the same | 100% and 100% at 1 ns (`make 1ghz-function`) |

## Documents

- `doc/plan.rst`: the block plan, with its floorplan, clocking and budgets.
- `doc/interface.rst`: the specification of every port, register and ordering rule.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/verification.rst`: the testbench, its runs and the reference model.
- `doc/releases.rst`: the release list, with each release's commit and run.
- `eco/fold/`: the patches of release 1.1 to the specification, RTL, model and benches.
- `runs/layout_1ghz.png`: the routed 1 GHz grade without fill, drawn like the picture above (run r22).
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
| `make signoff` | release 1.0: every stage from RTL to GDS, the hand-off views and their timing-model check (1.0's models as released), `signoff run` in both modes and the project's own checks on the final views; then `make fold-signoff` |
| `make fold-signoff` | releases 1.1 and 1.2: the ECO stage on 1.0's final database, fill and GDS, the synthesis of the patched copy, the hand-off views with 1.2's timing models and their check, `signoff run signoff/itp_fold.toml` and the project's own checks on the ECO's final views |
| `make fold-source`, `fold-synth`, `fold`, `fold-gds`, `fold-handoff` | the parts of release 1.1: the patched copy of the tree under `build/fold/source/` and its synthesis, the ECO stage, its GDS and its hand-off views under `build/fold/` |
| `make fold-function` | the function group of `signoff` on release 1.1's patched copy |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the bench with mutation testing |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | the flow stages, each saving a database under `build/flow/` |
| `make flow-ci` | the flow through placement with its own checks |
| `make clock-check` | insertion and skew over every sink at SS, TT and FF, on the clock-tree database |
| `make scan-check` | the scan shift simulation on the placed netlist |
| `make final-checks` | the project's own checks on the final database and netlist |
| `make handoff` | the hand-off views of 1.0 under `build/handoff/`: GDS, abstract LEF, netlist, SPEF, a late and an early Liberty timing model for SS, TT and FF, the SDC of each mode and the pin order |
| `make timing-model-check` | 1.0's hand-off timing models against the flat block's timing at SS, TT and FF |
| `make early` | `signoff run --early` on the placed database |
| `make 1ghz-signoff` | releases 2.0 and 2.1, the 1 GHz grade: `make 1ghz` (the patched copy under `build/1ghz/source/`, every stage from RTL to GDS in `build/1ghz/flow/` and the views in `build/1ghz/handoff/`, with 2.1's timing models), the timing-model check, the abstract against 1.1's, `signoff run signoff/itp_1ghz.toml` and the project's own checks on the grade's final views |
| `make 1ghz-synth`, `1ghz-place`, `1ghz-cts`, `1ghz-groute`, `1ghz-route`, `1ghz-eco`, `1ghz-gds`, `1ghz-handoff` | the grade's stages and views |
| `make 1ghz-function` | the function group of `signoff` on the grade (1.1's bench at 1 ns) |

A stage is redone when the content of its inputs changes. `THREADS` (default
8, for example `make signoff THREADS=6`) sets the threads of each OpenROAD
stage and of `signoff run`; results repeat at a fixed thread count.

`make ci` runs the function group of `signoff` (lock, design, bench, coverage,
mutants) for both releases beside the flow through placement, which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply pin. It then runs `signoff run --early` on the placed database, the
floorplan and SLVT checks, the four-state reset check on the RTL and the placed
netlist, the scan shift simulation on the placed netlist, and every own check
against its bad input in `tests/cases/`. It ends with a line `N passed, N failed`.

The project's own checks, each seen failing on its bad input:

| check | what it measures | bad input |
|---|---|---|
| `scripts/clock_report.tcl` | insertion from the clock pin and skew over every flop and macro clock pin, each corner, against 350 and 80 ps | the placed database, which has no tree (in CI), and `tests/cases/clock_late_sink.tcl` (run r05) |
| `scripts/count_vt` | SLVT share of the cells other than taps, fill and decap, at most 35% | `tests/cases/count_vt_slvt.v` (in CI) |
| `scripts/compare_abstract` | the grade's abstract against 1.1's: outline and every signal pin's shapes | a copy of 1.1's abstract with `clk` moved (in CI) |
| `scripts/check_floorplan.tcl` | starting utilization and 3:2 outline (for the grade, utilization under the placement density), macro legality and orientation, keep-outs, pin sides, scan flops, routing layers | `tests/cases/floorplan_*` (in CI) |
| `scripts/check_reset` | four-state reset simulation in Icarus: no control output unknown after reset | `tests/cases/reset_*.patch` (in CI) |
| `scripts/scan_shift` | a random pattern shifted through every chain, lengths and clocks against the chain report | `tests/cases/scan_cut_chain.sed`, `tests/cases/scan_mixed_clock.sed` (in CI) |
| `scripts/check_timing_model` | each port's setup and hold requirement, the resets' slack, clock to output and port transition (late and early) and the clock pins' insertion in the Liberty models, read for max and min analysis as the parent reads them, against the flat block with its SPEF, at every grid point and midpoint of each table, in `func`, `shift` and with `scan_en` free, within 1 ps on the grid and 2 ps between, or 2 ps and half the step of the same figure in the one load segment of an output that holds its step (step table measured by the check with `scripts/port_steps.tcl` on the same database and SPEF), at SS, TT and FF; 1.0's scalar models at ideal edges within 1 ps or 1% | `tests/cases/timing_model_dropped_axis.py` and `timing_model_moved_entry.py`, and with `timing_model_step_entry.py` an entry beyond a step segment's bar, a step moved into the next segment and a missing step table, against the committed models and step tables (in CI); `timing_model_late_output.sed` (run r16, SS) |
| `scripts/reset_pulse.tcl` | least low pulse at `rst_n` and `ring_rst_n` at each corner: Liberty width at the synchronizers' reset pins plus the fall-rise distortion from the pin, with SPEF and derates; every reset load must be a synchronizer | `tests/cases/reset_pulse_unconnected.tcl` (run r23) |
| `scripts/parent_halo` | distance the parent keeps from each edge by layer and for its cells, from the abstract, the technology LEF and the deck | `tests/cases/parent_halo_pin_outside.sed` (run r23) |
| `scripts/abutment_drc` | two copies at the west edge (mirrored) and side by side, checked by the platform's deck against each copy alone | `--overlap 2.2` (run r23) |
| `scripts/port_steps.tcl` | a measurement, not a pass or fail: for each output port, the load bracket (0.005 fF, cut at the model's load axis) at which OpenSTA's delay calculation turns to the zero-C2 form of the port net's pi model, and the step of each of the port's delays and transitions there, at one corner a session; writes the step table that the model check reads (`handoff/1.2/itp_steps_*.txt`, `handoff/1ghz/itp_steps_*.txt`, which `make fold-signoff` and `make 1ghz-signoff` require to equal the measured ones) | a missing SPEF (run r24) |
| `scripts/steps_rst` | a generator, not a pass or fail: writes the step list for the parent (`doc/port_steps.rst`) from the committed step tables, and stops without writing on a missing table or a line it does not understand | a missing step table (seen before the tables were committed: `steps_rst: handoff/1.2/itp_steps_SS.txt does not exist`, status 1, no file written) |
