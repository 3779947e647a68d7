Tangara-ITP block plan
======================

``itp`` is the indirect branch target predictor of one server core. Fetch sends
it a branch address, and five cycles later it returns a target chosen by a
perceptron over ``NUM_TABLES`` weight tables and an 8-way target cache. The
branch unit resolves each prediction, and mispredicted or low-margin ones train
the tables. The chip carries 96 copies. The block is built in ASAP7 at 850 MHz
as one flat level. At 14 weight tables, the top of the accepted range, it
holds about 39,000 placed standard cells and 22 SRAM macros.

What is seen at the ports and registers is specified in the interface
document. This plan covers the structure, the clocking and the floorplan.

Why one level
-------------

The only repeated structure is an SRAM with its read registers. A partition
boundary there would cut the adder trees, which are the widest fan-in of the
block, so we build ``itp`` flat. Every level named in the flow and in sign-off
is the one level ``itp``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Place
   * - Request stage, ready flop
     - ``itp_request_stage``
     - south centre
   * - Lookup pipeline control
     - ``itp_lookup_pipeline``
     - centre
   * - Path history and index hash
     - ``itp_history``
     - south centre
   * - Macro port mux
     - ``itp_port_mux``
     - south centre
   * - Weight tables, target ways
     - ``itp_sram_weight``, ``itp_sram_target``
     - macro columns
   * - Read registers, tag compare
     - ``itp_read_stage``
     - beside each macro
   * - Adder trees
     - ``itp_score``
     - channels, then centre
   * - Pick with runner-up
     - ``itp_pick``
     - centre
   * - Target mux, prediction registers
     - ``itp_output_stage``
     - centre to south
   * - Record table
     - ``itp_record_table``
     - centre
   * - Squash control
     - ``itp_squash``
     - east of centre
   * - Update engine, training datapath
     - ``itp_update_engine``, ``itp_train``
     - centre and channels
   * - Clearing sweep
     - ``itp_sweep``
     - centre
   * - Counters and configuration copy
     - ``itp_core_registers``
     - north centre
   * - Ring hop and ring registers
     - ``itp_ring``
     - north centre
   * - Reset synchronizers, level synchronizers, clock gates
     - ``itp_reset_sync``, ``itp_sync2``, ``itp_clock_gate``
     - with their logic

Pipeline
--------

A request is accepted at edge 0 and its prediction is loaded into the output
registers at edge 5.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ends at edge
     - Work
   * - A accept
     - 0
     - Request into the south input registers, record allocated
   * - I index
     - 1
     - Hashes from the input and history registers, port mux, address to every
       macro, sampled by the macros. The request's path bits enter the history.
   * - R read
     - 2
     - SRAM access, read registers beside each macro, tag compare
   * - S sum
     - 3
     - Weights summed per way (three-table partial sums in the side channels,
       final add in the centre)
   * - P pick
     - 4
     - Best tag-matching way, runner-up, low margin
   * - O out
     - 5
     - 46-bit 8:1 target mux, prediction registers at the south edge

There are no index registers. The macros' own address latches are the stage
registers at edge 1, so the position of a bank never changes the latency. The R
stage holds only the SRAM access, the wire to the read registers and the 12-bit
tag compare. The targets of all eight ways are carried through S and P in
registers, because the pick is known only at edge 4.

An update owns the macro ports for two slots. It reads at edge u + 2, computes
the new weights and entries from the read registers, and writes at u + 4. The
slot between them serves a lookup.

Squash and history
------------------

The history register shifts in 4 path bits for each accepted request, one cycle
after the accept, so a request accepted at the squash edge never reaches it. A
squash shifts the history back one allocation a cycle. The longest history is
960 bits, which leaves the 64 bits of the last 16 allocations in the register.
The squash window is counted from the furthest tail reached, so two squashes in
a row never shift back more than those 16 allocations.

The history fold for each table is an XOR tree over up to 960 bits into 8. It
lies between the history register and the macro address pins, inside the
620 ps budget of the I stage.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Sinks
   * - ``clk``
     - 1,176 ps
     - 10 ns
     - every core flop, 20 macro clock pins, clock gates
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - ring hop, ring registers, counter shadows

- Each reset is synchronized by two DFFASRHQNx1 flops in its own domain. They
  assert at once and release on the second clock edge. The synchronized reset
  clears the ready outputs at once and acts as a synchronous reset everywhere
  else, so every other flop can be a scan flop (SDFH has no asynchronous
  reset). These four flops are the only flops outside the scan chains.
- Configuration and counters cross between the domains by four-phase
  handshakes with two-flop synchronizers and held data. Each crossing has a
  bounded delay in the constraints.
