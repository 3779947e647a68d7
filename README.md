# itp: perceptron indirect branch target predictor

`itp` predicts the target of an indirect branch for one server core. Fetch sends a
46-bit branch address and gets a predicted target exactly five cycles later, chosen
by a perceptron over 14 weight tables (256 x 64 SRAMs) and an 8-way, 128-set target
cache (128 x 64 SRAMs). The branch unit resolves each prediction by its record ID,
mispredicted and low-margin ones train the weights, and a squash removes wrong-path
predictions and restores the path history exactly. A register ring carries the
configuration and event counters. The block is one flat level in ASAP7, in two
speed grades of one outline and pin order: 850 MHz (1,176 ps, releases 1.0 to
1.3) and 1 GHz (1,000 ps, releases 2.0 to 2.2). The tree holds releases
1.3 and 2.2, which mend the register ring so that a frame cut by a ring
reset is lost instead of being served; both are built from RTL and signed
off at 8166322 (run r28). Releases 1.0 to 2.1 are signed off and build at
their commits (see Releases).

![itp 1.3, routed, without fill](runs/layout_1_3.png)

Release 1.3 as routed in run r28, without filler cells, drawn by
`scripts/layout_picture.py` from the final DEF: weight-table macros in blue,
standard cells in green, the clock tree in red and signal wiring in grey.
Five weight-table columns stand against the north edge (the fifth in the
middle), the two target-cache columns at the south end of the centre, and the
logic in the channels between them. 1.1's picture of run r20 is
`runs/layout_final.png`.

## Releases

Each release is named by its commit in `doc/releases.rst`, with the run that
signed it off. Each builds at its own commit (1.0 also at 2b0bd44, byte for
byte): at 2b0bd44, `make signoff` builds 1.0 and then 1.1 and 1.2 by the fold
ECO, and `make 1ghz-signoff` builds 2.0 and 2.1. From cd46673 on, the tree's
RTL holds the fold and the mended ring hop, and `make signoff` and `make
1ghz-signoff` build releases 1.3 and 2.2 from it.

| release | commit | what it is |
|---|---|---|
| 1.0 | 35af58c | the whole block from RTL to GDS (`make signoff`, run r18, rebuilt in r19) |
| 1.1 | 4e23de4 | 1.0 with address bits 45:21 folded into the tag, by an ECO on 1.0's routed database (`make fold-signoff`, run r20) |
| 2.0 | 35c3406 | the 1 GHz grade: 1.1's RTL built from RTL to GDS at 1,000 ps in 1.1's outline, pins and pin order (`make 1ghz-signoff`, run r22) |
| 1.2 | 2b0bd44 | 1.1's layout with timing models over the parent's transitions and loads, both modes, and the output step tables (`make fold-signoff`, run r26; the models as written at eb512b6) |
| 2.1 | 2b0bd44 | 2.0's layout with the same kind of models and step tables (`make 1ghz-signoff`, run r26; the models as written at a92d74a) |
| 1.3 | 8166322 | the register ring's frame format mended and the fold of 1.1 in the RTL, built from RTL with 1.0's stages (`make signoff`, runs r27 and r28) |
| 2.2 | 8166322 | the same RTL at 1,000 ps with 2.0's stages (`make 1ghz-signoff`, runs r27 and r28) |

Release 1.0 read only `req_pc[20:2]`, so two branches 2 MB apart aliased.
Release 1.1 XORs bits 45:21 onto bits 20:9 ahead of the request register, by
an ECO on 1.0's routed database that adds 50 cells in free sites (25 port
buffers and 25 XOR2), moves and resizes no 1.0 cell, and routes 87 nets
again in a window. The ECO's patches and scripts (`eco/fold`, `flow/fold.mk`,
`flow/fold_eco.tcl`, `flow/fold_edit.tcl`, `scripts/fold_paths.tcl`,
`signoff/itp_fold.toml`) stay in the tree as its record, outside the build
and CI, and run at 2b0bd44. Releases 1.3 and 2.2 change the ring's frame
format (Interface, Register ring), and the ring's sender in the parent must
follow it.

## Status

