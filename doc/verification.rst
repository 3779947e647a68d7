Verification
============

We verify the block at its ports with one self-checking testbench, ``itp_tb``
in ``tb/itp_tb.sv``, against a cycle-level reference model in
``model/itp_model.sv``. Both were written from the interface specification
(Interface of the itp block) and from the sections Lookup pipeline and Update,
squash and reset of the plan, without reading the RTL. Where the two documents differ, the interface specification is
followed. The bench sees the block only at its ports, overrides no parameter
and writes no file.

Reference model
---------------

The model is a class, ``itp_model``, that steps once for every rising edge of
``clk``. It takes the inputs sampled at the edge and returns the outputs for the
cycle after it. It holds:

- the weight tables and target cache contents, cleared by a core reset;
- the path history, kept as the path bits of every allocation since the reset
  that has not been removed, so a squash restores it exactly by construction;
- the record table with head, tail and furthest tail counted in allocations,
  IDs being the allocation number modulo 16;
- lookups in flight, read at edge ``a + 1`` and loaded at ``a + 5``;
- issued updates with their copy of the record, read at ``u + 2`` and written
  at ``u + 4``;
- the squash register, the pending history shift-backs and the seven counters;
- the clearing sweep, and from all of these the ``ce`` and ``we`` that every
  macro must see at each edge.

A second class, ``itp_ring_model``, steps on ``ring_clk`` one symbol at a time.
It forwards every symbol one ring cycle later and tracks frames by the class of
each symbol. A header starts a frame, and a frame that ends at a gap or a
header before its seventh body symbol is cut, so no register changes because
of it. Body symbols with no frame in progress pass and are ignored. The model
serves frames with a hop count of 0, keeps CONTROL and THRESHOLD, and marks the
data symbols of counter and STATUS reads for the bench to judge. It counts the
frames served, the frames cut by a gap or header, those cut by its own reset
and the stray body symbols, so that the directed cases can check that their
stimulus did what was intended. It also keeps the last 256 rising edges of
each clock, from which it gives the window of a configuration transfer (see
Checks).

The specification leaves two times open, and the bench closes them as follows:

- After a core reset the model holds ``req_ready`` low until the block raises
  it, then takes the configuration from the ring registers. The rise must come
  after the clearing sweep and within the bound of the Reset table, and every
  later cycle is exact.
- The configuration is changed only while the core is idle (no live record, no
  lookup or update in flight). The model takes the new values 17 ring cycles
  plus 12 ``clk`` cycles after the write, one ring cycle more than the bound of
  the specification.

Checks
------

Every output is compared in every cycle in which the specification defines
it. A single mismatch fails the run.

.. list-table::
   :header-rows: 1

   * - Output
     - Check
   * - ``req_ready``, ``rslv_ready``
     - Equal to the model in every cycle. Low within 20 ps of ``rst_n``
       falling.
   * - ``pred_valid``
     - Equal to the model in every cycle.
   * - ``pred_target``, ``pred_hit``, ``pred_low_margin``, ``pred_id``
     - Equal to the model in every cycle with ``pred_valid`` high.
       ``pred_target`` is 0 in every cycle with ``pred_hit`` low.
   * - ``ring_out``
     - Equal to the ring model in every ring cycle, except the payloads of
       the data symbols of counter reads and STATUS bits 1 and 0, which are
       judged below.
   * - ``ce`` and ``we`` of every macro
     - Equal to the model at every ``clk`` edge, low at every edge with
       ``scan_en`` high. Not judged at the first edge of a core reset.

While ``scan_en`` is high, and in the cycle after it falls, only ``rslv_ready``
and the macro pins are judged.

The macro pins are read through the memory models of ``model/sram``. Each
instance enrols its own name (``%m``) in a package of its file at time 0 and
notes its ``ce_in`` and ``we_in`` at every rising edge. The bench never names
an instance, so the same check runs on the RTL and on both netlists, where the
macro instance names differ but the models are the same. It also requires
exactly ``NUM_TABLES`` weight macros and eight target-cache macros to enrol.

A counter read must return a value that the model's counter held between 17
ring cycles plus 12 ``clk`` cycles before the address symbol was taken and the
ring edge that sent the first data symbol. A read of 0 is also accepted when its
address symbol came within 10 ring cycles plus 6 ``clk`` cycles of
``ring_rst_n`` rising. While the core is in reset, the value held in the 17 ring
cycles before ``rst_n`` fell is also accepted, since the shadows keep their
values. After the traffic has stopped for 40 ring cycles, every run reads all
counters and requires the model's counts exactly.

STATUS bit 0 must be 1 when ``rst_n`` was low over the whole window of the
read, and 0 when the core had raised ``req_ready`` before the window and was
not reset during it. Bit 1 is judged while the core runs through the window,
against the last write of CONTROL or THRESHOLD, whether or not the write changed
the value:

