Design review
=============

The plan was reviewed against the requirements before any design work, and again
after the first specification. Every finding below was shown with a concrete
case and has a fix in the plan or the specification. The last column names the
bench run (``+test=NAME`` of the testbench) or the flow run that covers it. A
row whose run does not exist yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Records 3 and 4 mispredict on consecutive cycles. The second update
       reads three cycles later, but its resolved target was on the port for
       one cycle only and no record held it.
     - high
     - Each record stores the resolved target and the mispredict bit.
     - ``mispredict``: back-to-back mispredicting resolves, each update checked
       through the predictions that follow.
   * - 2
     - IDs 0 to 15 are allocated, 1 to 15 resolve and are freed, 0 waits. The
       next request takes ID 0 while it is still live.
     - high
     - Records retire in order from the head.
     - ``backpressure``: the oldest record is held unresolved while younger
       ones resolve, and ``req_ready`` must fall at 16 live.
   * - 3
     - With 15 live and a request every cycle, a ready flop loaded at the 16th
       accept cannot see it and lets a 17th request in.
     - high
     - ``req_ready`` is computed a cycle ahead, counting the request that may
       be accepted at the current edge.
     - ``backpressure``: requests every cycle into a full table; the model
       checks ``req_ready`` in every cycle and that no live ID is reused.
   * - 4
     - Index registers between the hash and the macros add a stage, and the
       prediction leaves at edge 6.
     - high
     - No index registers. The macros' address latches are the stage registers.
     - Every run checks a latency of exactly 5 (``FIGURE latency_cycles``).
       Placement run r02: the worst path from the input and history registers
       to a macro address pin has +73.9 ps of slack.
   * - 5
     - A core-domain register read needs about four ring cycles through a
       handshake, but the next symbol leaves two cycles later.
     - medium
     - Configuration held in the ring domain with a synchronized core copy.
       Counters copied continuously to ring-domain shadows.
     - ``ring``: back-to-back ring reads and writes against the model.
   * - 6
     - Record 5 is on the wrong path, resolves correct and retires, then an
       older branch flushes from 5. A squash by liveness was ignored, and
       record 6 was never resolved.
     - high
     - The squash names the oldest allocation to remove, live or retired, and
       the history is shifted back over all of them.
     - ``squash_depth``: a retired record is squashed, and squashes with a full
       table and wrapped IDs.
   * - 7
     - The squash is registered at edge s, but a ready flop can only fall at
       s + 1, so the request at s + 1 used the removed addresses.
     - high
     - ``req_ready`` is gated by the squash register from edge s. A request
       accepted at edge s is younger and removed with the squash.
     - ``squash_offsets``: requests every cycle across a squash, with the model
       checking the indices through the predictions.
   * - 8
     - The request accepted at s - 5 loads the prediction registers at s, the
       edge at which the squash is registered, and reaches the port.
     - medium
     - Fetch drops by ID a prediction on the port in the cycle of
       ``squash_valid`` and in the next one. The block kills removed lookups
       before the output registers from edge s + 1 (see the second review,
       case 2).
     - ``squash_offsets``: a squash at each offset from 0 to 5 cycles after an
       accept.
   * - 9
     - Undoing 16 accepts of k bits needs 16k bits that had fallen off the
       1,024-bit register.
     - high
     - The longest history is 1,024 minus 16k bits (960 bits for k = 4).
     - ``squash_depth``: squash of 1 and of 16 allocations, with the model
       checking the next lookups.
   * - 10
     - ``rst_n`` falls after edge 0, the synchronizer clears the logic at edge
       3, and the ready flops still show 1 at edges 1 to 3.
     - high
     - The reset synchronizers assert at once and clear the ready outputs at
       once.
     - ``core_reset`` and ``ring_reset``: each reset alone in mid-traffic, and
       an access in the first cycle after each reset ends.
   * - 11
     - During reset nothing is accepted, so the history's clock gate stays
       closed and the history keeps its power-up value.
     - high
     - Every clock gate's enable includes its domain's synchronized reset.
       Valid and live bits are not gated.
     - Gate simulation from random and all-ones starts: in run r10 all 24
       items passed, every bench test on the synthesized and the final
       netlist, each from three random starts and from all ones. The
       four-state reset check (``scripts/check_reset``) passes on the RTL and
       both netlists, but cannot show this finding: Icarus takes the
       unknown-to-0 change of a gated clock at the first reset edge as a
       rising edge, so a gate without the reset term still clears its flops
       there.
   * - 12
     - A second resolve of ID 6 with another target lands a cycle after the
       update of ID 6 started and is read by the engine.
     - medium
     - The engine copies every record field when it issues, and a resolve of
       a resolved record is ignored.
     - ``repeat_resolve``: a repeated resolve at each cycle from t - 1 to
       t + 2 around the update's read.
   * - 13
     - A column of four 42 um macros is 168 um, taller than the 159 um core
       that 13 tables give.
     - medium
     - 13 and 14 tables use a fifth column, and the floorplan script places the
       columns from the table count.
     - Floorplan and placement run r02 at 14 tables, with the fifth column in
       the centre channel, and the floorplan check of our own.
   * - 14
     - M6 and M8 both run horizontally, so the M8 and M9 mesh had no path to
       the M5 and M6 grid.
     - high
     - Straps on every layer from M5 to M9, each crossing the one below and
       joined at every crossing.
     - The power grid stage, which stops on an unconnected supply pin, and
       ``signoff --early`` on the placed database (run r02). The IR check
       comes with the first full sign-off run and has not run yet.
   * - 15
     - An ICG and its buffer put a macro's read registers 50 to 90 ps after its
       SRAM clock pin.
     - medium
     - Read registers and macro clock pins are not gated. Other gates are
       copied to the taps they serve.
     - The insertion and skew check over all flops and macro clock pins
       (``make clock-check``) on the first clock tree, run r04: 86.3 to
       103.9 ps of skew at SS, still over the 80 ps limit. The gates are not yet copied
       to their taps.