**Releases 1.3 and 2.2: SIGNOFF PASS** at 8166322 (runs r27 and r28). The
tree holds their RTL: the fold of 1.1 and the mended ring hop, whose symbols
carry their class in bits 7:6 so that a hop drops a frame that a ring reset
has cut (plan, Releases 1.3 and 2.2). The bench and the hop's unit test pass
with the new format, and the ring run's cut frames fail on the RTL before
the mend. Both layouts are built from RTL, from an empty build, with the
stages and settings of 1.0 (1.3) and of 2.0 (2.2). Their ECO stage also
mends clock drivers whose registers see more than 56 ps of slew at TT, or
whose rails have no strap via within 5.4 um (`flow/eco_cells.tcl`, review
row 44): it took one clock gate of 1.3 to ICGx6p67DC and moved one BUFx24
of 2.2's tree 2.43 um north. The models, mode SDCs and step tables are
committed in `handoff/` and `handoff/1ghz/` (`runs/r27_releases_1_3_and_2_2.rst`
for the layouts from RTL, `runs/r28_clock_driver_eco.rst` for the ECO and
the sign-off). The measured figures are in Targets below.

In a clone of 8166322, `signoff run --release` gave **SIGNOFF PASS** for
`itp` and `itp_1ghz`, 30 checks passed each (frozen, antenna, levels and
faults not applicable). `make signoff` and `make 1ghz-signoff` in the same
clone gave SIGNOFF PASS with 29 checks passed each (`record` not judged
while it records), and every other part passed: the model check passed all
171 result lines of each release, with the measured step tables equal to
the committed ones (`runs/r28_model_check.txt`), the abstracts' outline and
signal pins equal 1.1's, and the own checks passed 5 of 5 each. The
targets' `--record` rewrote the rows of `itp` and `itp_1ghz` in
`runs/signoff.csv`.

**Releases 1.0 to 2.1: SIGNOFF PASS**, each at its commit: 1.0 by `make
signoff` in runs r18 and r19 and under `--release` in r18, 1.1 by `make
fold-signoff` and `--release` in r20, 2.0 by `make 1ghz-signoff` and
`--release` in r22, and 1.2 and 2.1 at 2b0bd44 by `make signoff`, `make
1ghz-signoff` and `--release` in r26, on layouts rebuilt from an empty build
with every view byte for byte. Their figures are in their run records.

CI (`.ci/run`) on a clean clone of 78d7140, with the environment emptied,
passed 42 checks and failed none, in 27 min at 8 threads (and on 8166322 in
38 min at 4 threads beside the sign-off runs of r28); the later commits
change documents only.

Closed:

- The specification (`doc/interface.rst`) and the review table with a test or
  run for every finding, including the review of release 1.1.
- Full-size RTL with `NUM_TABLES` = 14 (run r01), frozen with the outline
  derived from its netlist (r08).
- A repeatable build: clean clones at different paths and in the login and
  `.ci/run` environments give byte-identical netlists and databases at a fixed
  thread count (r12, r15, r16, r18). Run r19 gives the checksums of release
  1.0's synthesized netlist and final database; run r28 ran the ECO stages of
  1.3 and 2.2 again at another path and got their databases byte for byte.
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
- The ring hop of 1.3 and 2.2: the new frame format in the specification,
  RTL, model and bench, the cut frames at every place of the cut in the ring
  run (the previous hop's reset and the hop's own, with the rest of each
  frame sent on after the release), which fails on the RTL before the mend,
  and the cut cases of the hop's unit test (run r27). 25 of the 27 RTL and
  memory bad-input patches are caught by the bench, the same two as before.
- Mutation draws on the present RTL and bench (runs r27 and r28, figures in
  Targets), with the same survivors as in 1.1 and the grade, argued in
  `doc/verification.rst`.
- The floorplan check holds the starting utilization within 1 point of 50%,
  as the plan says, seen failing at an expected 48.5% in CI.
- The worst setup and hold paths of each mode at SS and FF
  (`runs/r19_worst_paths.txt`), and three further DRC draws on 1.0's GDS
  (r19).
- Releases 1.3 and 2.2 signed off by `signoff` under `--release` and in
  `make signoff` and `make 1ghz-signoff` at 8166322 (run r28), with the ECO
  stage's clock-driver rule for slew at TT and rail feed (review row 44).
- The 1 GHz grade (release 2.0): the plan's grade section, reviewed before
  its first full run (review rows 25 to 31), the path classes read after
  placement and fixed at their cause (table order of the floorplan, no RVT in
  repair), the grid strengthened from 1.1's drop map, hold repaired in the
  ECO in both modes, 287 SLVT cells, and views in `handoff/1ghz/` whose
  outline, signal pins and pin order are 1.1's.

