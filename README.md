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

FIGURES_STATUS

## Targets

FIGURES_TABLE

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
| `make early` | `signoff run --early` on the placed database |

`make ci` runs, in order: `signoff run --only lock,design,bench,mutants`, the flow
through placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply pin), the floorplan and
SLVT checks of our own, `signoff run --early` on the placed database, and each own
check against its bad input in `tests/cases/`. It ends with a line `N passed, N failed`.