- Clock gates are ICG cells behind ``itp_clock_gate``, with the test enable on
  ``scan_en``. The history, the record payloads, the update engine's copy, the
  counters and the configuration are gated, and every gate's enable includes
  its domain's synchronized reset. Valid and live bits, the read registers and
  the macro clock pins are not gated, so the sinks at each macro arrive
  together.
- Scan has 8 chains on ``clk`` and one on ``ring_clk``, with no chain mixing
  clocks. No chain ends on a synchronizer's first stage. The macros' chip
  enables are forced low while ``scan_en`` is high.

The clock tree starts at the pin in the middle of the south edge. A BUFx24 at
the pin drives a trunk to a root buffer in the middle of the sinks, and three
four-way levels below it cover the columns, with their cuts in the gaps between
macro columns. Every level is a BUFx24. The taps are group drivers. Every group
holds at most 20 flops within 20 um, and its driver is a copy of the flops'
clock gate (ICGx5) or, for ungated flops, a BUFx6f. Each macro clock pin has
its own BUFx12 on the same tree, so flops, gated flops and macro pins all sit
one stage below the leaves. The flow builds this tree itself, because the
stock tree builder's latency balancing pushed every sink later (run r05).
Clock nets are routed on M4 to M7 at double spacing. We aim at 300 ps of
insertion at SS against the 350 ps cap, and at 60 ps of skew against 80 ps,
over every flop and every macro clock pin. Insertion and skew are judged on
the extracted routed block. The placement estimate that the tree stage works
with prices every clock wire at M5's resistance and read r11's latest sink
28 ps later than extraction did (run r14).

Once the groups exist, the tree stage reorders each scan chain so that it
walks the flops of one group driver in a row. A hop between two group drivers
sees their skew as hold time, and in r11 such hops took 4,092 of the 4,146
hold buffers on scan inputs. Each chain keeps its flops, its first flop and
its last, so its length and ports are unchanged.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Size (um)
   * - Target cache ways
     - fakeram7_128x64
     - 8
     - 16.72 x 21.6
   * - Weight tables
     - fakeram_256x64
     - ``NUM_TABLES`` (14)
     - 16.72 x 42.0

Each macro is single ported, without a write mask, and sits behind a wrapper
with our own behavioural model (the kit ships none for fakeram7_128x64, and its
fakeram_256x64 model ORs a write into the old row). After each core reset the
block clears every row in a sweep of 256 cycles.

Floorplan
---------

With 14 tables the macro area is 8 x 361.15 plus 14 x 702.24 um2, which is
12,721 um2. The first synthesis gives 5,127 um2 of cells with scan flops, so a
starting utilization of 50% gives a 3:2 core of 231.3 by 154.2 um (run r02).
The outline was frozen with the netlist of the RTL freeze (r08) at a core of
231.66 by 154.44 um and a die of 233.82 by 156.60 um (36,616 um2), because the
parent reserves one footprint for the block. The floorplan script takes these
figures from the settings and no longer sizes the core from each netlist. The
floorplan check still holds the starting utilization within a point of 50%, so
a netlist that no longer fits this outline is caught there. Every macro has
its pins on one vertical edge on M4, so each column is placed R0 (pins west)
or MY (pins east) to face a logic channel. The floorplan script finds the
macros by name and places the columns from the table count.

.. list-table::
   :header-rows: 1

   * - x from the core's west edge (um)
     - Content
   * - 0 to 16.7
     - Weight column WA, tables 0, 4 and 8, MY
   * - 16.7 to 44.2
     - West channel: read registers and first carry-save level of WA and WB
   * - 44.2 to 60.9
     - Weight column WB, tables 1, 5 and 9, R0
   * - 63.9 to 80.7
     - Target column TA, ways 0 to 3, MY, above the south band
   * - 80.7 to 150.6
     - Centre channel: history and index logic (south), final adders, pick,
       target mux, records, update control, ring (north)
   * - 107.3 to 124.0
     - Weight column WC, tables 12 and 13, R0, against the north edge in the
       middle of the centre channel
   * - 150.6 to 167.3
     - Target column TB, ways 4 to 7, R0
   * - 170.4 to 187.1
     - Weight column EB, tables 2, 6 and 10, MY
   * - 187.1 to 214.5
     - East channel, as the west one
   * - 214.5 to 231.3
     - Weight column EA, tables 3, 7 and 11, R0

- The four outer weight columns are 126.96 um tall and stand against the
  north edge. Macros in a column stand 0.48 um apart, because each macro's
  lowest pin lies 48 nm above its edge and the router could not reach it past
  an abutting neighbour's obstruction (run r07). A band of 28 um stays free along the south edge for east to west
  traffic. The resolve and squash pins sit on the east edge within that band.
