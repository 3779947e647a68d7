Integration notes
=================

``itp`` is the indirect branch target predictor of one core, and the front-end
assembly places 96 copies of it, one for each core. It is one flat hard block
in ASAP7 at 850 MHz, with 14 weight-table macros and 8 target-cache macros
inside. We hand over its GDS, an abstract LEF, Liberty timing models,
the netlist, parasitics, the constraints of both modes and the pin order. The
behaviour at the ports is specified in full in Interface of the itp block. These notes
collect what the parent must do to place, feed, clock and connect the block.

Each release is named by its commit in the release list
(``doc/releases.rst``). The sections at the end say what each release after
1.0 changes for the parent. Figures below name the run or the committed file
they come from.

Outline and placement
---------------------

The outline was frozen at RTL freeze (run r08), because the parent reserves
one footprint for the block. The floorplan script takes it from the settings
in ``flow/setup.tcl`` and no longer sizes it from each netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Die
     - 233.82 x 156.60 um (36,616 um2), origin at its lower-left corner
     - ``flow/setup.tcl`` (core plus margin), die-area goal met in run r15
   * - Core
     - 231.66 x 154.44 um (572 rows by 4,290 sites), lower-left corner at
       (1.08, 1.08) um
     - ``flow/setup.tcl``, run r08
   * - Margin between core and die
     - 1.08 um on every side
     - ``flow/setup.tcl``
   * - Starting utilization
     - 50.02%
     - run r15
   * - Orientation
     - R0 only
     - abstract written by ``flow/handoff.tcl``
   * - Placement grid of the origin
     - x on a multiple of 0.24 um, y on a multiple of 0.048 um
     - derived below
   * - Abutment
     - none. The south, east and north edges have pins on the die edge, and
       a second copy could meet the west edge only mirrored or with its east
       pins covered
     - abstract, and two copies checked by the platform's DRC deck
       (``scripts/abutment_drc``, run r23)
   * - Halo
     - wiring on M1 to M3 0.031 um and on M4 to M7 0.072 um from every edge,
       none on M8 and M9. Standard cells 0.031 um from the west and east
       edges and 0.040 um from the south and north edges
     - ``scripts/parent_halo``, derived below

- Place every copy R0. The abstract declares no symmetry, the pin edges face
  fetch, the branch unit and the ring as the data flow needs, and the supply
  straps are not symmetric about the block's middle. No run has checked a
  mirrored or rotated copy.
- The pins sit on the 0.048 um M4 and M5 track grid (offset 0.012 um) and the
  M9 straps on the 0.080 um M9 track grid (offset 0.116 um), both counted
  from the block's origin. With the ASAP7 platform's track offsets in the
  parent, an origin on the grid above keeps both on the parent's tracks.
- Signal pins lie on the die edge on the south, east and north sides, so a
  copy or another block must not abut those edges. The west edge has no pins,
  but a second copy could meet it only mirrored, which no run has checked
  for timing or supply, or with its own east edge, whose pins it would cover.
- The abstract blocks M1 to M7 over the whole die, and the technology LEF
  counts an obstruction at its own width. The parent's shapes on these layers
  therefore keep the largest spacing of the layer from every edge: 0.031 um
  on M1 to M3 (line-end keep-out and end-to-end spacing) and 0.072 um on M4
  to M7 (spacing to wide metal). The block's M8 shapes stand at least
  2.7 um and its M9 pins at least 1.071 um inside the die, more than the
  1.0 um that M8 and M9 ask next to a wide strap, so these layers need no
  halo.
- The M1 rails of the parent's cells end at the cell's sides and reach
  0.009 um past its top and bottom. Cells therefore keep 0.031 um (one site)
  from the west and east edges and 0.040 um from the south and north edges.
  The block's wells and other front-end layers stand at least 1.058 um inside
  the die, ten times the deck's largest spacing among them (0.108 um between
  wells), so they set no halo.
- In the layout every drawn shape stands at least 1.080 um inside the west
  edge. Two copies placed west edge to west edge (one mirrored) and side by
  side gave no DRC marker beyond each copy's own in a 10 um window round the
  seam, for 1.1 and 2.0 (run r23). The SRAM macros have no layout in the
  kit, so that check does not include them. Their abstracts stand 1.08 um
  inside the west and north edges.
- The GDS streams the pins on the pin datatype only, and their drawn metal
  starts 0.133 um to 0.144 um inside the die edge. A parent wire that ends
  within that strip touches only the pin marker, so the parent's wires must
  reach past it. No merged layout has been checked for this. The GDS also
  holds 22 placement-blockage shapes (layer 31, the macro halos) that reach
  0.9 um past the west, east and north edges, so its bounding box is larger
  than the die, whose boundary layer (235) is exact.

Pins
----

``constraints/itp.pin_order`` is the pin order. The floorplan reads it, so the
same file is the hand-off pin order. Buses run from bit 0 upward, west to east
on the south and north edges and south to north on the east edge. Every pin is
a 0.024 by 0.192 um shape on the die edge. Positions are pin centres in um
from the die origin, as ``flow/floorplan.tcl`` places them from the pin order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pitch (um)
     - Pins
     - Span (um)
     - Groups in order
   * - South
     - M5
     - 0.864
     - 103
     - x 74.556 to 162.684
     - ``req_pc[45:0]``, ``req_valid``, ``req_ready``, ``rst_n``, ``clk``
       (at x 116.892, the middle of the edge), ``pred_valid``, ``pred_hit``,
       ``pred_low_margin``, ``pred_id[3:0]``, ``pred_target[45:0]``
   * - East
     - M4
     - 0.288
     - 59
     - y 1.068 to 17.772
     - ``squash_valid``, ``squash_id[3:0]``, ``squash_next``,
       ``rslv_ready``, ``rslv_valid``, ``rslv_id[3:0]``,
       ``rslv_mispredict``, ``rslv_target[45:0]``
   * - North
     - M5
     - 0.960
     - 37
     - x 98.652 to 133.212
     - ``scan_en``, ``scan_in[8:0]``, ``ring_rst_n``, ``ring_in[7:0]``,
       ``ring_clk`` (at x 116.892), ``ring_out[7:0]``, ``scan_out[8:0]``
   * - West
     -
     -
     - 0
     -
     -