Second review
-------------

These cases were found by reading the plan and the requirements after the first
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 16
     - IDs 0 to 15 are allocated, 0 has retired, and the request accepted at
       the squash edge takes ID 0. Squash ID 0 can mean "from the old 0" or
       "only the new one". Read one way, wrong-path records stay live forever.
       Read the other, correct-path records are freed.
     - high
     - A new input ``squash_next`` removes only the request accepted at the
       squash edge. Otherwise ``squash_id`` is looked up among the 16
       allocations before that edge.
     - ``squash_depth``: ``squash_next`` with an accept at the same edge, and
       a squash of the oldest of 16 allocations with an accept at the same
       edge.
   * - 17
     - Request A is accepted at edge 0 and B at edge 1. A squash at edge 5
       names B. A's prediction is loaded at edge 5, and gating ``pred_valid``
       with the squash register would suppress it. Telling A from B at the
       port needs an age compare that does not fit the output budget.
     - high
     - ``pred_valid`` is not gated by the squash. Fetch drops by ID for one
       more cycle after ``squash_valid``, and the block kills removed lookups
       in the earlier stages.
     - ``squash_offsets``: squashes at each offset, with the model checking
       every prediction that reaches the port.
   * - 18
     - A 16-bit counter read takes two ring symbols. The shadow moves from
       0x00FF to 0x0100 between them, and software reads 0x01FF.
     - medium
     - The addressed register is copied into a holding register when the
       address symbol arrives, and every data byte is sent from that copy.
     - ``ring``: counter reads during traffic, each bounded by the model's
       counts before and after the read.
   * - 19
     - A squash back 12 allocations is followed by an older one, 8 more back
       among the last 16 remaining. The shift-back then reaches bits that had
       already fallen off.
     - high
     - The squash window is counted back from the furthest tail reached, not
       from the tail left by an earlier squash. An older allocation cannot be
       named, and the specification states the outcome. A request accepted at
       the squash edge never reaches the history, so 16k spare bits suffice.
     - ``squash_depth``: two squashes in a row, the second outside the first
       one's window.