- The fifth column holds the two tables beyond twelve. It stands in the centre
  channel, where its read data is closest to the final adders. With 13 tables
  it holds one macro.
- The target columns stand at the south end of the centre, beside the pick
  logic and the prediction pins.
- Facing macros are placed back to back, 3 um apart. Each macro has a 2 um halo,
  and each pin edge faces at least 10 um of channel, room for about five hold
  buffers per input.
- Signals use M1 to M7. The grid has M1 and M2 rails and straps on M5 to M9,
  each layer crossing the one below and joined at every crossing. M7 straps are
  coarse to leave M7 to signals. The M9 straps are the block's supply pins.
  Each macro is strapped on M5 across its M4 supply pins.

Routing, fill and supply
------------------------

- The placement stage stitches the scan chains by location after global
  placement (the tree stage later reorders them by group driver) and builds ``scan_en`` as a three-level tree of location clusters
  (24 loads to a BUFx4 leaf, 10 to a BUFx8 branch). Every data port then gets
  a buffer beside its pin.
- Global routing uses M2 to M7 for signals and M4 to M7 for clocks, with a
  quarter of every layer's tracks held back (M2 40%, as cell pins crowd it).
  Setup is repaired at SS and hold at FF with global-route parasitics.
- Extraction of the routed block reads setup about 5 ps and hold about 8 ps
  worse than global routing (run r09). Repair after the tree keeps 10 ps of
  setup and 15 ps of hold margin, and repair at global route 10 and 12 ps, so
  that most hold buffers go in at the tree, where they are cheap.
- Decap and filler cells close every row before detailed routing, so the
  router sees their metal. The detailed router runs at most 20 iterations.
- The ECO stage extracts the routed block and times both modes at SS and FF,
  each corner reading the SPEF by itself. Only if setup, hold, the router's
  markers or an electrical limit fail does it repair with those parasitics,
  with 5 ps of setup and hold margin. Every endpoint below the hold margin
  first gets HB1xp67 delay cells in front of its pin, one per 15 ps needed,
  while every net still has its extracted parasitics. Setup and electrical
  repair follow. It legalizes only new and resized cells
  and reroutes the nets whose pins changed, the nets that incremental global
  routing left without wires, and both nets of every marker that the last
  route left.
- Each measurement also judges the drivers of the clock nets on the
  extracted block at TT (``flow/eco_cells.tcl``). A driver whose registers'
  clock pins see more than 56 ps of slew (sign-off allows 60 ps at TT) takes
  the next size of its own kind, clock gate or buffer, that brings them under
  56 ps on the present wires. A driver whose rails have no strap via within
  5.4 um of its centre (the 850 MHz M5 pitch) moves to the nearest free place,
  within 5 um, where both rails are fed. The next round resizes and moves them
  ahead of its repair, and their nets join its route. Clock drivers switch
  every cycle and draw far more than the cells round them (a BUFx24 of 2.2
  drew 25 uW, the seven other cells of its unfed rail segment 2.5 uW), so
  they are the cells kept off rail segments that have no strap via, such as
  the band between a target-cache column's top and the ends of the M5 straps
  above it (review row 44). Other cells on such segments are not judged.
- The ECO route runs on a copy of the block that holds only those nets'
  neighbourhood, 5 um round each. Nets within 2 um of them keep their pins
  and wires, written as FIXED routes, which the router never rips up but
  checks against. Nets further off are held as special wiring with the
  router's patches. Held that way near a rerouted net, a neighbour hid
  corner-spacing markers from the router (run r17). The new wires are then
  copied into the block, which is checked again by the router's checker
  against a baseline taken before any repair. The router would otherwise
  visit every tile of the die in its first passes, about 40 minutes each at
  4 threads (run r13). The stage runs at most three rounds, and measurement,
  repair and routing run in sessions of their own, because extraction changes
  the wires held in memory.
- The block's supply pins are its M9 straps. The parent's grid lands on them
  along their whole length, so static IR drop is judged with the block fed
  over every M9 strap. A drop figure from feed points at a bump pitch belongs
  to the parent's analysis.

Budgets
-------

Estimates at SS, 0.63 V, 100 C, for 1,176 ps with 35 ps of uncertainty,
before 5% OCV.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate (ps)
   * - Request port (470) to the south input registers
     - 590
   * - Input and history registers through hash and port mux to the farthest
       macro address pin (about 270 um)
     - 620
   * - SRAM clock to the read registers (access 218 plus 10% typical-only
       derate)
     - 440
   * - Read registers to score registers
     - 690
   * - Scores to pick registers
     - 710
   * - Update: read registers, compare, broadcast, saturating step, write data
     - 800
   * - Resolve port (645) to the east input registers
     - 770
   * - Prediction registers to port (530 budget)
     - 110