The 199 signal pins are joined by the supply pins ``VDD`` and ``VSS``, which
are the M9 straps (see Supplies).

- Request and prediction face fetch and the instruction cache.
- Resolve and squash face the branch unit. They end 17.8 um above the die's
  south edge, inside the band that the block keeps free of macros for east to
  west traffic. As ``flow/floorplan.tcl`` places them, the target-cache
  macros stand 21.1 um and the outer weight columns 28.6 um above that edge.
- Ring and scan face the next block of the ring.

Which inputs are registered at the block edge is given in the interface
(Ports), and every output comes from a flop through at most one gate.

Routing over the block
----------------------

Signals of the block stay on M1 to M7. Its grid uses M1 and M2 rails, straps
on M5 to M7, and its own VDD and VSS straps on M8 (horizontal, 7 for each
net) and M9 (vertical, 11 for each net). M8 and M9 therefore carry power only.

The abstract written by ``flow/handoff.tcl`` blocks M1 to M7 over the whole
die, so the parent routes no signal through the block. On M8 it blocks only
the block's own straps, and on M9 it has no obstruction, only the supply
straps as pin shapes.

.. list-table::
   :header-rows: 1

   * - Layers
     - In the abstract
     - The parent may route
   * - M1 to M7
     - obstruction over the whole die, x 0 to 233.82 um and y 0 to 156.60 um
     - nothing
   * - M8
     - obstruction on each of the block's 14 straps
     - power, between the block's straps
   * - M9
     - the 22 supply straps as pin shapes of ``VDD`` and ``VSS``
     - power, laid over the pin shapes of the same net or between the straps

Supplies
--------

The supply pins are the block's M9 straps. They are vertical, 1.6 um wide,
1.2 um apart within a pair and 21.6 um from pair to pair, and run from y 1.071
to 155.529 um. We derived their positions from the settings in
``flow/setup.tcl`` (``m9_width``, ``m9_spacing``, ``m9_pitch``) and the offset
in ``flow/power_grid.tcl``. The first strap's centre lies 6.0 um east of the
core's west edge, at x 7.08 um, and ``-snap_to_grid`` moves it to the nearest
M9 track at 7.076 um. pdngen puts ``VSS`` first in each pair. An eleventh pair
ends at 226.676 um, and a twelfth would pass the core's east edge at
232.74 um. Building the grid of ``flow/power_grid.tcl`` on the frozen outline
with the installed OpenROAD gives the same straps.

.. list-table:: M9 supply straps, x in um from the die origin
   :header-rows: 1

   * - Pair
     - ``VSS``
     - ``VDD``
   * - 0
     - 6.276 to 7.876
     - 9.076 to 10.676
   * - 1
     - 27.876 to 29.476
     - 30.676 to 32.276
   * - 2
     - 49.476 to 51.076
     - 52.276 to 53.876
   * - 3
     - 71.076 to 72.676
     - 73.876 to 75.476
   * - 4
     - 92.676 to 94.276
     - 95.476 to 97.076
   * - 5
     - 114.276 to 115.876
     - 117.076 to 118.676
   * - 6
     - 135.876 to 137.476
     - 138.676 to 140.276
   * - 7
     - 157.476 to 159.076
     - 160.276 to 161.876
   * - 8
     - 179.076 to 180.676
     - 181.876 to 183.476
   * - 9
     - 200.676 to 202.276
     - 203.476 to 205.076
   * - 10
     - 222.276 to 223.876
     - 225.076 to 226.676

The parent's grid must land on every strap along its whole length, with M9
straps of the same net laid over the pin shapes. The block's drop was judged
that way, fed over every M9 strap. Fewer or shorter contacts raise it, and a
drop from feed points at a bump pitch belongs to the parent's analysis.

The specification allows 2% of the supply per rail. The block is one level,
so that budget is its own, measured from its M9 supply pins, and its worst
rail uses 1.79%. A parent that counts its own grid into the same 2% has only
what the block leaves, as the table shows. The millivolt figures are taken at
the 0.70 V of the typical corner, at which the drop is judged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``VSS``
     - ``VDD``
     - Source
   * - Block's own static drop at 99.5 mW (TT, workload, 1.8 mW for each
       weight macro and 1.1 mW for each target macro)
     - 1.79% (12.5 mV)
     - 1.60% (11.2 mV)
     - run r11
   * - Limit per rail
     - 2% (14.0 mV)
     - 2% (14.0 mV)
     - ``signoff/itp.limits.toml``
   * - Left for a parent's grid within the same 2%
     - 0.21% (1.5 mV)
     - 0.40% (2.8 mV)
     - derived
   * - Workload power of one copy
     - 99.93 mW, about 143 mA at 0.70 V
     -
     - run r15
   * - Workload power of 96 copies
     - about 9.6 W, 13.7 A
     -
     - derived from run r15

The grid settings have not changed since run r11. Run r16's ``ir`` check
gave 1.79% (12.5 mV) at 100.0 mW, its worst rail, which matches run r11. The macro powers are the
specification's figures and the SRAMs have a typical view only, so the power
and drop figures are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Mode ``func``
     - Mode ``shift``
     - Sinks
   * - ``clk``
     - south, x 116.892 um
     - 1,176 ps
     - 10 ns
     - every core flop, the 22 macro clock pins, clock gates
   * - ``ring_clk``
     - north, x 116.892 um
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - ring hop, ring registers, counter shadows, scan chain 8

``clk`` insertion inside the block is capped at 350 ps and its skew at 80 ps.
Fetch and decode meet the same cap, so the port budgets carry no skew term.
For the parent's balancing against fetch and decode, release run r18 measured the
following on its extracted routed database, as the late rising arrival from
the clock pin over every flop and macro clock pin (6,917 sinks on ``clk``, 22
of them macro clock pins, and 304 on ``ring_clk``), with the SDC's derates.