- It must be 1 up to the earliest ring edge at which the acknowledge of a copy
  taken after the write can have come back. The copy is taken at the first ring
  edge after the write at the earliest, its request passes two ``clk`` flops
  (the second ``clk`` edge at or after that ring edge) and the acknowledge two
  ring flops (the second ring edge at or after that ``clk`` edge). A read whose
  address symbol is taken at or before that edge must show 1. At 10 ns this is
  the third ring edge after the write.
- Once it has read 0, it must read 0 until the next write or ring reset.
- It must be 0 when no write came within 17 ring cycles plus 12 ``clk`` cycles
  before the address symbol and there was no ring reset for 40 ring cycles plus
  24 ``clk`` cycles.

Other reads are exact.

The bench also asserts from the ports alone that no request is accepted while
16 accepted requests are unresolved, and it reports the largest latency from
accept to prediction (``FIGURE latency_cycles``), which must be 5.

The directed cases of ``mispredict`` also check that the stimulus reached its
purpose. Every entry allocated there must land in its intended way, and before
each saturation lookup the shared weight rows of the model must hold the
intended values. Such a failure is printed with the prefix ``bench:``.

Stimulus
--------

The bench plays fetch and the branch unit. Its class decides every input for
the next edge, and the bench module drives the pins 1 ps after the falling edge
of their clock, a reset pin later in the same low phase. No input is written
through the virtual interface, because the simulator (release 5.046) evaluated a
net of the netlist that depended only on such a write at start-up alone where
clock-gated logic read it (``tests/cases/sim_interface_stale_net.sv``). Branches come from a small program
of three kinds: one fixed target, a target chosen by the two previous branches
(so the history tables learn), or a random target. A run may also repeat a loop
of branches, which repeats the long histories and trains every weight table on
the same rows. Sets are chosen so that some branches keep a set of their own
and others crowd eight ways.

The branch unit resolves each prediction once, after a random delay, in order
or out of order. It reports a mispredict when the prediction missed or named
another target, and it can flip that bit, hold the oldest record, send resolves
with random IDs, and squash. A squash names one of the last 16 allocations,
an allocation already removed, or an unused ID, or uses ``squash_next``. Ring
traffic runs in the background: reads of every register and unknown address,
writes to read-only and unknown addresses, writes of CONTROL and THRESHOLD with
their current values (half of them with a STATUS read right behind), frames for
other hops and frames already served. Frames are separated by zero to three
gap symbols, 30% of which are other than ``0x00``, and 15% of them are
followed by one to three stray body symbols.

The bench keeps sending its queue through a ring reset. The rest of a frame
that the reset cut therefore arrives after the release with no frame in
progress, and the model expects its body symbols to pass unchanged and be
ignored. A directed frame can carry the reset with its symbols, so that the
pin falls or rises in the low phase before the ring edge that samples a given
symbol, which places a cut or the third ring edge after a release exactly.

Weight saturation is reached in a directed phase of ``mispredict``. Branches
with one base index and one set of path bits read the same row of every table
once the history holds only their path bits (240 accepts), whatever their sets
and tags. Three sets are filled with such branches:

- a different tag in each way, so that its branch trains one way alone;
- the tag pairs of ways 0-1, 2-3, 4-5 and 6-7, whose lookups are checked;
- the tag pairs of ways 0-2, 1-3, 4-6 and 5-7, whose updates step one way down.

Every update of the phase is forced by the mispredict bit, because the margins
soon exceed any threshold. The weights of one way then move together in all
tables, so a way scores ``NUM_TABLES`` times its weight. A way is stepped
past +127 or -128 and then looked up against the other way of its pair, held one
step behind, which puts the margin exactly on the threshold of ``NUM_TABLES``. A
weight that leaves saturation by one in any table then shows as a low margin or
as the other way's target. This is done three times at each end for every way.

Runs
----

Each run is selected with ``+test=NAME`` and, for the random runs,
``+seed=N``. ``+period_ns`` sets the core clock, ``+ring_ns`` the ring clock
(10 ns by default) and ``+ring_phase_ns`` the time of its first rising edge
(3.3 ns by default). Four runs move the ring clock, so that the handshakes are
timed at other ratios and phases:

.. list-table::
   :header-rows: 1

   * - Run
     - ``ring_clk`` period (ns)
     - First edge (ns)
   * - ``core_reset``
     - 0.784, two thirds of ``clk``
     - 0.2
   * - ``ring_reset``
     - 37.1
     - 11
   * - ``ring``
     - 10
     - 7.9
   * - ``random`` seed 2
     - 23.7
     - 5.3
   * - ``random`` seed 3
     - 0.784
     - 0.5

At 0.784 ns three ring cycles last exactly two core cycles, so the phase between
the clocks repeats, and a crossing that needs a level to be held until it is
acknowledged fails there for good instead of by chance.

At 1 ns the same ring clock drifts against the core clock, so ``core_reset``
ends by locking the ring clock to two thirds of the core period, whatever
``+period_ns`` is. The lock is taken with the core drained and the ring quiet,
after a whole ring cycle, and the first locked rising edge comes a set time
after a rising ``clk`` edge. We use six such times, (j + 0.5)/18 of the core
period for j = 0 to 5. A shift of a third of a core period only moves the
pattern by one core cycle, so these cover every relation of the two clocks,
and no ring edge comes within 1/36 of a core period of a ``clk`` edge. Each
locked edge is placed from the start of the lock, so rounding to the 1 ps time
step never drifts.