``NUM_TABLES`` is set within 10 to 14 from the cell count of the first
synthesis, to come nearest the estimate of 48,000 cells. Every count gives
well under that (28,636 logic cells at 10 tables and 32,609 at 14, run r01),
so the block uses 14 tables, the top of the range. The planned size at 14
tables is therefore about 39,000 placed cells in place of 48,000: release 1.0
has 38,738 (run r19), with the scan flops, the clock tree, port buffers and
repair buffers. The specification's cell limit of 96,000 is a ceiling at
twice the first estimate, because synthesis settings alone move the count by
half.

What was built
--------------

Release 1.0 is commit 35af58c (the release list is in ``doc/releases.rst``).
Run r18 built it with ``make signoff THREADS=6`` from two clean clones, which
gave byte-identical databases and the same sign-off, and run r19 rebuilt it
with the same figures. The floorplan, clocking and budgets above are what was
built. The release runs measured:

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Built (r18, r19)
   * - Outline
     - 3:2 core at 50% starting utilization
     - core 231.66 x 154.44 um at 50.0%, die 233.82 x 156.60 um
       (36,616 um2)
   * - Macros
     - 14 weight tables in five columns, 8 target ways in two
     - 22 macros as in the Floorplan table, each column facing its channel
   * - Cells
     - about 39,000 placed at 14 tables (first estimated at 48,000)
     - 38,738 placed cells in the final netlist (43,266 with the 4,528 tap
       cells), 36,081 in the synthesized netlist
   * - Standard-cell area
     - 5,127 um2 at the first synthesis
     - 5,912 um2 routed
   * - ``clk`` insertion and skew at SS
     - 300 ps aimed at, 350 ps and 80 ps allowed
     - 310.8 ps and 67.8 ps, extracted over every sink
   * - Setup at SS, both modes
     - slack of 0 or more
     - +6.4 ps, extracted
   * - Hold at FF, both modes
     - slack of 0 or more
     - +7.6 ps, extracted, after 8 ECO delay cells at 6 endpoints
   * - Power at the TT workload
     - 
     - 100.02 mW
   * - Static IR drop
     - 2% per rail, the block's own budget
     - 1.79% on the worst rail
   * - Wire
     - signals on M2 to M7, clocks on M4 to M7
     - 351,430 um, no routing or deck marker
   * - Scan
     - full scan at 100 MHz
     - 9 chains over 7,195 flops

The cell count lies under the first estimate of 48,000 for the reason that
the Budgets section gives: the first synthesis at 14 tables gave 32,609 logic
cells, and scan, the clock tree and repair add the rest. Run r19 defines each
count.

Release 1.1
-----------

Release 1.1 folds address bits 45:21 onto bits 20:9 ahead of the request
register, so that branches whose addresses differ only above bit 20 get
different tags (Interface of the itp block, Fields of the address). We make
the change as a functional ECO on the signed-off database of 1.0, as a block
would be changed after release, and keep the 1.0 layout.

- The fold needs no register. Every field is taken from the one folded
  address in the request register, so the clock tree keeps its sinks and the
  set, which reads bits 8:2 only, is unchanged.
- Each fold bit is the XOR of three or four port bits. The ECO buffers each
  new port, forms the upper bits' XOR beside the pins, and joins it behind
  the port buffer of ``req_pc[9+i]``, ahead of the hold buffers that 1.0
  placed on that input. The new inputs then share that hold delay, so the
  ECO needs no delay cell. It adds 25 buffers and 25 XOR2 cells.
- The request path had about 460 ps of setup slack at SS in 1.0, so three
  XOR2 levels fit without a change of budget.
- The cells go into free sites near the pins, with every 1.0 cell locked.
  Only the nets of the new cells are routed again, in the window of the 1.0
  ECO stage, with every other wire kept.
- The RTL, model, bench and specification changes are patches in
  ``eco/fold``, applied to a copy of the tree, whose synthesis serves the
  equivalence check of the ECO's database. ``signoff/itp_fold.toml`` signs it
  off with the same limits, a frozen table against 1.0's final database, and
  its own targets: no 1.0 cell moved, removed or resized, at most 100 cells
  added besides fill, and no negative slack in either mode at any corner.

The 1 GHz grade
---------------