Open:

- The grid leaves some rail segments without a strap feed: in both grades
  the M5 straps over the two target-cache columns end 2.3 to 2.5 um above
  the columns' tops, so a rail in that band can run about a column's width
  (20 um on 2.2 in run r27) from its last via (straps read on the final
  databases of run r28). The ECO stage judges
  only clock drivers there; other cells on such a segment are not judged,
  and r27's drop map showed them drawing 2.5 uW on the worst segment. The
  grid itself is unchanged.
- The ECO stage's clock-driver check was seen failing by hand on r27's final
  databases (it names the two drivers that sign-off failed); CI builds no
  routed block, so no CI case runs it.
- 1.3's `clk` skew at SS is within 0.2 ps of the 80 ps limit (Targets), so
  any change to its clock tree can break it.
- Mutant survivors, each argued in `doc/verification.rst`: in the main draw
  (run r28, as in 1.0, 1.1 and the grade), `cfg_ack` stuck at 1 in the configuration
  handshake's armed state (it moves only the first rise of `req_ready` after
  a core reset, within the specification's bound, at the same edge as the
  unchanged design reset one cycle later) and a clock gate's test enable
  stuck at 0 (it shows only while `scan_en` is high, and sign-off's design
  check refuses a checker bound to the gate). Seeds 7, 11 and 23 (run r27)
  left one to three more each, the same as in every earlier draw.
- The handshakes between the domains need a least reset pulse, which the
  interface now gives (Reset): `ring_rst_n` low for 3 `clk` cycles plus 1
  ring cycle and `rst_n` for 4 ring cycles plus 1 `clk` cycle while the other
  domain runs. A shorter pulse can leave a handshake a round out of phase
  (found at a 0.2 ns ring clock, review row 43); the RTL has no fix. The
  ring rule comes from the condition read in the RTL and 67,296 aimed pulses
  in a copy of the bench with handshake monitors, the core rule from sweeps
  alone (faults up to 2.63 ring cycles). The committed bench has no such
  monitor, and some of its own core resets are shorter than the rule
  (`core_reset`, `random` seeds 1 and 3), where the monitors saw the fault
  and the bench's port checks did not.
- 1.0's timing models are kept as released: `func` only, at an ideal
  transition on the input and clock pins (20 ps there moves clock to output
  and insertion by up to 6.5 ps at SS), with the output driver's transition
  tables and reset arcs that take the synchronizer's clock latency off the
  requirement. The models of 1.2 and later releases replace them for the
  parent.
- In the load segment of an output that holds its step, the table models
  may differ from flat timing by up to 2 ps plus half the step (at most
  7.48 ps, `ring_out[5]` of 1.3 at FF), since a table
  cannot follow the step of OpenSTA's delay calculation; the bar says so,
  and the parent gets the table (`doc/port_steps.rst`).
- The models of 1.2 and later releases carry both modes in one pair with
  `scan_en` free, so in `shift` some arcs are pessimistic by what that mode
  does not reach (run r28 at SS: `ring_in` setup by up to 230 ps and hold by
  22 ps and the latest `clk` insertion by 19 ps on 1.3, and 277 ps, 25 ps and
  7.4 ps of `ring_clk` insertion on 2.2), and they take every input at one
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
- Releases 1.0, 1.1 and 1.3 keep the table order whose carry-save groups
  cross the die (review row 25): 1.3 is built with 1.0's stages and
  settings, since the mend asks for no other change. Only the grade places
  each group's tables in one column.

## Targets

Measured on releases 1.3 and 2.2 at 8166322. In the table, `signoff` is
`signoff run --release` of run r28, and the own checks are the project's
scripts in `make signoff` and `make 1ghz-signoff` of the same run.