Review of release 1.1
---------------------

The fold of address bits 45:21 (release 1.1) changes how every field of the
address is formed, so it was reviewed in the same way, from the requirements,
the plan and the patches in ``eco/fold``. The reviewer worked the aliasing
cases, the history and squash restore, training and allocation, the request
port's timing at SS and FF, the new ports' loads, reset and scan through the
change, and found no fault in the fold itself. The faults below are in its
build, tests and documents.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 20
     - ``make signoff`` from a clean checkout never builds or signs off the
       ECO, although the ECO is part of the block.
     - medium
     - ``make signoff`` runs ``make fold-signoff`` after the parts of 1.0,
       and fails if it fails (at 2b0bd44; from 1.3 on the fold is in the
       RTL and ``make signoff`` builds it from RTL).
     - run r20: ``make fold-signoff`` and the ECO's sign-off under
       ``--release`` in clone r19a
   * - 21
     - The control unit bench takes set, tag and indices from the raw
       address and fails on the 1.1 RTL at edge 264 (seed 1).
     - low
     - A patch in ``eco/fold`` folds the address in the bench's field
       functions, and the patched copy carries ``tests/unit``.
     - ``tests/unit/run_control`` on the patched copy, 14 tables, seeds 1
       and 2
   * - 22
     - The specification of the fold said that addresses differing above bit
       20 also read other weight rows (false for bit 30), that an aliased
       pair shares one entry (false after its mispredict), and listed only
       the aliases that the fold removes (0x0 and 0x200200 now alias).
     - low
     - One rule (two addresses alias exactly when their folded addresses are
       equal), with an example each way, and the rows limited to fold bits
       0 to 8.
     - ``mispredict``: the folded pair allocates way 1 with the same tag
   * - 23
     - A parent that followed 1.0's views may have tied or left
       ``req_pc[45:21]`` open, which in 1.1 drops bits of the tag.
     - low
     - The integration notes give what the parent sees change, with the new
       pins' loads and requirements.
     - Integration notes, Release 1.1; ``scripts/check_timing_model`` on the
       1.1 models (r20)
   * - 24
     - Two patches of ``eco/fold`` ended with lines about backup files.
     - low
     - Both patches written again without them.
     - ``make fold-source`` in CI at 2b0bd44; the patches are applied to
       the tree since 1.3

Review of the 1 GHz grade
-------------------------

The plan of the 1 GHz grade (the plan, The 1 GHz grade) was read against the
requirements and the grade's specification before its first full run, with
the grade's placed database of run r21 at hand.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 25
     - The adder forms its first carry-save level from tables 3c to 3c+2,
       but the floorplan deals the tables round the four outer columns, so
       every group of three draws weights from both sides of the die.
       ``weight_q[532]`` (table 8, west channel) crosses to a MAJx2 at
       x = 191 um through two buffers (96 ps), and the sum misses by
       112.1 ps at placement.
     - high
     - The grade's floorplan step (``flow/1ghz_floorplan.tcl``) exchanges
       the places of tables 0 to 11 so that each column holds one group.
       The 850 MHz grade keeps its order, since its layout is released.
     - ``scripts/path_classes.tcl`` on the grade's placed database, before
       and after the exchange (runs r21, r22)
   * - 26
     - The grade's shift mode sourced the 850 MHz files, whose reset and
       crossing bounds of 1,176 ps exceed the grade's largest delay bound of
       1.0 ns.
     - high
     - The grade has its own shift mode file with the 1,000 ps bounds.
     - The grade's sign-off, SDC check (run r22)
   * - 27
     - On 1.0's grid the worst rail would drop about 2.11% at the grade's
       power (about 118 mW with the scaled macro powers), over the 2% limit.
     - high
     - The grade's settings strengthen the grid below M8, where 1.1's drop
       map puts the loss, and keep the M9 supply pins.
     - The grade's sign-off, IR check (run r22)
   * - 28
     - Repair at placement sized 236 flops to RVT SDFHx2, among them three
       starts of failing sums, with 94 to 99 ps of clock to output against
       64 ps for the LVT flop.
     - medium
     - The grade bars RVT from repair as well as from synthesis.
     - ``scripts/count_vt`` and ``scripts/path_classes.tcl`` on the grade's
       placed database (run r22)
   * - 29
     - The budget table's estimates disagreed with the measured placed
       slack. The index stage and the pick have under 50 ps at placement,
       and ``req_ready`` passes the synchronized reset's buffer tree, not
       one gate.
     - medium
     - The table gives the measured slack of each class after placement and
       after the tree, and names the index stage and the pick as the
       classes at risk. The ready outputs keep 1.1's logic, with about
       200 ps of slack after the tree (run r22).
     - ``scripts/path_classes.tcl`` after placement and after the tree
       (runs r21, r22)
   * - 30
     - The SLVT share counts the tap cells, so 35% of all cells would allow
       39.5% of the others.
     - low
     - ``scripts/count_vt`` also gives the share without physical-only
       cells, and the grade is held to 35% of those.
     - ``scripts/count_vt`` in CI and on the grade's final netlist
   * - 31
     - The plan cited run r21, which had no record.
     - low
     - The record and the row of r21 are in ``runs/``.
     - ``runs/r21_1ghz_first_placement.rst``