A faster core of the family runs its front end at 1,000 ps and needs release
1.1's predictor as a drop-in: the same function, the same outline, the same
pin positions and pin order. We build this grade from 1.1's RTL, in its own
build folder and with its own constraints and settings, while 1.0 and 1.1
stay the 850 MHz grade and build unchanged.

Specification of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures that differ from the 850 MHz grade are in bold.

.. list-table::
   :header-rows: 1

   * - Item
     - 850 MHz (1.0, 1.1)
     - 1 GHz
   * - ``clk`` period at SS, 0.63 V, 100 C, 5% OCV
     - 1,176 ps
     - **1,000 ps**
   * - Uncertainty, setup and hold
     - 35 ps, 8 ps
     - 35 ps, 8 ps
   * - Input delay on the request
     - 470 ps
     - **400 ps**
   * - Input delay on resolve and squash
     - 645 ps
     - **549 ps**
   * - Output delay on prediction and ready outputs
     - 530 ps
     - **451 ps**
   * - ``ring_clk``, ring ports, scan shift
     - 10 ns, 5 ns, 100 MHz
     - 10 ns, 5 ns, 100 MHz
   * - Macro power for the IR-drop limit (256x64, 128x64)
     - 1.8 mW, 1.1 mW
     - **2.12 mW, 1.30 mW**
   * - Static IR drop per rail
     - 2%
     - 2%
   * - Die
     - 233.82 x 156.60 um
     - the same, at most 36,617 um2
   * - Latency, throughput
     - 5 cycles, one lookup a cycle
     - 5 cycles, one lookup a cycle
   * - Insertion, skew over every sink at SS, TT and FF
     - 350 ps, 80 ps
     - 350 ps, 80 ps
   * - SLVT share of cells
     - 35%
     - 35%

The port budgets keep their share of the cycle, since fetch, decode and the
branch unit of the faster core also run at 1,000 ps. The macro powers scale
with the clock.

How the grade is built
~~~~~~~~~~~~~~~~~~~~~~

- The source is a copy of the tree. The grade has no RTL of its own, so its
  bench runs are the tree's with a core period of 1 ns.
- The stages are those of 1.0, run with the settings in ``flow/1ghz.tcl``
  and the constraints in ``constraints/1ghz``. The outline, every pin
  position, the macro columns and their orientations come out as in 1.1.
- Synthesis targets 1,000 ps and maps to LVT only, because 1.0's worst path
  ran through RVT cells at 176 ps of slew (run r19). Repair may use SLVT
  where a path needs it, never RVT, and the project's count holds SLVT to
  35% of the cells other than taps, fill and decap.
- The floorplan step of the grade (``flow/1ghz_floorplan.tcl``) runs the
  1.0 script and then exchanges the places of weight tables 0 to 11, so
  that column WA holds tables 0 to 2, WB 3 to 5, EB 6 to 8 and EA 9 to 11.
  The adder forms its first carry-save level from tables 3c to 3c+2, and
  1.0's order (table t in column t mod 4) made every such group cross the
  die (run r21). The 850 MHz grade keeps its order, since its layout is
  released.
- The grid has M5 straps at 3.6 um and M7 straps at 10.8 um, against 5.4 and
  21.6 um in 1.0. M8 and M9 are 1.0's, so the block's supply pins do not
  move. The Power and supply section below derives the change.
- The clock tree is 1.0's structure. Hold at FF is repaired after the tree,
  at global route and, for the last endpoints, in the routed ECO stage. The
  grade's ECO driver (``flow/1ghz_eco.tcl``) is 1.0's with one change: each
  round repairs in mission mode and then in shift mode, each with its own
  delay cells, before the one window route. In shift mode the input ports
  are timed from that mode's mean clock arrival, and after the first round of
  run r22 three of them missed hold by 4.5 ps at FF, which mission-mode
  repair never sees.
- The grade's mission mode has its own constraints. Its shift mode differs
  from 1.0's only in the reset and crossing bounds, which are one core period
  (1,000 ps) in both modes.

Budgets of the grade
~~~~~~~~~~~~~~~~~~~~

The budgets of 1.0 were estimates before any layout. For the grade we take
each path class's slack from ``scripts/path_classes.tcl`` at SS with 5% OCV
and 35 ps of uncertainty: after placement with ideal clocks and before timing
repair, in run r21 (1.0's table order) and run r22 (the grade's order), and
after the tree with propagated clocks and repair, in run r22.