| target | specification, 850 MHz | 1.3, measured | specification, 1 GHz | 2.2, measured |
|---|---|---|---|---|
| core clock at SS, 5% OCV, 35 ps uncertainty | 1,176 ps, slack >= 0 | +7.5 ps routed and extracted, both modes (`signoff`, r28) | 1,000 ps, slack >= 0 | +7.9 ps routed and extracted, both modes (`signoff`, r28) |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +7.7 ps at FF, both modes, after 9 ECO delay cells at 8 endpoints (`signoff`, r28) | slack >= 0 | +6.4 ps at FF, both modes, after 2 ECO delay cells (`signoff`, r28) |
| ring clock | 10 ns, asynchronous | 243 crossings, bounded at 1,176 ps; crossings pass (`signoff`, r28) | 10 ns | 243 crossings, bounded at 1,000 ps; crossings pass (`signoff`, r28) |
| port budgets | 470 / 645 ps in, 530 ps out | met at SS, TT and FF (`signoff`, r28) | 400 / 549 ps in, 451 ps out | met at SS, TT and FF (`signoff`, r28) |
| lookup rate | 100% | 100%, bench `workload` (`signoff`, r28) | 100% | 100%, bench `workload` at 1 ns (`signoff`, r28) |
| latency, accept to prediction | at most 5 cycles | 5 in every bench run (`signoff`, r28) | at most 5 cycles | 5 in every bench run at 1 ns (`signoff`, r28) |
| clock insertion delay | at most 350 ps | `clk` 321.8 ps at SS, 255.0 ps at TT, 216.4 ps at FF, extracted, over every sink; `ring_clk` 141.2 ps at SS (own check, r28) | at most 350 ps | `clk` 303.6 ps at SS, 242.1 ps at TT, 206.4 ps at FF, extracted, over every sink; `ring_clk` 141.2 ps at SS (own check, r28) |
| clock skew | at most 80 ps | `clk` 79.8 ps at SS, 64.9 ps at TT, 57.2 ps at FF; `ring_clk` 15.4 ps at SS (own check, r28) | at most 80 ps | `clk` 56.5 ps at SS, 50.8 ps at TT, 47.3 ps at FF; `ring_clk` 21.1 ps at SS (own check, r28) |
| clock slew at the register pins | at most 60 ps at TT | 47.4 ps, worst of 7,199 pins (`signoff`, r28) | at most 60 ps at TT | 47.7 ps, worst of 7,199 pins (`signoff`, r28) |
| SLVT share | at most 35% of cells | 0.00%, no SLVT cell (own check, r28) | at most 35% of cells | 1.51% of the 40,263 cells other than taps, fill and decap (607 cells); RVT only the 2 ECO delay cells (own check, r28) |
| outline | 3:2 rectangle, 50% starting utilization | 1.1's outline: 231.66 x 154.44 um core, die 233.82 x 156.60 um, 36,616 um2 against the goal of 36,617; 50.1% at the floorplan (own check, r28); abstract and pin order equal to 1.1's byte for byte (r28) | 1.1's die, at most 36,617 um2, 1.1's pin positions and order | 1.1's core and die (36,616 um2), 50.1% at the floorplan (own check, r28); outline and 199 signal pins equal to 1.1's abstract, pin order equal (r28) |
| signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 (1,576 um on M7), 0 routing violations, and no deck marker outside the rules that stock blocks break, on 77 of 384 windows (`signoff`, r28); clocks on M4 to M7 (own check, r28) | the same | signals on M2 to M7 (2,225 um on M7), 0 routing violations, and no deck marker outside the rules that stock blocks break, on 77 of 384 windows (`signoff`, r28); clocks on M4 to M7 (own check, r28) |
| static IR drop | at most 2% per rail (macros 1.8 / 1.1 mW) | 1.79% (12.5 mV) on VSS and 1.60% (11.2 mV) on VDD at 99.77 mW, fed over the M9 supply pins (`signoff`, r28) | at most 2% per rail (macros 2.12 / 1.30 mW) | 1.38% (9.66 mV) on VSS and 1.22% (8.52 mV) on VDD at 117.51 mW, with M5 and M7 straps added below M8 (`signoff`, r28) |
| power at the TT workload | | 99.77 mW: macros 87.27, clock tree 3.91, other flops 5.15, other logic 3.44, of which leakage 2.87 (`signoff`, r28) | | 117.51 mW: macros 102.24, clock tree 4.73, other flops 6.10, other logic 4.44, of which leakage 2.90 (`signoff`, r28) |
| cell count | planned about 39,000 placed cells at 14 tables (first estimate 48,000) | 39,141 placed cells (the final netlist without taps, fill and decap), 36,207 synthesized (`signoff`, r28) | at most 96,000 | 40,263 placed cells, 36,253 synthesized (`signoff`, r28) |
| scan | full scan, 100 MHz shift | 9 chains over 7,195 scan flops, eight of 861 or 862 flops on `clk` and one of 302 on `ring_clk`; the shift simulation passes on the final netlist (own check, r28) | the same | the same chains; the shift simulation passes on the final netlist (own check, r28) |
| clock gating | ICG cells with test enable | 63 ICGx1 in synthesis, placed as 513 copies at their flop groups, 512 ICGx5 and one ICGx6p67DC from the ECO (final netlist of r28) | the same | 63 ICGx1 in synthesis, placed as 599 ICGx5 copies (final netlist of r28) |
| mutants | 85% of 30, 70% of 20 in control | main draw 28 of 30 and 20 of 20 (`signoff`, r28); with `--seed 7`, `11`, `23`: 30/19, 28/19, 27/20 of 30/20 (r27) | the same | main draw at 1 ns 28 of 30 and 20 of 20 (`signoff`, r28); no other seed drawn at 1 ns |
| timing models | the parent's transitions and loads, both modes; 1 ps at grid points, 2 ps between, 2 ps and half the step in a step segment | tables over data and clock transition (8 points each) and load (14, 16 and 19 points at SS, TT and FF); all 171 result lines pass: grid within 0.03 ps, between points 1.03 ps elsewhere and up to 5.45 ps against 7.48 ps in step segments (`ring_out[5]` at FF); step tables equal to the committed ones (r28) | the same | load 21, 24 and 28 points; all 171 result lines pass: grid within 0.31 ps, between points 1.98 ps elsewhere and up to 4.66 ps against 6.71 ps in step segments (`ring_out[7]` at FF); step tables equal to the committed ones (r28) |
| four-state reset | no control output unknown after reset | none unknown on the final netlist (own check, r28), and on the RTL and the placed netlist in CI at 78d7140 (r28) | the same | none unknown on the final netlist (own check, r28) |
| coverage | 90% of lines and branches | 100% of 340 lines and 100% of 143 branches (`signoff`, r28) | the same | 100% and 100% at 1 ns (`signoff`, r28) |