.. list-table:: Clock insertion from the pin, run r18 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Mean
     - Latest sink
     - Skew
   * - ``clk``
     - SS
     - 243.0
     - 281.3
     - 310.8
     - 67.8
   * - ``clk``
     - TT
     - 189.2
     - 221.7
     - 246.4
     - 57.2
   * - ``clk``
     - FF
     - 157.8
     - 187.1
     - 208.9
     - 51.1
   * - ``ring_clk``
     - SS
     - 129.9
     - 139.9
     - 144.8
     - 14.9
   * - ``ring_clk``
     - TT
     - 93.2
     - 101.3
     - 105.7
     - 12.5
   * - ``ring_clk``
     - FF
     - 72.5
     - 79.5
     - 83.8
     - 11.3

The earliest ``clk`` sink is a read-stage flop and the latest a record-table
flop at every corner. The macro clock pins' arrival rests on the macros'
typical-only view.

``ring_clk`` may run at any ratio and phase to ``clk``, because every crossing
is a handshake through two-flop synchronizers. Timing is closed at 10 ns only.

There are no separate scan clocks. In mode ``shift`` chains 0 to 7 shift on
``clk`` and chain 8 on ``ring_clk``, both at 10 ns, through the same trees as
in mission mode.

Port budgets
------------

Each budget is an input or output delay against the block's own clock, taken
at the register nearest the mean clock arrival of the block (``at_mean_arrival``
in the SDC). Every minimum delay is 0 ps. Clock uncertainty is 35 ps for setup
and 8 ps for hold on both clocks in both modes. The figures come from
``constraints/func/`` and ``constraints/shift/``. Every input is driven by a
BUFx2_ASAP7_75t_R and every output is loaded with 5 fF
(``constraints/common/boundary.sdc``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Mode
     - Clock
     - Input max (ps)
     - Output max (ps)
   * - Request
     - ``req_valid``, ``req_pc``, ``req_ready``
     - ``func``
     - ``clk``
     - 470
     - 530
   * - Prediction
     - ``pred_*``
     - ``func``
     - ``clk``
     -
     - 530
   * - Resolve
     - ``rslv_*``
     - ``func``
     - ``clk``
     - 645
     - 530 (``rslv_ready``)
   * - Squash
     - ``squash_valid``, ``squash_id``, ``squash_next``
     - ``func``
     - ``clk``
     - 645
     -
   * - Ring
     - ``ring_in``, ``ring_out``
     - ``func``
     - ``ring_clk``
     - 5,000
     - 5,000
   * - Scan, chains 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``func``
     - ``clk``
     - 588
     - 588
   * - Scan, chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``func``
     - ``ring_clk``
     - 5,000
     - 5,000
   * - Core ports and scan chains 0 to 7
     - every port above on ``clk``, and ``scan_en``
     - ``shift``
     - ``clk``
     - 5,000
     - 5,000
   * - Ring and scan chain 8
     - ``ring_in``, ``ring_out``, ``scan_in[8]``, ``scan_out[8]``
     - ``shift``
     - ``ring_clk``
     - 5,000
     - 5,000
   * - Resets
     - ``rst_n``, ``ring_rst_n``
     - both
     - none
     - 1,176 from the pin to the synchronizer, no hold check
     -

``scan_en`` is held at 0 by case analysis in mode ``func`` and at 1 in mode
``shift``, in sign-off and in the hand-off constraints.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
asynchronous and active low, and each acts on its own domain alone. Each is
synchronized by two flops in its domain, which assert at once and release on
the second clock edge after the pin rises. Every other flop clears at a clock
edge while the synchronized reset is low, so the domain's clock must run.

.. list-table::
   :header-rows: 1

   * - Event
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - Pin falls
     - ``req_ready`` and ``rslv_ready`` fall at once, and ``pred_valid`` is
       low from the next ``clk`` edge. Records, pipeline, history, counters
       and the core copy of the configuration are cleared.
     - ``ring_out`` is 0x00 from the next ``ring_clk`` edge. CONTROL and
       THRESHOLD return to their reset values.
   * - While low
     - No request or resolve is accepted, and squashes are ignored. The ring
       domain keeps answering, with STATUS showing the core in reset.
     - Symbols on ``ring_in`` are dropped. The core keeps predicting with its
       copy of the configuration.
   * - Pin rises
     - ``rslv_ready`` rises at the second ``clk`` edge. The memories are
       cleared in 256 cycles, and ``req_ready`` rises once the configuration
       has also been copied from the ring domain, within the bounds of the
       interface (Reset).
     - Symbols are taken from the third ``ring_clk`` edge. The next transfer
       carries the reset values of the configuration to the core, within the
       bound of the interface (Register ring).

No port accepts a transfer while its domain is in reset. A transfer on a port
in the cycle in which its reset pin falls may be lost.

- At power-up both resets must be asserted with both clocks running. They
  may be released in either order, but ``req_ready`` stays low while the ring
  domain is held in reset, because no configuration copy arrives.
- A ring reset of one copy drops every symbol that reaches it, so frames that
  pass through that copy are lost while it lasts, and so is every frame that
  it cuts. No hop serves a cut frame, and the ring's sender sends it again
  (interface, Register ring).
- The handshakes between the domains need a least pulse in clock cycles,
  which the interface gives (Reset): ``ring_rst_n`` low for 3 ``clk`` cycles
  plus 1 ``ring_clk`` cycle, and ``rst_n`` for 4 ``ring_clk`` cycles plus 1
  ``clk`` cycle, while the other domain runs. At 850 MHz and a 10 ns ring
  clock that is 13.5 ns and 41.2 ns. Electrically,
  each reset passes one port buffer (BUFx2) to the reset pins of its two
  synchronizer flops and reaches nothing else. A low pulse at the pin must
  cover the DFFASRHQNx1's Liberty pulse width at its reset pin's transition,
  plus the time by which the falling edge arrives later than the rising edge,
  with the block's derates and no credit for the common path. The table gives
  that least pulse, with the port transition of the SDC's driver and the
  hand-off SPEF (``scripts/reset_pulse.tcl``, run r23). The Liberty width
  grows about 1 ps for each picosecond of transition above 40 ps, so a slow
  parent driver raises it, but it stays far below the pulse that the
  handshakes need.

.. list-table:: Least low pulse at the pin (ps)
   :header-rows: 1

   * - Release
     - Reset
     - SS
     - TT
     - FF
   * - 1.1 and 1.2
     - ``rst_n``
     - 40.2
     - 27.2
     - 20.7
   * - 1.1 and 1.2
     - ``ring_rst_n``
     - 46.9
     - 34.0
     - 23.1
   * - 2.0 and 2.1
     - ``rst_n``
     - 37.0
     - 25.3
     - 20.1
   * - 2.0 and 2.1
     - ``ring_rst_n``
     - 40.9
     - 28.5
     - 21.6

Duties of fetch
---------------

- Drop by its ID any prediction that is on the port in the cycle in which
  ``squash_valid`` is high, or in the next cycle, when it belongs to a removed
  allocation. The block does not recall predictions loaded before the squash
  edge.
- Drop a prediction that is on the port in the cycle in which ``rst_n`` falls.

Duties of the branch unit
-------------------------

- Resolve a record only after its prediction has been on the port. An early
  resolve is accepted and ignored.
- Name in ``squash_id`` the oldest allocation to remove, counted among the 16
  allocations before the furthest tail that the block has reached. The branch
  unit sees every accept and every squash, so it can keep that count. An
  older allocation cannot be named. The branch unit then sends the oldest of
  the window, and the history keeps a few wrong-path bits, which costs
  accuracy only.
- Raise ``squash_next`` to remove only a request accepted at the squash edge,
  when the youngest allocation is the last one to keep.

Register ring
-------------

``ring_in`` comes from the previous block of the ring and ``ring_out`` goes to
the next, both on the north edge (``ring_in`` at x 109.212 to 115.932 um,
``ring_out`` at x 117.852 to 124.572 um). Each carries one 8-bit symbol a
``ring_clk`` cycle, and every symbol leaves one ring cycle after it arrives.
The idle symbol is 0x00.

Each hop decrements the hop count of a frame that is not done, and the hop
that sees 0 serves it. The hop count is 5 bits, so a frame can reach at most
the 32nd hop after the point where it enters the ring. A frame is eight
symbols, and a read returns its 32 bits from one copy of the register. The
symbol classes mark every frame symbol, so a hop finds frame boundaries by
itself after a reset and drops a frame that a reset has cut. The sender must
send a frame again when it returns cut. The frame format and the register map
are given in Interface of the itp block, section Register ring.

Scan
----

Every flop except the four reset synchronizer flops is in one of nine chains.
No chain mixes clocks, so no lockup latch is needed. The chains are stitched
by location after placement and start and end at the north edge, where their
ports are. Each ``scan_out`` bit is the inverted output of its chain's last
flop.

.. list-table:: Chains (lengths by shift simulation of the final netlists of 1.1 and 2.0, run r23)
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flops
   * - 0 to 7
     - ``scan_in[0]`` to ``scan_in[7]``
     - ``scan_out[0]`` to ``scan_out[7]``
     - ``clk``
     - 861 or 862 each (861 on chains 0, 2 and 5)
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``ring_clk``
     - 302

The shift simulation of the final netlists of 1.1 and 2.0 (run r23) finds
these lengths in both, the same as the chain reports, over all 7,195 scan
flops of each netlist. The first and last flops of the grade's chains differ
from 1.1's, since the grade is stitched on its own placement.

.. list-table:: Test mode
   :header-rows: 1

   * - Setting
     - Value
   * - ``scan_en``
     - 1 while shifting, 0 in mission mode
   * - Shift clocks
     - ``clk`` and ``ring_clk``, 10 ns each
   * - Clock gates
     - open while ``scan_en`` is high
   * - Macros
     - chip enable and write enable forced low while ``scan_en`` is high
   * - ``scan_en`` timing
     - the block buffers ``scan_en`` itself and allows it 5 ns from the pin
       to every scan flop and clock gate, so it must change at least 5 ns
       before the next edge of either clock
   * - Return to mission mode
     - both resets asserted while ``scan_en`` is still high, and released
       after it has been low for at least 4 cycles of each clock

The 5 ns bound on ``scan_en`` is the flow's constraint in
``constraints/itp_func.sdc``. After shift the block starts as from power-up,
and the core reset's clearing sweep clears every memory.

Hand-off views
--------------

``make handoff`` writes the views of 1.3 from the final database
(``build/flow/6_final.odb``) into ``build/handoff/``, and ``make
1ghz-handoff`` those of 2.2 into ``build/1ghz/handoff/``. They build the
flow stages first where their inputs have changed. The abstract, netlist and
parasitics come from one session of ``flow/handoff.tcl``, the timing models
from ``scripts/timing_model_tables`` and each mode's constraints from
``flow/handoff_constraints.tcl``. The committed views are in ``handoff/``
(1.3) and ``handoff/1ghz/`` (2.2). Those of earlier releases are in the same
folders at their commits, 1.2's in ``handoff/1.2/`` at 2b0bd44.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``itp.gds``
     - cells and wiring merged. The SRAM macros are empty, since the kit
       ships them without layout.
   * - Abstract
     - ``itp.lef``
     - signal pins, obstructions on M1 to M7 and on the M8 straps (see
       Routing over the block), and every M9 supply strap as a port of
       ``VDD`` or ``VSS``
   * - Netlist
     - ``itp.v``
     - without filler and decap cells
   * - Parasitics
     - ``itp.spef``
     - one extraction, since the kit has a single set of rules
   * - Timing models
     - ``itp_SS.lib``, ``itp_TT.lib``, ``itp_FF.lib`` for max analysis, and
       ``itp_SS_min.lib``, ``itp_TT_min.lib``, ``itp_FF_min.lib`` for min
       analysis
     - tables over the pins' transitions and the outputs' loads for both
       modes, from single-threaded sessions on the final database and its
       SPEF (see Timing models), and the step table of every output
       (``itp_steps_SS.txt`` and so on)
   * - Constraints
     - ``itp_func.sdc``, ``itp_shift.sdc``
     - as the timer read them, with ``scan_en`` held by case analysis
   * - Pin order
     - ``itp.pin_order``
     - the pin sides and order that the floorplan used

Timing models
-------------

Releases 1.2 to 1.3 and 2.1 to 2.2 carry models whose tables follow the
parent's edges and loads. The figures in this section were measured on the
models of 1.2 and 2.1 (run r26, ``handoff/1.2/`` and ``handoff/1ghz/`` at
2b0bd44). The models of 1.3 and 2.2 are written by the same generator from
their own layouts. Each corner has a pair of models of the cell ``itp``, and the parent
must read both. The late model serves max analysis and the early model min
analysis, for example at SS:

.. code-block:: tcl

   read_liberty -corner SS -max itp_SS.lib
   read_liberty -corner SS -min itp_SS_min.lib

``define_scene`` takes them as ``-liberty_max`` and ``-liberty_min``. The
same pair serves ``func`` and ``shift``. The parent holds ``scan_en`` at 0 in
its mission-mode scene and at 1 in its shift scene by case analysis, as the
block's own constraints do, which switches the arcs of ``scan_en`` off. Every
other arc has the figure of the mode in which it exists. Arcs that only one
mode has (``scan_in`` in ``func``, the request inputs in ``shift``) stay on in
the other mode with that figure, so the parent times them there too. A parent
must never read a second model of ``itp`` with other arcs: OpenSTA links the
instance to the first library that it reads and maps every other scene onto
that cell's arcs.

.. list-table::
   :header-rows: 1

   * - Arc or attribute
     - Table axes
     - Value in the model
     - Derates
   * - ``setup_rising``, ``hold_rising`` of each data input and of
       ``scan_en``
     - data pin transition, then clock pin transition
     - the block's requirement at the pin, worst over the registers and
       clock gates that the pin reaches
     - the block's, since the parent does not derate a check arc
   * - ``setup_rising`` of ``rst_n`` and ``ring_rst_n``
     - as above
     - the delay to the synchronizer plus its recovery time, without the
       clock latency, as the block's bound reads it
     - the block's
   * - ``min_clock_tree_path``, ``max_clock_tree_path`` of ``clk`` and
       ``ring_clk``
     - clock pin transition
     - earliest and latest clock arrival over the block's sinks
     - the block's
   * - ``rising_edge``, delay tables
     - clock pin transition, then load on the port
     - the block's latest (late model) or earliest (early model) arrival at
       the port after the clock edge at the pin
     - none, since the parent derates the model's delay arcs itself
   * - ``rising_edge``, transition tables
     - as the delay
     - the transition at the port in the block's max (late model) or min
       (early model) analysis
     - none
   * - pin capacitance of each input, rise and fall
     -
     - the port net's extracted wire and every gate pin on it
     -
   * - ``max_transition`` of each input, ``max_capacitance`` of each output
     -
     - the last point of the axis: the largest edge or load at which the
       block still meets every Liberty limit, the output ports held to the
       kit's 320 ps
     -

Output pins have no capacitance of their own, since the port net is part of
the measured delay, so the load axis is the parent's own load on the pin.
The models are made for a parent that applies the block's derates
(``constraints/common/derates.sdc``) to every cell, 0.95 early and 1.05 late,
with no ``-cell_check`` derate. A parent with other derates gets its own on
clock to output and the block's 5% on the requirements and the insertion.

The tables were measured on the final database with its SPEF
(``scripts/timing_model_tables``), one corner's checks and outputs each in a
single-threaded session, with every data input at the same transition and
every output at the same load at each point.

.. list-table:: Index points (ps, fF) and limits of the models
   :header-rows: 1

   * - Release, corner
     - Data transition
     - Clock transition
     - Load
   * - 1.2, SS
     - 1 to 160, 298
     - 1 to 160, 310
     - 0.1 to 38.5, 16 points
   * - 1.2, TT
     - 1 to 160, 297.5
     - 1 to 160, 309.5
     - 0.1 to 62.5, 17 points
   * - 1.2, FF
     - 1 to 160, 297.5
     - 1 to 160, 309
     - 0.1 to 90, 26 points
   * - 2.1, SS
     - 1 to 160, 314
     - 1 to 160, 314
     - 0.1 to 47.5, 19 points
   * - 2.1, TT
     - 1 to 160, 314
     - 1 to 160, 314
     - 0.1 to 73.5, 18 points
   * - 2.1, FF
     - 1 to 160, 313.5
     - 1 to 160, 313.5
     - 0.1 to 90.5, 22 points

The transition points between are 5, 10, 20, 40 and 80 ps, the kit's own
breakpoints. The loads start from the kit's 1.44, 2.88, 5.76, 11.52, 23.04
and 46.08 fF, and the generator adds the middle of a segment wherever a port
delay or transition lies more than 1 ps off the straight line between its
ends, which happens above about 23 fF on ``ring_out`` and ``scan_out``. The
last point of each axis is the pin's ``max_transition`` or
``max_capacitance``. The load limit is set by the transition at the port
reaching 320 ps, on the weakest output driver.

What the axes show, at SS (1.2's and 2.1's ``itp_SS.lib``):

- The latest ``clk`` insertion (rising edge) is 295.1 ps at a 1 ps edge on the
  pin and 301.0, 328.1 and 342.1 ps at 20 and 160 ps and at the limit in 1.2.
  In 2.1 it is 304.7, 310.5, 337.3 and 351.7 ps, so the grade stays within the
  specification's 350 ps from the pin for edges up to about 296 ps.
- Clock to output grows by up to 5.6 ps from a 1 ps to a 20 ps clock edge.
- A setup or hold requirement moves by up to 47 ps over the clock axis and
  77 ps over the data axis (``scan_en``, whose net is the largest input
  net). At 20 ps on both pins every requirement is within 2.4 ps of its value
  at 1 ps.

``scripts/check_timing_model`` compares each pair with the flat block at
every grid point and every midpoint of each table, in ``func``, ``shift`` and
with ``scan_en`` free: within 1 ps on the grid; between points within 2 ps,
or, in the one load segment of an output that holds that output's step at
that corner, within 2 ps plus half the step of the same figure (plan, Check
of the models). The table gives the largest differences of run r26 over the
three passes, from ``make signoff`` and ``make 1ghz-signoff``
(``runs/r26_model_check.txt``), at the grid, between points outside the step
segments, and in the step segments with the bar of the figure that differs
most. Every comparison of both releases
passes: every grid point within 0.95 ps, every midpoint outside the step
segments within 1.99 ps (hold requirements of 2.1 at TT), and every midpoint
in a step segment within its bar, up to 5.26 ps against 7.31 ps on the port
transition of ``ring_out[5]`` (1.2 at FF, step 10.61 ps) and 4.18 ps against
6.16 ps on ``scan_out[0]`` (2.1 at FF, step 8.32 ps). In ``func`` and ``shift``, a
figure beyond its bar on the safe side of the mode is counted apart, as the
plan allows, and is not in the table.

.. list-table:: Largest difference between model and block (ps): grid / elsewhere between points / in step segments (that figure's bar), over func, shift and free (run r26)
   :header-rows: 1

   * - Arc kind
     - 1.2 SS
     - 1.2 TT
     - 1.2 FF
     - 2.1 SS
     - 2.1 TT
     - 2.1 FF
   * - Setup requirement
     - 0.00 / 0.61 / -
     - 0.01 / 0.65 / -
     - 0.00 / 0.49 / -
     - 0.00 / 0.26 / -
     - 0.00 / 0.41 / -
     - 0.00 / 0.24 / -
   * - Hold requirement
     - 0.00 / 0.76 / -
     - 0.00 / 0.62 / -
     - 0.00 / 0.41 / -
     - 0.06 / 1.95 / -
     - 0.79 / 1.99 / -
     - 0.22 / 1.97 / -
   * - Reset slack
     - 0.00 / 0.02 / -
     - 0.00 / 0.02 / -
     - 0.00 / 0.01 / -
     - 0.00 / 0.06 / -
     - 0.00 / 0.02 / -
     - 0.00 / 0.07 / -
   * - Clock to output, late
     - 0.00 / 0.55 / 0.75 (2.70)
     - 0.00 / 0.52 / 1.15 (3.08)
     - 0.00 / 0.41 / 3.85 (5.39)
     - 0.00 / 0.36 / 1.36 (3.31)
     - 0.00 / 0.34 / 1.35 (3.31)
     - 0.00 / 0.28 / 2.54 (4.39)
   * - Clock to output, early
     - 0.00 / 0.46 / 0.70 (2.71)
     - 0.00 / 0.44 / 1.02 (3.09)
     - 0.00 / 0.36 / 3.47 (5.39)
     - 0.00 / 0.30 / 1.23 (3.31)
     - 0.00 / 0.27 / 1.23 (3.31)
     - 0.00 / 0.23 / 2.29 (4.39)
   * - Port transition, late
     - 0.00 / 0.86 / 1.15 (3.21)
     - 0.00 / 0.47 / 1.73 (3.77)
     - 0.00 / 0.48 / 5.26 (7.30)
     - 0.00 / 0.55 / 2.12 (4.22)
     - 0.00 / 0.40 / 2.13 (4.20)
     - 0.00 / 0.27 / 4.17 (6.16)
   * - Port transition, early
     - 0.00 / 0.86 / 1.15 (3.21)
     - 0.00 / 0.46 / 1.73 (3.74)
     - 0.00 / 0.48 / 5.26 (7.31)
     - 0.00 / 0.54 / 2.12 (4.22)
     - 0.00 / 0.39 / 2.13 (4.20)
     - 0.00 / 0.27 / 4.18 (6.16)
   * - Insertion, late
     - 0.00 / 0.42 / -
     - 0.00 / 0.42 / -
     - 0.00 / 0.35 / -
     - 0.00 / 0.25 / -
     - 0.00 / 0.25 / -
     - 0.00 / 0.23 / -
   * - Insertion, early
     - 0.00 / 0.32 / -
     - 0.00 / 0.34 / -
     - 0.00 / 0.30 / -
     - 0.00 / 0.19 / -
     - 0.95 / 1.13 / -
     - 0.06 / 0.17 / -

Steps at the output ports. OpenSTA's DMP delay calculation reduces each
port net to a pi model and takes the model's zero-C2 form once C2 falls below
a thousandth of C1, which holds the load on the port. At that load the
effective capacitance jumps by up to the share that the net's resistance
shielded, and the port's delay and transition step with it. A table
interpolates a step linearly, so at the middle of the segment that holds it
the model is off by half the step, however close its points. The step comes
from the delay calculation, not from the circuit, and the parent's own net
on the port changes the pi model: a parent that times the block flat sees
the step at another load, so neither side of the flat figure's step is more
right than the other. The check's bar in that one segment is therefore 2 ps
plus half the step of the same figure (plan, Check of the models).

The step table of each release and corner (``itp_steps_*.txt`` beside the
models) gives every output's step load, as a bracket of 0.005 fF, and the
step of each of its delays and transitions (rise and fall, late and early).
``scripts/port_steps.tcl`` measured those of 1.3 and 2.2 on the final
databases and SPEFs of run r28, as it measured those of 1.2 and 2.1 in run
r26. The document Output steps of releases 1.3 and 2.2
(``doc/port_steps.rst``, generated from the committed tables)
lists, for each port, corner and release, the step load, the load segment
that holds it and the largest step of the port's delays and of its
transitions:

.. list-table:: Steps inside the load axis (run r26)
   :header-rows: 1

   * - Release, corner
     - Outputs with a step inside the axis
     - Over 2 ps
     - Over 4 ps
     - Largest step
   * - 1.2, SS
     - 62 of 72
     - 17
     - 0
     - 2.42 ps, ``scan_out[2]`` at 31.38 fF
   * - 1.2, TT
     - 63
     - 18
     - 0
     - 3.53 ps, ``scan_out[1]`` at 38.82 fF
   * - 1.2, FF
     - 66
     - 21
     - 3
     - 10.61 ps, ``ring_out[5]`` at 76.39 fF (also ``ring_out[7]``
       8.62 ps at 72.97 fF, ``scan_out[0]`` 6.82 ps at 65.61 fF)
   * - 2.1, SS
     - 63
     - 23
     - 1
     - 4.44 ps, ``scan_out[2]`` at 45.33 fF
   * - 2.1, TT
     - 63
     - 18
     - 1
     - 4.42 ps, ``scan_out[2]`` at 45.33 fF
   * - 2.1, FF
     - 64
     - 19
     - 2
     - 8.32 ps, ``scan_out[0]`` at 81.32 fF (also ``scan_out[2]``
       4.50 ps at 45.33 fF)

Where the parent's load on an output lies in a segment that the list names
for that port, corner and release, a figure of the model there may differ
from flat timing of the block by up to that segment's bar: 2 ps plus half
the step of the same figure, so at most 7.31 ps (``ring_out[5]`` of 1.2 at
FF). At the grid points the bar is 1 ps, and at every other load between
points 2 ps. A parent that needs the flat figure inside such a segment can
read the block flat, with its own net on the port, and meets the step at the
load that its own pi model gives. Run r24 tried halving every bent segment
down to 0.02 fF; with a step on most outputs between 23 and 46 fF, the axes
grew without end, and the views were kept as in r23.

In ``shift`` the model is pessimistic where the modes differ, as the safe
side of the check allows: the setup requirement of ``ring_in`` by up to
174 ps, its hold requirement by up to 62 ps and the latest ``ring_clk``
insertion by up to 14 ps (2.1, SS), because ``ring_in`` reaches registers
through their data inputs in ``func`` that it does not reach while
``scan_en`` is high.

What the models still leave out:

- Every data input of the parent is taken at one transition, and every output
  at one load, at each point. Each input enters through a buffer of its own,
  so a shared gate (the fold's XOR2) moves a requirement by a few hundredths
  of a picosecond when its two inputs differ.
- The arcs that one mode lacks keep the other mode's figure, and in ``shift``
  the model is pessimistic where the modes differ (see above). The model has
  no mode conditions, so a parent that times ``scan_in`` in mission mode or
  the request inputs in shift gets those arcs.
- The tables stop at the limits. OpenSTA extrapolates linearly beyond the
  last point, and the pins' ``max_transition`` and ``max_capacitance`` flag
  such a use.
- One extraction serves every corner, and the SRAMs have a typical view only
  (below).

Models of release 1.0
~~~~~~~~~~~~~~~~~~~~~

1.0's models in ``handoff/`` are kept as released. They time ``func`` only,
at an ideal transition on the input and clock pins, with no transition axis,
and their transition tables are the output driver's. ``write_timing_model``
wrote their arc list and ``flow/timing_model.tcl`` the values, with the
output tables measured at each load less the pin capacitance that the parent
adds. Their reset arcs subtract the synchronizer's clock latency from the
delay, although the block's bound ignores it, so they read the reset
requirement up to that latency (about 300 ps at SS) too small. ``make
signoff`` checks them as released, at ideal transitions and the SDC's 5 fF
(``TIMING_MODEL_AXES=none``): on run r16e's database the largest
differences were 0.00 ps on the requirements and the insertion and 0.08 ps on
clock to output. With 20 ps on every input pin, clock pins included, the
block at SS moves by up to 2.5 ps in its setup requirements, 1.2 ps in hold,
6.5 ps in insertion and 6.2 ps in clock to output, and those models do not
follow. A parent of 1.0 must allow for that, or use 1.2.

The SRAMs have a typical view only. Every corner loads the same typical
Liberty for each macro, and the derates give the macros 10% each way (0.90
early, 1.10 late) in place of the 5%. Any arc of the model that depends on a
macro is therefore an estimate. Because every data input is registered at the
edge and every output leaves a flop, the port arcs pass through no macro. The
figures that do rest on the macros' view are the block's internal slack, the
macro clock pins' arrival, and the power and IR drop figures.

Not yet measured
----------------

- A parent run with the abstract, which would show how its router treats
  the obstructions at the edges, and any check of a mirrored copy.
- The connection of the parent's wires to the pins in a merged layout (see
  Outline and placement).
- Abutment of two copies by a parent's router with the abstracts; the seam
  was checked on the GDS only.

Release 1.1
-----------

Release 1.1 reads the whole branch address. Bits 45:21 of ``req_pc`` are
folded onto bits 20:9 ahead of the request register (Interface of the itp
block, Fields of the address), so two branches 2 MB apart no longer alias.
The change is an ECO on the signed-off layout of 1.0. Outline, pins, pin
order, placement and the clock tree are those of 1.0, and the abstract and
the pin order are byte for byte 1.0's.

What the parent sees change:

- ``req_pc[45:21]`` are now read. Each drives one BUFx2 (about 0.6 fF at SS)
  and must come from fetch's registered address like the other request bits.
  A parent that tied or left them open after 1.0's views would now drop bits
  of the tag, or make it unknown.
- These 25 pins carry the request's budget of 470 ps input delay. Their
  setup requirement is at most 106.1 ps at SS (``req_pc[33]``) and their hold
  requirement at most 95.5 ps at FF (``req_pc[34]``), from the 1.1 models.
  The setup requirement of ``req_pc[20:9]`` rose by about 48 ps, since each
  now passes one XOR2 more.
- The timing models of 1.1 had 25 setup and 25 hold arcs more than 1.0's,
  on the new pins (release 1.2 replaced them, see Releases 1.2 and 2.1). Apart from
  ``req_pc[20:9]``, every arc is within 0.9 ps of 1.0's (``req_pc[4]`` at SS,
  beside the new wires).
- The SDC of both modes is unchanged, since it already budgeted every bit of
  ``req_pc``.

The 1 GHz grade (release 2.0)
-----------------------------

Release 2.0 is the 1 GHz grade of the block, for the family's faster core. It
has 1.1's function and drops into 1.1's place: the outline, every signal pin
position and the pin order are 1.1's (``scripts/compare_abstract`` and the
grade's sign-off compare them). Its views are in ``handoff/1ghz/``, and its
build is ``make 1ghz`` (plan, The 1 GHz grade).

What the parent sees change:

- ``clk`` runs at 1,000 ps. The port budgets are 400 ps of input delay on the
  request, 549 ps on resolve and squash, and 451 ps of output delay on the
  prediction and both ready outputs. The ring, the scan ports in ``shift``
  and the resets keep their budgets, and the reset and crossing bounds are
  one core period, 1,000 ps. The grade's constraints are in
  ``constraints/1ghz/`` and its hand-off SDC files in ``handoff/1ghz/``.
- The timing models of release 2.0 agreed with the flat block at SS, TT and
  FF at ideal edges (``scripts/check_timing_model``, run r22); release 2.1
  replaced them in ``handoff/1ghz/``. Read as the largest entry of
  each table, the setup requirement of ``req_pc`` at SS falls from 106.1 ps
  to -59.8 ps, since the grade's request path is faster, and the hold
  requirements at FF rise by up to 35 ps on the east inputs
  (``squash_next``, 99.7 to 135.8 ps) and by 13 ps on ``req_pc`` (124.6 to
  137.6 ps), since the grade's input paths are faster at FF too. The
  models have 1.1's 201 pins and 318 arcs at each corner.
- Clock insertion over every sink of the grade's final database is 320.5 ps
  at SS, 258.8 ps at TT and 222.5 ps at FF at the latest ``clk`` sink (a
  target macro's clock pin), with 68.1, 60.7 and 55.9 ps of skew over 6,917
  sinks. ``ring_clk`` has 139.2 ps and 19.9 ps of skew at SS (run r22,
  ``scripts/clock_report.tcl``). 1.1 had 310.8 ps and 67.8 ps on ``clk``
  at SS.
- The supply pins do not move: the M9 straps are 1.1's. Inside the block
  the M5 straps stand at 3.6 um and the M7 straps at 10.8 um (5.4 and 21.6 um
  in 1.1), under the abstract's M1 to M7 obstruction. The abstract differs
  from 1.1's in the M8 obstructions only: the block's M8 straps reach the last M7
  strap, so the ``VSS`` straps now end at x 230.176 um instead of 223.876 um
  and the ``VDD`` straps at 231.072 um instead of 226.676 um. A parent that
  ran its own M8 between the block's straps east of x 223 um must move it.
  The outline, the 199 signal pins and the M9 supply pins are byte for byte
  1.1's (``scripts/compare_abstract``, run r22).
- Power at the TT workload is 117.69 mW (1.1: 99.95 mW). The macros draw
  102.23 mW, the clock tree 4.92, the flops 6.15 and the other logic 4.39,
  with 2.90 mW of leakage (run r22). The block's own static drop is 1.38%
  (9.7 mV) on ``VSS``, its worst rail, and 1.22% (8.5 mV) on ``VDD``, fed
  over its M9 pins as in 1.1. That leaves the parent 0.62% (4.3 mV) of the
  2% for its own grid. The sign-off adds the specification's macro powers
  (2.12 mW for each weight macro and 1.30 mW for each target macro) to the
  macros' own Liberty power, which also scales with the clock. The macro
  figures rest on typical-only views, so the power and drop figures are
  estimates.
- 96 copies draw about 11.3 W, about 16.1 A at 0.70 V at the workload.

Releases 1.2 and 2.1
--------------------

Releases 1.2 and 2.1 are 1.1 and 2.0 with new timing models and a step
table of every output. The layouts, abstracts, netlists, constraints and pin
order are those of 1.1 and 2.0. Run r26 rebuilt every layout from an empty
build, rebuilt every view byte for byte and signed both releases off at
2b0bd44.

What the parent sees change:

- The models take the parent's own edges and loads (see Timing models).
  Read the pair of each corner once, for both modes, and hold ``scan_en`` by
  case analysis in each mode's scene.
- ``scan_in``, ``scan_en`` and ``scan_out`` now have arcs, so the parent can
  time its scan stitching against the block in shift.
- Output pins have no capacitance of their own, and the delay tables are
  read at the parent's own load on the pin. 1.1's and 2.0's models carried
  the port net as pin capacitance.
- The reset arcs of ``rst_n`` and ``ring_rst_n`` hold the delay to the
  synchronizer plus its recovery time. 1.1's and 2.0's took the
  synchronizer's clock latency off that figure.
- Each input pin gives its rise and fall capacitance, port net included, and
  its ``max_transition``; each output its ``max_capacitance``.

Releases 1.3 and 2.2
--------------------

Releases 1.3 (850 MHz) and 2.2 (1 GHz) change the frame format of the
register ring, so that a frame cut by a ring reset anywhere upstream is lost
instead of being served. Both are built again from RTL, 1.3 with the stages
and settings of 1.0 and 2.2 with those of 2.0, in 1.1's outline, pin
positions and pin order (run r27), with the ECO stage run again in run
r28. Their views are in ``handoff/`` and ``handoff/1ghz/``. 1.3's abstract
and pin order equal 1.1's byte for byte, and 2.2's abstract equals 2.1's.
The timing models and step tables are new, from the new layouts. Both are
signed off at 8166322 (run r28; Releases).

What the parent sees change:

- The ring's sender must use the new format (Interface of the itp block,
  Register ring): symbol classes in bits 7:6, frames of a header and seven
  body symbols, a six-bit address and the 32 data bits six to a symbol. A
  frame that comes back with a gap or a header among its eight symbols was
  cut and is sent again.
- The addresses of the registers are unchanged, and addresses are now six
  bits.
- Nothing else of the function changes. The fold of 1.1 is part of the RTL.