The design review numbers refer to the table of the design review.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Content
     - Review case
   * - ``workload``
     - 1,500 cycles of training with requests every cycle, then a measured
       window of 1,200 cycles with requests every cycle from trained
       fixed-target branches, in which no update, mispredict or low margin
       may occur. Prints ``FIGURE lookup_rate_pct``, which must be 100.
     - 4
   * - ``backpressure``
     - Requests every cycle while the oldest record is held unresolved, eight
       times at different head positions so that IDs wrap.
     - 2, 3
   * - ``mispredict``
     - Two cases of the correct way: a branch of tag 0 resolving to target 0
       in set 0 after the sweep, where only the valid bit tells the invalid
       entry apart, and two tags of one set resolving to one target. Then
       back-to-back mispredicting resolves into a crowded set, an eight-target
       branch and random-target branches, first in order and then out of
       order, then a loop of branches (threshold 8). Last, the saturation
       phase of every way at both ends (threshold 14).
     - 1
   * - ``squash_offsets``
     - A squash at every offset 0 to 5 cycles after an accept, four times,
       with requests every cycle and history-dependent branches, after
       training on a loop. Threshold 4.
     - 7, 8, 17
   * - ``squash_depth``
     - Squashes of an allocation not made since reset, of 1 allocation, of 16
       live records (three times), of 16 allocations with and without a request
       at the squash edge, of a retired record, ``squash_next`` with and
       without a request, two squashes in a row (the second named from the
       furthest tail), then a storm of random squashes. Threshold 2.
     - 6, 9, 16, 19
   * - ``repeat_resolve``
     - A resolve of the same record repeated at each edge from ``u - 1`` to
       ``u + 4`` (``t - 3`` to ``t + 2`` around the update's read at ``t``),
       with the update then checked through later predictions. Threshold 6.
     - 12
   * - ``core_reset``
     - After 600 cycles of traffic, a sweep of the register map with the core
       idle: every one of the 64 ring addresses is written with random data
       and read back, and the ten registers are read after each write. Then
       core reset in mid-traffic, once
       for about 100 ring cycles and once for 3
       cycles. During the long one the ring is read, and THRESHOLD and CONTROL
       are written (training off), so the copy loaded before ``req_ready``
       rises must carry the new values. A request and a resolve are offered in
       the first cycle each is allowed. Then scan shift for 24 cycles in
       mid-traffic, with lookups and updates due, and for 16 cycles in the
       middle of a clearing sweep, each left through both resets.
       Last, the ring clock is locked to the core clock at six phases, and at
       each one the core is reset for 1, 2 and 3 cycles, the configuration is
       changed and six transfer trains are sent.
     - 10
   * - ``ring_reset``
     - Ring reset in the middle of a served frame with core traffic going on,
       then a frame whose header is taken at the third ring edge after the
       pin rises, behind two headers that the hop must drop. What was queued,
       the rest of the cut frame among it, follows that frame. A second ring
       reset returns a changed configuration to its reset values.
     - 10
   * - ``ring``
     - Back-to-back frames to every register, unknown addresses, read-only
       writes, other hops and served frames, with a stray body symbol and a
       gap symbol other than ``0x00`` among them. Then 48 transfer trains,
       each a write of CONTROL or THRESHOLD with its current value, a gap of
       0 to 7 idle symbols and three STATUS reads back to back, so that the
       reads of eight trains take their address symbols on every ring cycle
       after the write. A random lead of 0 to 7 idle symbols moves each write
       against the handshake rounds. Then counter reads during traffic, and
       each CONTROL value and thresholds 0 and 255 checked on predictions.
       The run then starts again from both resets for the cut frames, with
       CONTROL 0x3 and THRESHOLD 0x20 and requests and resolves running.
       A previous hop in reset is played at every place of a cut (after the
       header, the address and each data symbol but the last): the header
       ``0xC0`` of a write of 0 to CONTROL, of 0x40 to THRESHOLD, or of a
       read for this hop, its first symbols, then ``0x00`` in place of the
       rest. Each cut is followed by a STATUS read, which must show no
       transfer pending, by reads of CONTROL and THRESHOLD, which must be
       unchanged, and by a window longer than a transfer in which predictions
       must hit at the port and updates must issue. At each place, frames for
       other hops, frames already served and frames for this hop are also cut
       by gap symbols and by the header of a frame that must be served, and
       a write cut by a gap is followed by the rest of its body symbols. Then
       this hop's reset, over two or three ring edges: once after the first
       data symbol of a THRESHOLD write, and twice over the header and
       address of a read served two hops ahead (header ``0xA2``, address
       0x10). The data symbols taken after the release carry the bytes
       C0 00 01 00 as body symbols (``0x40 0x40 0x41 0x40``), and the rest of
       each frame is sent on after the release. A read, and with the core idle
       a THRESHOLD write, has its header taken at the third ring edge after a
       release. Last, with the core idle, a write cut at each place is
       followed by a THRESHOLD write that must be served.
     - 5, 18, 41
   * - ``random``
     - Seeds 1 to 3. Phases of random traffic, configuration changes, core and
       ring resets, full tables and squash storms, about 4,500 cycles.
     -

Results
-------

Every run was built with Verilator 5.046 from the file lists of ``design.json``.
On the current RTL (14 tables) all twelve runs pass, in about 5.3 s of wall
time for the whole set, four runs at a time while two layouts ran on the
machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Time (s)
   * - ``workload`` (rate 100%, latency 5)
     - 4,337
     - 0.51
   * - ``backpressure``
     - 2,143
     - 0.13
   * - ``mispredict``
     - 22,645
     - 0.99
   * - ``squash_offsets``
     - 3,537
     - 0.18
   * - ``squash_depth``
     - 3,282
     - 0.18
   * - ``repeat_resolve``
     - 3,588
     - 0.27
   * - ``core_reset`` (sweep of 64 addresses, six locked phases)
     - 17,266
     - 1.39
   * - ``ring_reset``
     - 11,226
     - 0.64
   * - ``ring`` (48 transfer trains, then the cut frames)
     - 54,137
     - 2.74
   * - ``random`` seeds 1 to 3
     - 4,795 to 7,170
     - 0.44 to 0.56

The register sweep judges 513 reads of counters and STATUS besides the exact
reads of CONTROL, THRESHOLD and the unknown addresses. In ``ring``, 33 STATUS
reads fall inside the window in which bit 1 must be 1.

Beyond the ring periods of the runs, the run types were repeated by hand at
ring periods from 0.2 to 97 ns, three first-edge times each (run r27, 240
runs of the ring cases, ``ring_reset``, ``ring``, ``core_reset`` and
``random`` seeds 1 to 6). 237 passed. The three others failed at 0.2 ns, all
with ``STATUS bit 1 clear 15 ring cycles after a configuration write, before
its acknowledge could return``, after a ring reset of 0.42 ns that is shorter
than the least pulse the interface now gives (Reset, review row 43). Earlier
runs of this kind, 544 on the RTL before the frame format changed, found
three faults of the bench, which were fixed:

- The ring reset pin was driven straight from the value that the core side
  sets, and the core side can set it in the time step in which ``ring_clk``
  falls, after the ring process has looked. The pin then rose a ring cycle
  before the model's reset did (``random`` seed 1 at 3.1 ns). The module now
  drives the pin from the value that the ring process latched.
- A wait for an idle ring with background traffic running never ended at
  1.176 ns with the first ring edge at 0.77 ns, because the queue was always
  refilled before the core side looked (``core_reset``). The wait now holds the
  background traffic off.
- A ring reset with traffic running cuts a frame, and the rest of it is still
  in the queue at the release (``random`` seed 5 at 0.784 ns, first edge
  0.1 ns). The bench sends it on, and the model expects the hop to ignore its
  body symbols, which arrive with no frame in progress, so no register
  changes.

The runs were also applied to the bad-input patches of ``tests/cases`` (run
r27, each patch on a copy of the present RTL, every run of the set). Every
RTL and memory-model patch is caught except two. Both keep the core configuration copy, or the
ring's request for it, through a core reset. Neither shows at the ports,
because the copy is reloaded before ``req_ready`` rises. The patch that lets the
weight memories be read during scan shift is caught by the macro check of
``core_reset``. We also drew two samples of 60 and 70 single changes of
operators, conditions and constants in a scratch copy of the RTL. Leaving out
those that touch only assertions or change nothing, 89% and 91% of them were
caught. Nearly all survivors change only the timing of the configuration and
counter handshakes, within the bounds of the specification.

The mutation check of sign-off (``--only lock,design,bench,mutants``) draws 30
mutants over all modules and 20 in control logic. Run r27 drew the main draw
and seeds 7, 11 and 23 on the present RTL and bench, with the new frame format
and the cut frames (``signoff run signoff/itp.toml``, main draw with
coverage at 3 threads in 456 s, seeds with ``--seed N -j 2`` in 500 to 655 s
each). Each draw caught what the table gives, with the same survivors as the
draws of releases 1.1 and 2.1 in run r25, mutant for mutant, and they stay for
the reasons below. The 1 GHz grade's RTL is the tree's, so its draws are the
same.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - main
     - 28 of 30
     - 20 of 20
     - test enable of a clock gate, armed flag of the configuration copy
   * - seed 7
     - 30 of 30 (one more proved equivalent and replaced)
     - 19 of 20
     - ring address decode of CONTROL
   * - seed 11
     - 28 of 30
     - 19 of 20
     - fold of table 10, bit 28 of MISPREDICTS, configuration load without
       request
   * - seed 23
     - 27 of 30
     - 20 of 20
     - held copy gate open, head distance of a squash, core copy gate enable

Before the transfer window and the register sweep, seed 7 caught 29 of 30 and
19 of 20. The changes against earlier draws are these:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - Now
   * - Transfer pending status stuck clear in flight (seed 7), so STATUS bit 1
       clears at the ring's copy instead of at the acknowledge
     - survived
     - caught by ``ring`` (transfer window)
   * - Test enable of a clock gate stuck low (record 1 resolve fields)
     - survived
     - survived
   * - Configuration acknowledge stuck high in the armed flag of the core
     - survived
     - survived
   * - Ring drops the configuration request one cycle after raising it
     - survived
     - caught by ``core_reset`` (ring clock 0.784 ns)
   * - Ring drops the configuration request one cycle after raising it, at
       1 ns (grade)
     - survived
     - caught by ``core_reset`` (locked ring phases)
   * - Enable of target-cache way 6 stuck high
     - survived
     - caught by ``backpressure`` (macro check)

Each new check was seen to fail on a copy of the RTL changed by hand. With the
transfer pending status stuck clear in flight, six runs fail, ``ring`` with
``STATUS bit 1 clear 4 ring cycles after a configuration write, before its
acknowledge could return`` and ``core_reset`` after 2 ring cycles at 0.784 ns.
With THRESHOLD decoded on the low seven address bits, so that a write to 0x81
writes it, the bench before the sweep passes all twelve runs, and the sweep in
``core_reset`` fails with ``ring_out c9, expected f4 (mask ff)``.

The survivors are left as they are, for these reasons:

- Test enable of a clock gate (main). The mutant changes only what the gated
  registers of one record load while ``scan_en`` is high. In the layout every
  one of those flops shifts its chain instead, so the specification defines no
  register after shift but the synchronizers, and the block must be reset. A
  bench that also passes on the final netlist cannot see the difference at the
  ports. It would show as a broken chain in the scan shift check of a netlist.
  We tried a checker module bound to ``itp_clock_gate`` in the bench, which
  required the gated clock at every clock edge with ``test_enable`` high. The
  design check refused it with ``fail bench/inside: 1 places where the bench
  reaches inside the design: tb/itp_tb.sv:2018 bind itp_clock_gate``, so the
  bench has no such checker. Note that the mutation check and the gate-level
  runs simulate a flattened netlist with no ``itp_clock_gate`` left in it, so a
  bound checker would not have been attached there either.
- Armed flag of the configuration copy (main). With the acknowledge stuck
  high in it, the armed flag drops one cycle after the core sees a request
  instead of at the acknowledge. This matters only when the core reset is low
  at an edge that finds the request high and the acknowledge low, and is
  released while the request is still seen, which needs a reset that the ring
  domain does not see. The core then acknowledges without loading, and loads
  the ring's current registers one handshake round later. At the ports this
  moves only the first rise of ``req_ready``. The unchanged design raises it
  at the same edge when the reset falls one cycle later, and no port shows
  where the handshake round stands. The Reset table leaves the rise free
  within its bound, and the mutant stays within it (see below), so no bench
  within the specification can catch it.
- Ring address decode of CONTROL (seed 7) is equivalent. The mutant inverts the
  register that holds "the address is CONTROL" wherever it is read, also in its
  own hold path, so between the address symbol and the last data symbol it
  toggles five times and is right again at the one edge that uses it, the
  write at the last data symbol. The proof did not decide it within its time. A
  copy of the RTL with the same change passes all twelve runs.
- Fold of table 10 (seed 11) is equivalent at the ports. Inverting one step of
  the fold inverts one fixed bit of the index of table 10 for every lookup and
  every update, which only renames the rows of that table. The clearing sweep
  writes every row, so no port can tell the rows apart.
- Bit 28 of MISPREDICTS (seed 11) shows only after 2^28 mispredicts, far beyond
  any run.
- Configuration load without request (seed 11, control). The core loads the
  ring's held copy whenever its armed flag is set, without waiting for the
  synchronized request. A new value then reaches the core copy sooner, which
  the bound of the Register ring section allows. After a core reset the
  ``config_loaded`` flag is set at once, so ``req_ready`` rises at the end of
  the sweep even where the handshake would have held it later (in a scratch
  copy at a ring clock of 100 ns, at ``r + 257`` against 31 to 106 cycles later
  for the unchanged design). The ring's held copy is refreshed before the sweep
  ends at every ring period of the runs, so the copy used is still the current
  one, and the specification leaves the time of the rise free within the
  bound.
- Held copy gate open (seed 23). The ring's held copy then follows the
  configuration registers at every ring edge instead of being held from the
  copy to the acknowledge. The core takes whatever value is current at its
  load, so a write reaches the core copy sooner, never later. The bench
  changes the configuration only while the core is idle, and the hazard (the
  copy moving while the core samples it) is one that the simulation of the RTL,
  with no metastability, cannot show.
- Head distance of a squash (seed 23) is equivalent. With bit 2 stuck high, the
  distance from the head to the named allocation is never zero, which changes
  the empty flag only when the named allocation is the head. The flag then
  selects the named allocation as the new head, and that is the head already.
- Core copy gate enable (seed 23). The enable of the core copy's clock gate is
  inverted, so the copy follows the ring's held copy at every ``clk`` edge but
  the load edge. Values again arrive sooner than the handshake would bring
  them, and ``req_ready`` still waits for the handshake after a core reset, by
  which time the held copy is the current one.

None of the survivors of the main draw was caught by any of the 544 runs at
other ring periods above. To see what the armed flag mutant does at the ports,
we timed a one-cycle core reset from the core's synchronized configuration
request in a scratch copy of the bench, 20 times at each ring period. That
signal is internal, so the check has no place in the bench. At 1,176 ps
``req_ready`` rose 259 cycles after ``rst_n`` at ring periods up to 37.1 ns
with or without the mutant. With the mutant it rose after 364 to 365 cycles at
61 ns, 596 to 597 at 100 ns and 1,191 to 1,192 at 200 ns, against bounds of
635, 1,033 and 2,053. At 1 ns it rose after 428 cycles at 61 ns and 701 at
100 ns, against 745 and 1,213. That is about 7 ring cycles against the 12 of
the bound. In every case the unchanged design, reset one cycle later, rose at
the same edge. We also logged every first rise of ``req_ready`` in ``random``
seeds 1 to 6 at ring periods of 0.784, 10, 23.7, 37.1 and 61 ns (first edge at
1.3 ns). All 70 rises of the unchanged design came at ``r + 257``. With the
mutant, one rise at 61 ns came 52 cycles later, within the bound.

The same twelve runs, before the transfer window and the register sweep were
added, pass at gate level on the synthesized and final netlists of run r11
(``signoff run --only lock,design,bench,gatesim`` on a build of commit
4c68cb9, whose RTL is unchanged since), 24 of 24 items from three random starts
and from all ones, so the macro check also finds its 22 instances under the
netlist names. The bench with the new checks has not been run at gate level.

The directed cases of ``mispredict`` catch two mutants that the other runs
miss: a saturating increment of way 0 in table 4 that returns +126, and a
correct way chosen by its target alone.

The coverage check of sign-off passes over the twelve runs. It leaves out 2 of
212 points, the fallback of the victim choice to way 0, which cannot be reached,
because an update that sets the eighth recent bit clears the other seven.

Release 1.1: the address fold
-----------------------------

Release 1.1 changed the bench and the model through the patches in
``eco/fold``, which are applied to the tree since release 1.3. The model
takes every field from the folded address, and the ``mispredict`` run
starts with the fold cases. For each bit of 45:21 we train two branches that
differ in that bit alone, each with its own target and in a set of its own
(sets 64 to 88). We check that they land in ways 0 and 1, then look each one
up and require a hit with its own target at the port. A last pair differs in
bits 21 and 33, which land on the same fold bit. Once the first is trained,
the second must hit its entry and be predicted with the first's target, and
its mispredict must allocate way 1 with the same tag. Every branch of the
program also keeps random bits 45:21, with its set and tag placed in the
folded address, so all runs exercise the fold through the tag, the base
index and the path bits.

On the RTL of release 1.0 (every patch but the RTL's) all twelve runs fail.
In ``mispredict`` the first failure is the bit 21 pair, whose second branch
hits the first one's entry at its first lookup::

    ERROR at 810.264 ns, cycle 688: pred_hit 1, expected 0 (id 1)
    ERROR at 834.960 ns, cycle 709: fold: bit 21 pair, first predicted valid 1 hit 1 target 186718a4c098, intended a hit on 28784c22e700

On release 1.1 all twelve pass, and coverage stays at 100% of lines and
branches. The control unit bench (``tests/unit``) folds the address too, and
passes on the patched copy at 14 tables with seeds 1 and 2, its broken
designs each failing as before.

.. list-table:: Mutant draws on the RTL of release 1.1
   :header-rows: 1

   * - Draw
     - All modules
     - Control
     - Survivors
   * - main
     - 28 of 30
     - 20 of 20
     - the two of the main draw of 1.0
   * - ``--seed 7``
     - 30 of 30
     - 19 of 20
     - the inverted CONTROL address register of ``u_ring``, equivalent as
       above

No draw took a mutant from the fold, so 13 single-bit changes were made in it
by hand. Every stuck value is caught, and so is an inverted fold bit 0, which
changes the path bits. Fold bit 11 stuck at 1 and ``req_pc[44]`` stuck at 1
are caught by the fold cases alone. Fold bits 1, 5 and 8 inverted survived,
and so must any of bits 1 to 11: the change XORs every tag and index with one
constant, and the cleared memories cannot tell that apart, as for the
inverted fold step of table 10 above.

The 1 GHz grade
---------------

The grade's RTL, model, bench and run list are release 1.1's, and the run
list passes ``+period_ns=1.0`` to every run. ``make 1ghz-function``
(``signoff run signoff/itp_1ghz.toml --only lock,design,bench,coverage,mutants``,
6 threads) passed every run at 1 ns: 100% lookup rate, latency 5 cycles,
4,310 bench cycles in the workload, and 100% of lines and branches.

The main mutant draw catches 28 of 30 mutants over all modules and 20 of 20 in
control logic, as at 1,176 ps, with the same two survivors. One mutant needed
the locked phases of ``core_reset``. With the condition ``cfg_req &
cfg_ack_synced`` of ``u_ring`` stuck at 1, the configuration request becomes a
pulse one ring cycle long, repeated every three ring cycles until an
acknowledge returns. The core domain misses a pulse that holds no ``clk``
edge. At 1 ns the 0.784 ns ring clock drifts, so a later pulse is soon sampled
and every transfer ends within its bound. With the clocks locked, the pulse
keeps its phase, and after 10 of the 18 locked core resets the core copy is
never loaded::

    ERROR at 19068.000 ns, cycle 19067: req_ready did not rise within 300 cycles of rst_n

The other eleven runs pass on that mutant, and the unchanged RTL passes all
twelve. ``tests/cases/itp_ring_request_one_ring_cycle.patch`` holds the change.
Before the locked phases, the grade's draw caught 27 of 30 with this mutant
surviving.

Open points and the readings taken
----------------------------------

The specification leaves these points open. The model follows the reading given,
and the RTL agrees with each reading that the runs reach.

- A request accepted at the squash edge never enters the history, so it needs
  no shift-back and is not one of the ``n`` allocations that hold
  ``req_ready`` low. The Squash section says that every removed allocation is
  shifted back. This reading follows design review case 19.
- The window of ``squash_id`` is counted from the furthest tail before the
  squash edge, so a request accepted at that edge is never named.
- Whether a request removed at its own squash edge counts towards the furthest
  tail is not stated. It changes the meaning of the next squash when it names
  the oldest allocation of the window. The bench never sends such a squash.
- Whether a squash between the release of ``rst_n`` and the first rise of
  ``req_ready`` counts in SQUASHES is not stated. The bench sends none there.
- The threshold is compared unsigned, and a margin can exceed 255.
- A configuration write reaches the core copy within 16 ring cycles plus 12
  ``clk`` cycles, and the bench changes the model's copy one ring cycle later.
  Counter reads use the same window.
- ``pred_hit``, ``pred_low_margin``, ``pred_id`` and ``pred_target`` are not
  defined while ``pred_valid`` is low, apart from ``pred_target`` being 0
  whenever ``pred_hit`` is low.
- STATUS bit 1 is read as "a configuration written has not yet been
  acknowledged by the core". A write that keeps the value sets it too, since
  the Register ring section sets it on every write.
- The copy that clears STATUS bit 1 is taken from the registers, so it is taken
  at a ring edge after the write at the earliest. The lower end of the window
  for bit 1 rests on this reading and on the two flops of each synchronizer.

Limits
------

- The bench cannot read ``NUM_TABLES`` from the block, so its own
  ``NUM_TABLES`` (14, as in the Sizes table) must follow any change of the
  table count.
- The history is checked only through the predictions. A wrong index shows
  only where the rows it selects hold different weights, which is why the
  history runs train first and use low thresholds.
- Counter values during traffic are checked against a window, not exactly.
- After a ring reset the bench allows 40 ring cycles for the configuration
  transfer and for STATUS bit 1 to clear, against the interface's 12 ring
  cycles plus 12 ``clk`` cycles and 16 plus 12, so it checks a looser bound
  there.
- The bench drives some resets shorter than the least pulses of the
  interface (Reset): ring resets in the runs at a 0.784 ns ring clock, and
  core resets of ``core_reset`` and of ``random`` seeds 1 and 3. Its port
  checks pass there, though a copy of the bench with monitors on the
  handshakes saw a handshake a round out of phase (review row 43).
- The bench never sends a lost frame again, as the ring's sender would. A cut
  is judged by the registers, STATUS and ``ring_out``, not by a retry.
- The configuration is never changed while lookups or updates are in flight,
  and the bench does not check the exact cycle at which a new value takes
  effect.
- ``scan_out`` is not checked, because on the final netlist it shows the last
  flop of each chain. The scan shift check covers the chains.
- The register contents after scan shift are not judged, since the layout
  shifts its chains where the RTL loads every gated register. A clock gate
  whose test enable is stuck low therefore shows only in the scan shift check
  of a netlist, not in this bench. A checker bound to the clock gate wrapper
  would see it in the RTL runs, but the design check of sign-off counts a
  ``bind`` as reaching inside the design (see Results), so the bench has none.

Running the bench
-----------------

The runs are listed in the bench section of ``design.json`` and are run by
sign-off with ``signoff run signoff/itp.toml --only design,bench``. By hand,
the bench builds with the file lists of ``design.json``::

    verilator --binary --timing -j 4 --top-module itp_tb -o itp_tb \
        <design files> model/sram/fakeram_256x64.sv model/sram/fakeram7_128x64.sv \
        model/itp_model.sv tb/itp_tb.sv
    obj_dir/itp_tb +test=squash_depth +period_ns=1.176
    obj_dir/itp_tb +test=core_reset +period_ns=1.176 +ring_ns=0.784 +ring_phase_ns=0.2

``+trace_from=N`` prints the driven inputs and the model's record pointers from
cycle N. ``+model_verbose=N`` prints the model's squashes and update reads (1),
its lookups (2) and the score of every candidate (3).

Scan shift
----------

The scan chains exist only in the layout. The floorplan stage swaps every flop
but the four reset synchronizer flops for an SDFH, and the placement stage
stitches them into nine chains by location after global placement. Chains 0
to 7 hold the flops on ``clk``, in eight vertical strips of equal count, and
chain 8 those on ``ring_clk``. Each strip is walked in 2 um bands down its
west half and up its east half, so every chain starts and ends at the north
edge beside its ports. A hop longer than 15 um gets a buffer beside the flop
that drives it, so that the long wire does not load a mission-mode net. A flop
with less than 100 ps of setup slack after global placement gets the buffer
from 3 um on, because an unbuffered hop shorter than 15 um cost the worst read
register 25 ps.

The stage writes ``reports/scan_chains.rpt`` with the clock, length,
estimated wire, longest hop and first and last flop of each chain. It stops
with an error if a scan flop is in no chain, if a chain mixes clocks, if a
scan port is missing, or if a chain ends on the first stage of a
synchronizer.

``scripts/scan_shift`` checks the chains on a netlist written by the flow, in
Icarus Verilog with the ASAP7 cell models and the memory models of
``model/sram``. The bench does the following:

- It holds ``scan_en`` high for the whole run and resets both domains once, so
  that the synchronizers outside the chains are known.
- It shifts chains 0 to 7 with ``clk`` pulsed alone, then chain 8 with
  ``ring_clk`` pulsed alone. A flop on the wrong clock then stops its chain.
- In every cycle it drives a random bit into each ``scan_in`` port and samples
  ``scan_out`` before the clock edge. Each phase lasts the longest reported
  length plus 128 cycles.
- It takes as the length ``L`` of a chain the smallest delay for which every
  sample from cycle ``L`` on equals the bit sent ``L`` cycles earlier,
  inverted when ``L`` is odd, because SDFH has only ``QN``. At least 128 bits
  are compared for each delay, and an unknown value never matches.

The check fails when no delay fits a chain, when a length or clock differs
from the chain report, or when the lengths do not add up to the number of
scan flops in the netlist. A missing netlist, report or tool, and a run over
30 minutes, also fail it.

The cell models have no delays, so a flop whose clock passes through more
buffers than its neighbour's could take the neighbour's new output in the same
time step. The script gives every flop output 50 ps in a copy of the
sequential models to rule this out. Without that delay the placed netlist and
a clock-tree netlist passed as well, so it is a precaution.

Two bad inputs in ``tests/cases`` are sed scripts that the script applies to
its copy of the netlist with ``--case``. Each must make it fail:

- ``scan_cut_chain.sed`` connects the first scan input in the netlist that is
  driven by a flop to ``scan_in[0]`` instead, which cuts one chain;
- ``scan_mixed_clock.sed`` moves the first scan flop on ``ring_clk`` to
  ``clk``.

Three more cases edit the power-grid database and then run the stitching on
it, which must stop. ``scan_chains_missing_port.tcl`` removes
``scan_out[3]`` (FLW-0085), ``scan_chains_foreign_clock.tcl`` clocks one flop
from ``scan_en`` (FLW-0080), and ``scan_chains_stray_buffer.tcl`` hangs a
buffer named like a hop buffer on ``scan_in[2]``, so the walk of chain 2 finds
no flop (FLW-0086).

In run r06 (``runs/r06_scan_chains.rst``) the chains of the placed 14-table
block were as follows. The
clock flops are split into eight groups of 861 or 862. 268 flops were within
100 ps of failing after global placement, and 125 hops carry a buffer.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Wire estimate (um)
     - Longest hop (um)
   * - 0
     - ``clk``
     - 861
     - 2,169
     - 52
   * - 1
     - ``clk``
     - 862
     - 1,195
     - 11
   * - 2
     - ``clk``
     - 861
     - 1,253
     - 7
   * - 3
     - ``clk``
     - 862
     - 1,289
     - 12
   * - 4
     - ``clk``
     - 862
     - 1,254
     - 13
   * - 5
     - ``clk``
     - 861
     - 1,245
     - 12
   * - 6
     - ``clk``
     - 862
     - 1,340
     - 104
   * - 7
     - ``clk``
     - 862
     - 1,752
     - 33
   * - 8
     - ``ring_clk``
     - 302
     - 539
     - 19

The shift simulation found every length equal to the report, and the lengths
add up to the 7,195 scan flops of the netlist. It takes 2 to 3 minutes
(990 cycles in each phase). The cut chain left chain 3 with no length, and the
mixed clock left chain 8 with none, so both cases failed as they must.

Without arguments the check reads ``build/flow/4_place.v`` and
``build/flow/reports/scan_chains.rpt``. A netlist, a report, a case and a seed
can be given::

    scripts/scan_shift
    scripts/scan_shift NETLIST REPORT
    scripts/scan_shift --case tests/cases/scan_cut_chain.sed
    scripts/scan_shift --seed 7