.. list-table::
   :header-rows: 1

   * - Path class
     - r21 placed (ps)
     - r22 placed (ps)
     - r22 after the tree (ps)
   * - Request port (400) to the south input registers
     - +392.7
     - +385.0
     - +302.2
   * - Resolve and squash ports (549) to the east input registers
     - +255.6
     - +243.9
     - +198.3
   * - Input and history registers through hash and port mux to the macro
       address pins
     - +27.6
     - +3.2
     - +10.2
   * - SRAM clock to the read registers (access 218 ps plus the 10% derate
       of the typical-only view)
     - +519.8
     - +519.9
     - +458.7
   * - Read registers to score registers
     - -112.1 (12 endpoints)
     - -27.2 (4 endpoints)
     - +3.4
   * - Scores to pick registers
     - +48.1
     - +40.7
     - +21.6
   * - Update to the macro write data
     - +153.5
     - +114.0
     - +112.7
   * - Registers to the ports (451 budget)
     - +129.2
     - +211.8
     - +203.5

The sum from the read registers to the score registers is the class that
sets the clock. Its path runs from a read register's clock to output (64 ps)
through fourteen weights' carry-save levels and the final adder, about 900 ps
of logic and wire. With 1.0's table order each group of three crossed the
die, and the exchange of table places took 85 ps off its worst path before
repair. The index stage and the pick are the classes at risk after it, with
about 10 and 20 ps after the tree. Repair after the tree closed every class
with 147 SLVT cells (0.37%) and no RTL change. ``req_ready`` and
``rslv_ready`` pass the synchronized reset's buffers as well as their gate,
as in 1.1, and keep about 200 ps.

Power and supply
~~~~~~~~~~~~~~~~

Dynamic power rises with the clock. The sign-off's power analysis adds the
specification's macro power to the macros' own Liberty power, and both scale
with the clock, so 1.1's 99.95 mW at the TT workload becomes about 118 mW at
1 GHz. On 1.1's grid, 1.1's drop map with its currents scaled to that power
reads 2.06% on VDD and 2.10% on VSS, over the 2% limit (run r21).

The two rails lose their drop in different places. On VSS the worst points
are the target macros of column TB: their own M4 bars carry the current
sideways to the one M7 strap of each net above them, and M6 to M8 add about
as much again. On VDD the worst point is the clock tree's BUFx24 cells beside
the halo of column EB, where the M1 and M2 rails run 5.5 um to the next M5
strap. Twice the M7 straps fix the first and M5 straps at two thirds of the
pitch fix the second. With both, the same scaled analysis on 1.1's placement
reads 1.21% and 1.38%. Neither change alone is enough (1.72% and 1.53% with
the M7 straps alone, 1.86% and 2.08% with the M5 straps alone). The straps
take about 14% of the M7 tracks instead of 7%, and 11% of M5's instead of 7%.

Timing models of releases 1.2 and 2.1
-------------------------------------

The parent times the block with our Liberty models. Releases 1.2 and 2.1
keep the layouts of 1.1 and 2.0 and replace their models with tables that
follow the parent's transitions and loads, for both modes. Only the views
change, so every layout stage keeps its key. 1.0's views are kept as
released, because 1.1 replaced 1.0 in the parent.

What a model holds
~~~~~~~~~~~~~~~~~~

Each corner (SS, TT, FF) has a late model for max analysis
(``itp_CORNER.lib``) and an early model for min analysis
(``itp_CORNER_min.lib``). The same pair serves ``func`` and ``shift``.
OpenSTA links an instance to the cell of the first library that it reads and
maps every other scene onto that cell's arcs, so a second model with other
arcs would lose them or lend its own. The models are therefore measured with
``scan_en`` free. Every port then has the arcs of both modes, and each arc
has the figure that its own mode gives, since a data input reaches its
registers through one input of the scan multiplexer or the other and the
clock tree is the same in both. The parent holds ``scan_en`` by case
analysis in each mode, as the block's own constraints do, which switches the
arcs of ``scan_en`` off and leaves the others.

.. list-table::
   :header-rows: 1

   * - Arc or attribute
     - Table axes
     - Value
   * - ``setup_rising``, ``hold_rising`` of each data input
     - data pin transition, then clock pin transition
     - the block's requirement at the pin, worst over the registers and clock
       gates that the pin reaches: the data delay from the pin less the
       capture clock latency plus the setup time, or the latency less the
       delay plus the hold time, with the block's derates
   * - ``setup_rising`` of ``rst_n`` and ``ring_rst_n``
     - as above
     - the delay to the synchronizer plus its recovery time, because the
       block bounds the reset by ``set_max_delay -ignore_clock_latency``
   * - ``rising_edge`` delay of each output
     - clock pin transition, then output load
     - the latest (late model) or earliest (early model) arrival at the
       port after the clock edge at the pin, without derates
   * - ``rising_edge`` transition of each output
     - as the delay
     - the slowest (late) or fastest (early) transition at the port
   * - ``max_clock_tree_path``, ``min_clock_tree_path`` of ``clk`` and
       ``ring_clk``
     - clock pin transition
     - the latest and earliest arrival over the clock's sinks, with the
       block's derates
   * - input pin capacitance, rise and fall
     -
     - the port net's wire and every gate pin on it, at the corner
   * - ``max_transition`` of each input, ``max_capacitance`` of each output
     -
     - the last point of the pin's axis
   * - output pin capacitance
     -
     - none, since the port net is inside the measured delay

