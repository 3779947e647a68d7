# itp: perceptron indirect branch target predictor

`itp` predicts the target of an indirect branch for one server core. Fetch sends a
46-bit branch address and gets a predicted target exactly five cycles later, chosen
by a perceptron over 14 weight tables (256 x 64 SRAMs) and an 8-way, 128-set target
cache (128 x 64 SRAMs). The branch unit resolves each prediction by its record ID,
mispredicted and low-margin ones train the weights, and a squash removes wrong-path
predictions and restores the path history exactly. A register ring carries the
configuration and event counters. The block is one flat level in ASAP7 at 850 MHz
(1,176 ps).

![Placed itp](runs/layout_place.png)

The placed block: five weight-table columns against the north edge, the two
target-cache columns at the south end of the centre, logic channels between them.

## Status

The block is at its trial netlist: specification, full-size RTL, testbench,
constraints, the flow through placement and a first clock tree. It is **not
signed off**. Each figure below names its run; `runs/table.rst` gives the commit
of every run (92381a0 for placement run r02, 1731cf5 for clock-tree run r04e, and
f99d1e4 for the bench, coverage and mutants). `.ci/run` from a clean clone of
4f55525 passed all 15 checks in 15 minutes.

Closed:

- The specification (`doc/interface.rst`) and the review table with a test or run
  for every finding.
- Full-size RTL with `NUM_TABLES` = 14, the count nearest the size estimate (run r01).
- The testbench and reference model: `signoff run --only lock,design,bench,coverage,mutants`
  passes (12 runs, mutants 27 of 30 and 19 of 20 caught, 100% of lines and
  branches with one reasoned exclusion).
- Constraints for `func` and `shift`, and the flow through placement at 1,176 ps.
  Placed setup slack at SS is -19.6 ps (run r02), inside the 5% of the period that
  this stage allows. `signoff run --early` on the placed database passes.

Open:

- A first clock-tree stage (`make cts`, run r04) exists. After the tree and its
  repair, setup misses by 1.5 ps at SS, and insertion (394.6 ps through
  make, 377.3 ps at best, against 350) and skew (103.9 ps, 86.3 at best,
  against 80) miss, set by the flops behind clock gates. Both stand in
  `signoff/pending`. The plan's trunk, H-tree and gate copies are not built yet,
  and the FF corner is not timed.
- Scan stitching, routing, GDS and a whole `signoff` run in both modes have not
  run, so nothing about them is known yet.
- The scan shift simulation through every chain does not exist yet. The
  insertion and skew check (`scripts/clock_report.tcl`) and the four-state reset
  check (`scripts/check_reset`) exist; the reset check runs in CI on the RTL and
  the placed netlist.
- RTL freeze has not been declared.
- IR drop has not been analysed.
- The placer buffers `scan_en` as a chain, not a tree (65 buffers deep in one
  placement, 10 in another). It meets its 5 ns bound, but a tree is still to be
  built.
- The locked planned size of 96,000 cells is twice the requirements' 48,000. This
  is listed in `signoff/pending` (`limits_cells`).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 35 ps uncertainty | 1,176 ps, slack >= 0 | -19.6 ps WNS placed with ideal clocks (r02); -1.5 ps WNS after the tree and repair, unrouted (r04e) | r02, r04e |
| hold at FF, 8 ps uncertainty | slack >= 0 | not measured at FF; +3.2 ps at SS after the tree | r04e |
| ring clock | 10 ns, asynchronous | constrained, crossings bounded at 1,176 ps | r02, `signoff --early` |
| lookup rate | 100% | 100% | bench `workload` |
| latency, accept to prediction | at most 5 cycles | 5 in every run | bench, all runs |
| clock insertion delay | at most 350 ps | 290.6 to 394.6 ps over 6,917 sinks at SS, estimated clock wires (377.3 ps at best, r04d) | r04e |
| clock skew | at most 80 ps | 103.9 ps at SS (86.3 ps at best, r04d) | r04e |
| SLVT share | at most 35% of cells | 0.00% (38,895 placed cells) | r02 |
| outline | 3:2 rectangle, 50% starting utilization | 231.3 x 154.2 um core, 50.05% | r02 |
| signal layers | M1 to M7, M8 and M9 for power | settings checked by `check_floorplan`; no routing yet | r02 |
| static IR drop | at most 2% per rail | not measured | |
| cell count | about 48,000 | 31,691 logic cells, 35,589 with buffers and ties | r02 synthesis |
| scan | full scan, 100 MHz shift | 7,195 scan flops, 4 reset synchronizer flops outside; chains not stitched | r02 |
| clock gating | ICG cells with test enable | 63 ICGx1 cells | r02 |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | `signoff --only mutants`, f99d1e4 |
| four-state reset | no control output unknown after reset | none unknown, on the RTL and the placed netlist; `req_ready` rose 259 cycles after `rst_n` | `scripts/check_reset`, r02 |
| coverage | 90% of lines and branches | 100% and 100% (337 lines, 145 branches) | `signoff --only coverage`, f99d1e4 |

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
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the bench with mutation testing |
| `make synth`, `floorplan`, `pdn`, `place` | the flow stages, each saving a database under `build/flow/` |
| `make flow-ci` | the flow through placement with its own checks |
| `make cts`, `make clock-check` | the clock-tree stage, and insertion and skew over every sink |
| `make early` | `signoff run --early` on the placed database |

`make ci` runs, in order: `signoff run --only lock,design,bench,coverage,mutants`, the flow
through placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply pin), the floorplan and
SLVT checks of our own, `signoff run --early` on the placed database, and each own
check against its bad input in `tests/cases/`. It ends with a line `N passed, N failed`.