## Documents

- `doc/plan.rst`: the block plan, with its floorplan, clocking and budgets.
- `doc/interface.rst`: the specification of every port, register and ordering rule.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/verification.rst`: the testbench, its runs and the reference model.
- `doc/releases.rst`: the release list, with each release's commit and run.
- `eco/fold/`: the patches of release 1.1 to the specification, RTL, model and benches.
- `runs/layout_2_2.png` and `runs/layout_1ghz.png`: the routed 1 GHz grade of releases 2.2 (run r28) and 2.0 (run r22) without fill, drawn like the picture above.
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
| `make signoff` | release 1.3: every stage from RTL to GDS, the hand-off views, their timing-model check with the step tables measured and compared with the committed ones, the abstract's outline and signal pins against the committed abstract, `signoff run` in both modes and the project's own checks on the final views |
| `make lint` | Verilator's lint of the RTL |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the bench with mutation testing |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `final`, `gds` | the flow stages, each saving a database under `build/flow/` |
| `make flow-ci` | the flow through placement with its own checks |
| `make clock-check` | insertion and skew over every sink at SS, TT and FF, on the clock-tree database |
| `make scan-check` | the scan shift simulation on the placed netlist |
| `make final-checks` | the project's own checks on the final database and netlist |
| `make handoff` | the hand-off views of 1.3 under `build/handoff/`: GDS, abstract LEF, netlist, SPEF, a late and an early Liberty timing model for SS, TT and FF (both modes), the SDC of each mode and the pin order |
| `make timing-model-check` | 1.3's hand-off timing models against the flat block's timing at SS, TT and FF |
| `make early` | `signoff run --early` on the placed database |
| `make 1ghz-signoff` | release 2.2, the 1 GHz grade: `make 1ghz` (a copy of the tree under `build/1ghz/source/`, every stage from RTL to GDS in `build/1ghz/flow/` and the views in `build/1ghz/handoff/`), the timing-model check with the step tables, the abstract against the 850 MHz one, `signoff run signoff/itp_1ghz.toml` and the project's own checks on the grade's final views |
| `make 1ghz-synth`, `1ghz-place`, `1ghz-cts`, `1ghz-groute`, `1ghz-route`, `1ghz-eco`, `1ghz-gds`, `1ghz-handoff` | the grade's stages and views |
| `make 1ghz-function` | the function group of `signoff` on the grade (the tree's bench at 1 ns) |

A stage is redone when the content of its inputs changes. `THREADS` (default
8, for example `make signoff THREADS=6`) sets the threads of each OpenROAD
stage and of `signoff run`; results repeat at a fixed thread count. Run r27
built 1.3's layout with `THREADS=6` and 2.2's with `THREADS=8`, and run r28
ran their ECO stages again at the same counts; a rebuild that is to match
them byte for byte uses those counts.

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
| `scripts/count_vt` | SLVT share of the cells other than taps, fill and decap, at most 35% | `tests/cases/count_vt_slvt.v` (in CI) |
| `scripts/compare_abstract` | the grade's abstract against 1.1's: outline and every signal pin's shapes | a copy of 1.1's abstract with `clk` moved (in CI) |
| `scripts/check_floorplan.tcl` | starting utilization within 1 point of 50% and 3:2 outline (for the grade, utilization under the placement density), macro legality and orientation, keep-outs, pin sides, scan flops, routing layers | `tests/cases/floorplan_*` (in CI), among them `floorplan_utilization_off.tcl`, which expects 48.5% |
| `scripts/check_reset` | four-state reset simulation in Icarus: no control output unknown after reset | `tests/cases/reset_*.patch` (in CI) |
| `scripts/scan_shift` | a random pattern shifted through every chain, lengths and clocks against the chain report | `tests/cases/scan_cut_chain.sed`, `tests/cases/scan_mixed_clock.sed` (in CI) |
| `scripts/check_timing_model` | each port's setup and hold requirement, the resets' slack, clock to output and port transition (late and early) and the clock pins' insertion in the Liberty models, read for max and min analysis as the parent reads them, against the flat block with its SPEF, at every grid point and midpoint of each table, in `func`, `shift` and with `scan_en` free, within 1 ps on the grid and 2 ps between, or 2 ps and half the step of the same figure in the one load segment of an output that holds its step (step table measured by the check with `scripts/port_steps.tcl` on the same database and SPEF), at SS, TT and FF; 1.0's scalar models at ideal edges within 1 ps or 1% | `tests/cases/timing_model_dropped_axis.py` and `timing_model_moved_entry.py`, and with `timing_model_step_entry.py` an entry beyond a step segment's bar, a step moved into the next segment and a missing step table, against the committed models and step tables (in CI); `timing_model_late_output.sed` (run r16, SS) |
| `scripts/reset_pulse.tcl` | least low pulse at `rst_n` and `ring_rst_n` at each corner: Liberty width at the synchronizers' reset pins plus the fall-rise distortion from the pin, with SPEF and derates; every reset load must be a synchronizer | `tests/cases/reset_pulse_unconnected.tcl` (run r23) |
| `scripts/parent_halo` | distance the parent keeps from each edge by layer and for its cells, from the abstract, the technology LEF and the deck | `tests/cases/parent_halo_pin_outside.sed` (run r23) |
| `scripts/abutment_drc` | two copies at the west edge (mirrored) and side by side, checked by the platform's deck against each copy alone | `--overlap 2.2` (run r23) |
| `scripts/port_steps.tcl` | a measurement, not a pass or fail: for each output port, the load bracket (0.005 fF, cut at the model's load axis) at which OpenSTA's delay calculation turns to the zero-C2 form of the port net's pi model, and the step of each of the port's delays and transitions there, at one corner a session; writes the step table that the model check reads (`handoff/itp_steps_*.txt`, `handoff/1ghz/itp_steps_*.txt`, which `make signoff` and `make 1ghz-signoff` require to equal the measured ones) | a missing SPEF (run r24) |
| `flow/eco_cells.tcl` (`ECO_STEP=check`) | part of the ECO stage: every clock net's driver on the extracted block at TT, the worst slew at its registers' clock pins against 56 ps and the distance from its centre to the nearest strap via on each of its rails against 5.4 um; the stage's `fix` step resizes or moves each driver it names | r27's final databases of 1.3 and 2.2 with their hand-off SPEFs (`ECO_CELLS_DATABASE`, `ECO_CELLS_SPEF`): one driver each, the ICGx5 at 61.4 ps and the BUFx24 18.93 um from a feed (run r28) |
| `scripts/steps_rst` | a generator, not a pass or fail: writes the step list for the parent (`doc/port_steps.rst`) from the committed step tables, and stops without writing on a missing table or a line it does not understand | a missing step table (seen before the tables were committed: `steps_rst: handoff/1.2/itp_steps_SS.txt does not exist`, status 1, no file written) |