The checks and clock tree paths carry the block's derates because the parent
derates only the model's delay arcs. The delays leave them out for the same
reason.

Index points
~~~~~~~~~~~~

The block answers a port transition through the first cell on the pin, whose
Liberty tables bend at 5, 10, 20, 40, 80 and 160 ps, so these are the
transition points, with 1 ps for a near-ideal edge and the ceiling as the
last. The load points are 0.1 fF and the kit's 1.44, 2.88, 5.76, 11.52,
23.04, 46.08 and 92.16 fF, up to the load ceiling, which is the last. A
point at or above a ceiling is dropped. Every axis keeps at least five
points. Where a measured curve bends, points are added. The port
transitions of ``ring_out`` and ``scan_out`` change slope within a load
segment, by up to 4.6 ps off a straight line at a midpoint at FF (first two
runs of r23), so the outputs session tries the middle of every load segment
at the first clock point and adds it as a point where any delay or
transition lies more than 1 ps off the line between the segment's ends,
down to segments of 1 fF and for at most four rounds.

Each ceiling is found at each corner by bisection to 0.5 ps or 0.5 fF, with
the other ports near ideal (1 ps, 0.1 fF):

- data transition: the largest transition on every data input at once at
  which no pin of the block breaks its Liberty ``max_transition``;
- clock transition: the same on both clock pins;
- load: the largest load on every output at once at which no pin breaks
  ``max_transition`` or ``max_capacitance``. The output ports take the kit's
  320 ps as well, since the port transition is what the tables give.

The block must meet every limit at near-ideal edges, or the session stops.

Measurement
~~~~~~~~~~~

``flow/timing_model_tables.tcl`` measures one corner in a session of its
own, on the final database with the hand-off SPEF and the ``shift``
constraints as sign-off reads them, with ``scan_en`` free and without the
SDC's driving cell and output load. One session per corner takes the checks
and the insertion, with the block's derates, over every pair of data and
clock points. Another takes clock to output and the port transitions,
without derates, over every pair of clock and load points, with the loads as
the outer loop because OpenSTA keeps each net's reduced parasitics until the
SPEF is read again. ``scripts/timing_model_tables`` runs the six sessions
side by side on one thread each, at most ``THREADS`` at a time, so the
thread count never changes a figure. ``flow/timing_model_write.tcl`` then
writes each corner's pair.

- ``write_timing_model`` lists the pins and arcs. Every listed arc must get
  a figure at every point and every figure a listed arc, or the writer
  stops. The three corners must list the same pins and arcs.