Review of the timing-model generator
------------------------------------

The plan of the models of releases 1.2 and 2.1 (plan, Timing models of
releases 1.2 and 2.1) was read for failures at the limits of its tables
before the first characterization run. The cases were worked on small
netlists and hand-written Liberty cells from the kit's SS libraries, timed
with ``sta``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 32
     - With one model for each mode, ``scan_en`` has arcs in the ``shift``
       model only. OpenSTA links the instance to the first library read and
       maps other scenes onto its arcs. With the ``func`` model first, the
       700 ps setup arc of a shift-only pin vanished in the shift scene
       (Warning 1111). With the ``shift`` model first, the ``func`` scene
       took it.
     - high
     - One model pair for each corner serves both modes, measured with
       ``scan_en`` free, so that every port has the arcs of both modes. The
       three corners must list the same pins and arcs, or the writer stops.
     - ``scripts/check_timing_model`` in its ``func``, ``shift`` and free
       passes (run r23); the writer's comparison of the corners' arc lists
   * - 33
     - The reset bounds are ``set_max_delay -ignore_clock_latency``, but the
       figure subtracted the capture clock latency. On a small case the
       model's required time came out 85.3 ps (one latency) later than the
       block's, and would fall as the clock transition rises while the
       bound stays flat. Both sides of the check used the same formula.
     - medium
     - The reset arcs take the delay plus the recovery time, without the
       latency. The check compares the resets by the slack of their bound.
     - ``scripts/check_timing_model``, ``rst_n`` and ``ring_rst_n`` at every
       point (run r23)
   * - 34
     - The pass with ``scan_en`` free had no constraints of its own.
       ``constraints/itp_shift.sdc`` holds ``scan_en`` high, and the only
       free variant is the flow's mission-mode bound of 5,000 ps with no
       hold check, which gives setup arcs only.
     - medium
     - The sessions read the ``shift`` constraints and then take the case
       analysis off ``scan_en``, whose input delays of the shift mode then
       give both its setup and hold arcs, to both clocks.
     - ``scripts/check_timing_model``, free pass (run r23)
   * - 35
     - A check that walks all axes at once visits only the diagonal of a
       two-axis table. The data and clock ceilings both come from the
       320 ps pin limit, so a setup table written with its axes swapped
       equals the right one on the diagonal, and is about 119 ps wrong at
       data 1 ps and clock 319 ps.
     - medium
     - The check compares the full product of each table's axes, at grid
       points and at midpoints.
     - ``scripts/check_timing_model`` (run r23) and its failing case with a
       moved table entry
   * - 36
     - A midpoint bar of 2% allows 11.7 ps on ``pred_valid`` at 46 fF at SS,
       more than the 8 ps of hold uncertainty, where interpolation between
       the kit's breakpoints errs by under 0.1 ps.
     - low
     - The midpoint bar is 2 ps.
     - ``scripts/check_timing_model`` (run r23)
   * - 37
     - The load ceiling tested only the cells' pins. An output port has no
       Liberty limit, so the last entry of a transition table would reach
       about 347 ps at the port at 55 fF, SS.
     - low
     - The output ports take the kit's 320 ps while the ceiling is sought.
     - ``flow/timing_model_tables.tcl`` log of each corner (run r23)