- Every data input takes the same transition at a point, as every output
  takes the same load. Each port enters through a buffer of its own, so the
  other input of a shared gate (the fold's XOR2) moves a figure by a few
  hundredths of a picosecond.
- A late delay or transition below the early one of the same arc and point
  stops the writer.

Check of the models
~~~~~~~~~~~~~~~~~~~

``scripts/check_timing_model`` reads each pair as the parent does into a
wrapper, and compares it with the flat block (final database, hand-off
SPEF) at each corner. It runs three passes: ``func`` and ``shift`` with their
own constraints and ``scan_en`` held, and the pass with ``scan_en`` free, in
which every arc of the model must match the block. In the mode passes an arc
that the model has and the mode lacks is counted, not failed, and a figure
beyond the bar passes only on the safe side (a larger requirement, a later
late arrival or insertion, an earlier early one, a smaller reset slack),
with the count and the largest such figure reported. Both sides take
the same transitions and loads, at every grid point of each table and at
every midpoint of its segments, over the full product of its two axes. The
check compares setup and hold requirements, the late and early clock to
output and transition at the port, and the late and early insertion. The
resets are compared by the slack of their bound. The bars below are the
specification's for the models of releases 1.2 and 2.1; the one of the step
segments was added after run r24, for the reason given below:

.. list-table::
   :header-rows: 1

   * - Points
     - Bar
   * - grid points
     - 1 ps
   * - midpoints in the one load segment of an output that holds that
       output's step at that corner (below)
     - 2 ps plus half the step of the same figure (delay or transition,
       rise or fall, late or early)
   * - every other midpoint
     - 2 ps

The safe-side rule of the mode passes applies with these bars. The check
reports, by arc kind, corner, pass and release, the largest difference at
the grid, at midpoints outside the step segments and at midpoints in step
segments (with that figure's bar), and each line that lists a difference
names the bar it used and, in a step segment, the step. It must fail on a
model with a transition axis dropped, on one with a table entry moved, on an
entry in a step segment beyond that segment's bar, on a step table whose
step is moved into the next segment, and without a step table
(``tests/cases``, in CI).

Steps in the block's own figures (run r24): OpenSTA's DMP delay calculation
reduces each output port's net to a pi model and takes its zero-C2 form once
C2 falls below a thousandth of C1, which holds the port load. At that load
the effective capacitance, and with it the port's delay and transition,
step. ``scripts/port_steps.tcl`` finds the step load of every output, to a
bracket of 0.005 fF that it cuts at any load of the model's axis inside it,
and the step of each figure of the port across it. A table interpolates a
step linearly, so at the middle of the segment that holds it the model is
off by half the step, however narrow the segment: r24 measured steps of up
to 10.6 ps inside the load limits, so no table could meet a flat 2 ps bar
there. The flat figure on each side of a step is not more right than the
other, because the load at which the form changes depends on the whole
net's pi model: a parent that times the block flat with its own wire on the
port sees the step at another load. The bar in the segment that holds a
step is therefore 2 ps plus half the step of the figure compared, as the
bars above say.

The check measures the step table of each corner itself, in a session on
the same database and SPEF as the block's figures, with the load axis of the
model, and reads it at every midpoint. A missing table, a corner, load axis
or output port missing from it, a bracket that holds a load of the axis, or
a line it does not parse fails the check. ``make signoff`` and ``make
1ghz-signoff`` then require the measured tables to equal those committed
beside the models (``itp_steps_*.txt`` in the release's hand-off folder),
which CI's checks of the committed models read, and which the integration
notes give the parent. A refinement that
halved bent segments down to 0.02 fF with no round limit was tried on the
views of r23: with a step on most outputs between 23 and 46 fF, it added
points at every step and was stopped after about 35 minutes; the load
refinement stays as in r23.

Releases 1.3 and 2.2
--------------------

Releases 1.3 (850 MHz) and 2.2 (1 GHz) carry a ring frame format in which a
hop can tell a frame cut by a ring reset from a whole one, so that a cut
frame is lost at every hop and changes no register. A reset hop sends the
idle symbol, and after its own reset a hop must find the next header among
the symbols of passing frames, so neither an idle symbol nor a data symbol
may look like a part of a frame that it is not.

- Every symbol carries its class in bits 7:6: header, body (six payload
  bits) or gap. A frame is a header and seven body symbols, with a six-bit
  address and the 32 data bits six to a symbol. A gap or a header inside a
  frame ends it, and the frame is lost at this hop and every later one. A
  write is applied at its last data symbol only, and a served read replaces
  body symbols only, so a cut stays visible downstream (Interface of the itp
  block, Register ring).
- The hop keeps its single register stage from ``ring_in`` to ``ring_out``
  and its holding register. The frame counter gains two states, and the
  holding register gathers a write's data bits 7:0 from the first two data
  symbols. The ring domain runs at 10 ns with 5 ns port budgets, so the
  change has no timing cost.
- The fold of 1.1 is now part of the tree's RTL, model, bench and
  specification. The ECO that added it to 1.0's layout is not needed by a
  layout built from this RTL: ``eco/fold``, ``flow/fold.mk``, the fold ECO's
  scripts and ``signoff/itp_fold.toml`` stay in the tree as the record of
  release 1.1 and run at commit 2b0bd44, outside the build and CI.
- Both grades are built again from RTL. 1.3 runs the stages, settings,
  floorplan and ECO driver of 1.0 on the tree (``make signoff``), so it keeps
  the table order of 1.0 (review row 25). 2.2 runs those of 2.0 on a copy of
  the tree (``make 1ghz-signoff``). Each keeps the outline, pin positions and
  pin order of 1.1, and the target compares its abstract's outline and signal
  pins with the committed one. Both ECO drivers run the clock-driver rule
  of the ECO stage (Routing, fill and supply).
- The views are those of 1.2 and 2.1: table models for both modes at SS, TT
  and FF, the step tables of the outputs, the abstract, netlist, SPEF, the
  SDC of each mode and the pin order, checked as in Check of the models.