Review of release 2.0
---------------------

Release 2.0 was read for what its verification and hand-off leave out.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 38
     - Two mutants of the main draw survive only at some phases of
       ``ring_clk`` against ``clk``: the configuration request released
       before its acknowledge (caught at 1,176 ps, not at 1 ns) and the
       armed flag of the core's configuration copy (both periods). The bench
       drives the handshake at the phases that its ring periods happen to
       give.
     - medium
     - ``core_reset`` ends with the ring clock locked to two thirds of the
       core period at six phases, with core resets of 1 to 3 cycles, a
       configuration change and transfers at each. The first mutant is
       caught at both periods. The second stays listed with its argument
       and its measured first rise of ``req_ready``.
     - ``core_reset``; main draws of 1.0, 1.1 and the grade (28 of 30 and
       20 of 20 each)
   * - 39
     - The integration notes gave no scan chain lengths after run r11, no
       least pulse width of ``rst_n`` and ``ring_rst_n``, and no halo for the
       parent.
     - low
     - The lengths are taken by shift simulation of the final netlists, the
       pulse from the Liberty width and the reset nets' distortion with the
       SPEF, and the halo from the abstracts and the kit's rules, with two
       copies checked at the seam by the platform's deck.
     - ``scripts/scan_shift``, ``scripts/reset_pulse.tcl``,
       ``scripts/parent_halo`` and ``scripts/abutment_drc`` on the final
       databases of 1.1 and 2.0 (run r23)
   * - 40
     - The check's midpoint bar is missed on port transitions of
       ``scan_out`` however densely the load axis is refined. OpenSTA's
       figures at an output port step as its load grows: its DMP delay
       calculation takes the pi model's zero-C2 form once C2 falls below a
       thousandth of C1, and the effective capacitance jumps (2.1 at SS:
       ``scan_out[2]`` from 44.11 to 45.55 fF at 45.33 fF, 4.4 ps of port
       transition). A table interpolates a step linearly, so the middle of
       the segment that holds it is off by half the step.
     - medium
     - None in the models, which follow the flat block at every grid point
       and stay byte for byte as committed. The flat figure on either side
       of the step is not more right than the other, since the load at which
       the form changes depends on the whole net's pi model, so a parent
       with its own wire on the port meets the step at another load. The
       plan's bar in the one load segment of an output that holds its step
       is 2 ps plus half the step of the same figure, from the step table
       that the check measures with ``scripts/port_steps.tcl`` on the same
       database and SPEF; every other bar stays. The tables are committed
       beside the models, and the integration notes give them to the parent
       with that bar. A refinement that halved bent segments down to 0.02 fF
       (run r24) added points without end and was dropped.
     - ``scripts/port_steps.tcl`` and ``scripts/check_timing_model`` on the
       final databases of 1.1 and 2.0 in ``make signoff`` and ``make
       1ghz-signoff`` (run r26); in CI, an entry inside and beyond a step
       segment's bar, a step moved into the next segment and a missing step
       table, for both releases
   * - 41
     - A previous hop is reset after it has passed the header ``0xC0`` of a
       write for this hop, and the reset hop sends ``0x00``. The hop took the
       idle symbols as address 0x00 and data 0, and CONTROL became 0, which
       stopped prediction and training. After this hop's own reset in the
       middle of a passing read, a data byte ``0xC0`` was taken as a write
       header and the next bytes wrote CONTROL. The frame format gave a hop
       no way to tell a cut frame from a whole one, since the idle symbol
       equalled a data byte of 0 and data bytes could have bit 7 set.
     - high
     - Every symbol carries its class in bits 7:6 (header, body with six
       payload bits, gap). A frame is a header and seven body symbols, and a
       gap or a header inside it ends it, so it is lost. A write is applied
       at its last data symbol only, and a served read replaces body symbols
       only, so a cut stays visible to every later hop. The ring's sender
       sends a cut frame again.
     - ``ring`` (the cut frames at every place of the cut, by the previous
       hop's reset and by this hop's own, with the rest of each frame sent
       on after the release), ``random`` (the rest of a frame cut by a ring
       reset is sent on), the unit test of the hop, and the layouts of 1.3
       and 2.2 (run r27)
   * - 42
     - The floorplan check accepted a starting utilization up to 2 points
       from 50%, while the plan and the settings hold it within a point.
     - low
     - The check's tolerance is 1 point.
     - ``tests/cases/floorplan_utilization_off.tcl`` (48.5% expected) in CI;
       the check on the floorplans of 1.3 and 2.2 (50.1% each, run r27)
   * - 43
     - With ``ring_clk`` at 0.2 ns, a ring reset of 0.42 ns arrives while the
       configuration request is high and the core's synchronizer has taken
       it. After the release the ring samples the acknowledge low, loads its
       held copy again and raises a new request, and the core's acknowledge
       of the old one then closes the new round. The handshake runs a round
       out of phase, the held copy changes within a nanosecond of the core
       taking it, and STATUS bit 1 clears early. Short core resets do the
       same to both handshakes from the other side.
     - medium
     - None in the RTL of 1.3 and 2.2. The interface gives the least pulse
       of each reset while the other domain runs: ``ring_rst_n`` 3 ``clk``
       cycles plus 1 ``ring_clk`` cycle (the fault needs the old acknowledge
       to rise after the ring's second sample, so less than 2 ``clk`` cycles
       plus 1 ring cycle), and ``rst_n`` 4 ring cycles plus 1 ``clk`` cycle.
       At the 10 ns ring clock a ring reset of any length is safe.
     - Run r27, in a copy of the bench outside the tree with monitors on
       both handshakes: ring reset pulses swept at ring clocks of 0.2 to
       10 ns (67,296 aimed pulses and 432 runs pass at the rule), core reset
       pulses swept to 3 ring cycles (faults up to 2.63). The committed bench
       has no such monitor, since sign-off's design check refuses a bench
       that reaches inside the design, and its own checks see the fault at
       0.2 and 0.3 ns only.
   * - 44
     - The ECO stage judged timing, routing markers and Liberty limits, but
       not the clock pins' slew at TT or where a clock driver draws its
       supply. Run r27 left one 21-sink ICGx5 leaf of 1.3 at 61.4 ps against
       sign-off's 60 ps at TT, and one BUFx24 of 2.2's tree at the end of a
       20 um rail segment whose M5 straps stop 2.5 um above a target-cache
       column, which dropped 3.33% of VDD against 2%.
     - high
     - Each ECO measurement judges every clock net's driver on the extracted
       block (``flow/eco_cells.tcl``): the registers' clock pins at most
       56 ps at TT, else the next size of the driver's kind; both rails fed
       by a strap via within 5.4 um of its centre, else a move of up to
       5 um to a fed place. The next round applies both ahead of its repair.
     - Run r28: on r27's final databases the rule finds exactly those two
       drivers and no other; the ECO of 1.3 takes the gate to ICGx6p67DC
       (43.9 ps after routing) and the ECO of 2.2 moves the buffer 2.43 um
       north to rails fed within 1.12 um. ``signoff run --release`` then
       passes both: clock slew at TT 47.4 ps (1.3), IR drop 1.38% on VSS and
       1.22% on VDD (2.2) (``runs/r28_clock_driver_eco.rst``)
