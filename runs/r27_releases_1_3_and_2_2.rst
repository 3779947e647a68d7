Run r27: releases 1.3 and 2.2, the ring hop mended and both grades built from RTL
==================================================================================

The ring hop served frames that a ring reset had cut. A previous hop that
is reset after passing the header ``0xC0`` of a write sends ``0x00``, which
the old format could not tell from data, so the write completed as address
0x00 and data 0 and CONTROL became 0. After the hop's own reset, a data byte
``0xC0`` of a passing read was taken as a write header. Bits 7:6 of every
symbol now give its class (header, body, gap), a frame is a header and seven
body symbols, and a gap or header inside a frame ends it (e6508de). The fold
of 1.1 is part of the tree, and ``make signoff`` and ``make 1ghz-signoff``
build releases 1.3 and 2.2 from RTL (cd46673). Every stage ran from an empty
build in ``/work/main``.

Function
--------

All twelve bench runs pass on the present RTL (5.3 s of wall time, four at a
time). The ring run ends with the cut frames, and on the RTL before the mend
it fails from the first cut on::

   ERROR at 627.900 ns, cycle 532: ring_out 00, expected 43 (mask ff), ring cycle 62

The ring hop's unit test (``tests/unit/run_ring``) passes, and each of its
cut cases fails on the RTL before the mend (``write_cut_by_gaps``: ``core
copy took 080, not held by the ring registers``, the write of 0 to CONTROL
of case A). Its new ``locked_ring`` part catches
``itp_ring_request_one_ring_cycle.patch``, which no part caught before.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/itp.toml --only lock,design,bench,coverage,mutants -j 3``
     - PARTIAL with 5 passed: bench 16 of 16, coverage 100% of 340 lines and
       143 branches, mutants 28 of 30 and 20 of 20 (456 s)
   * - the same with ``--seed 7``, ``11``, ``23`` (``-j 2``, no coverage)
     - 30/19 (one more equivalent), 28/19, 27/20, the survivors of run r25
   * - the twelve runs on each RTL and memory bad-input patch of
       ``tests/cases``
     - 25 of 27 caught; ``itp_core_registers_copy_kept`` and
       ``itp_ring_request_kept_in_core_reset`` not, as before
   * - the seed 7 survivor (address decode of CONTROL inverted) on a copy
     - all twelve runs pass; the register toggles five times between the
       address and the last data symbol
   * - ``scripts/check_reset`` and with ``reset_ring_config_unreset.patch``
     - RESET CHECK PASS; RESET CHECK FAIL (req_ready is x, 828 failures)
   * - ``tests/unit/run_control``, ``run_datapath``, ``run_ring``
     - all passed

The reset pulses
----------------

Hand runs at ring clocks from 0.2 to 97 ns found one fault of the RTL that
no run of ``design.json`` shows. At a 0.2 ns ring clock a ring reset of
0.42 ns fell while the configuration request was high and the core's
synchronizer had taken it::

   ERROR at 6414.900 ns, cycle 5453: STATUS bit 1 clear 15 ring cycles after a configuration write, before its acknowledge could return

After the release the ring sampled the acknowledge low and started a new
round, and the core's acknowledge of the old request closed it, so the
handshake ran a round out of phase and the held copy was reloaded within a
nanosecond of the core taking it. A copy of the bench outside the tree, with
monitors on both handshakes, swept the pulse. The fault needs the old
acknowledge to rise after the ring's second sample, that is a low pulse of
less than 2 ``clk`` cycles plus 1 ring cycle; the longest faulty pulse seen
was 2.886 ns at a 1.0 ns ring clock, and none at 10 ns.

.. list-table::
   :header-rows: 1

   * - Least pulse forced (``clk`` cycles)
     - Ring clocks 0.2 to 1.0 ns, 72 runs each
   * - 0 to 1
     - faulty pulses seen at every clock, bench errors at 0.2 ns only
   * - 1.5
     - faulty pulses at 0.2, 0.5 and 1.0 ns
   * - 2 to 3.5
     - none
   * - 3 ``clk`` plus 1 ring cycle
     - 432 runs and 67,296 aimed pulses, none

Short core resets do the same from the other side (faults up to 2.63 ring
cycles, none at 3 or more, in sweeps alone). The interface gives both least
pulses (review row 43). The RTL is unchanged, and the committed bench has no
such monitor.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make gds THREADS=6`` and ``make 1ghz-gds THREADS=8``, side by side
     - cd46673 (stage inputs)
     - 05:43 to 07:30 (1.3), to 07:28 (2.2)
     - 1.3: floorplan at 50.1%, no overflow at global route, setup met and
       hold -0.5 ps there; detailed route 0 violations; ECO round 0 setup
       -8.7 ps, hold -11.5 ps, round 1 (9 delay cells at 8 endpoints)
       +7.5 / +7.7 ps, 0 routing violations, 0 electrical; GDS. 2.2: ECO
       round 0 -5.4 / +0.6 ps, then the window route of round 1 stopped
       (FLW-0099) on a pin without access point whose escaped name the
       handler did not find
   * - the handler fixed (53e2904), ``make gds`` and ``make 1ghz-gds`` again
     - 53e2904
     - 07:34 to 07:57 (1.3)
     - synthesis again (the run list changed) to the same netlist, so only the
       ECO stages ran; 1.3's ECO, final database and GDS equal the first
       run's byte for byte (6_final.odb 51e40dcf...)
   * - ``make 1ghz-gds THREADS=8`` again
     - 53e2904
     - 07:34 to 08:14
     - synthesis to the same netlist; ECO round 1 (2 delay cells) +6.3 /
       +5.7 ps with 10 routing violations, round 2 only routes them again:
       +6.3 / +5.7 ps, 0 routing violations, 0 electrical (ECO stage 2,219 s);
       fill and GDS
   * - ``make handoff THREADS=7`` and ``make 1ghz-handoff THREADS=8``
     - 53e2904
     - 20 min and 24 min
     - every view of both releases. 1.3's abstract and pin order equal
       ``handoff/itp.lef`` and ``handoff/itp.pin_order`` of 1.1 byte for
       byte, and 2.2's abstract equals 2.1's; the models and mode SDCs are
       new
   * - ``scripts/check_timing_model`` with ``TIMING_MODEL_STEPS_ONLY=1`` and
       ``THREADS=3``, for each release
     - 53e2904
     - 269 to 291 s a corner
     - the step tables, no bracket at a load of the axis; committed with the
       views at 0cf9639, with ``doc/port_steps.rst`` written from them

The floorplans of both start at 50.1%, and the floorplan check, now held
to 1 point of 50%, passes on them. Run ``scripts/check_floorplan.tcl`` with
``tests/cases/floorplan_utilization_off.tcl``, which expects 48.5%, fails
with ``utilization 50.1% is not within 1 point of 48.5%``.

The pictures ``runs/layout_1_3.png`` and ``runs/layout_2_2.png`` were drawn by
``scripts/layout_picture.py`` from each final DEF. The layouts look like 1.1's
and 2.0's: the macro columns stand where the floorplan scripts put them, and
the logic fills the centre channel and the band at the south.

Sign-off
--------

The sign-off ran in a clone of 0cf9639 (``/var/cache/r27c``) whose build
folder is a copy of the one above, so that no stage ran again, with the
shared lock beside it. ``signoff run --release`` for both releases (``-j 3``
each) ran beside ``make signoff THREADS=7`` and ``make 1ghz-signoff
THREADS=8``, from 09:15.

.. code-block:: text

   SIGNOFF FAIL itp (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL itp_1ghz (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, levels, faults

   itp       fail slew/func/TT: 61.396 ps (at most 60), u_record_table.g_record[2].lookup_q[43]/CLK; 4 of 7199 pins over
   itp       fail slew/shift/TT: 61.396 ps (at most 60), u_record_table.g_record[2].lookup_q[43]/CLK; 4 of 7199 pins over
   itp_1ghz  fail drop/VDD: 3.3261 % (at most 2), 23.3 mV at clock_tree_clk_3 (168.102, 110.97)
   itp       fail bench_cycles: 4337, recorded as 4133 (within 82.7)
   itp_1ghz  fail bench_cycles: 4490, recorded as 4310 (within 86.2)

.. list-table:: Sign-off's figures (``--release``)
   :header-rows: 1

   * - Figure
     - 1.3
     - 2.2
   * - setup slack (ps)
     - +7.5
     - +6.3
   * - hold slack (ps)
     - +7.7
     - +6.0
   * - power at the TT workload (mW)
     - 99.77
     - 117.51
   * - synthesized cells
     - 36,207
     - 36,253
   * - cell area (um2)
     - 5,950.8
     - 6,038.1
   * - wire (um)
     - 353,730
     - 344,070

The four over-limit clock pins of 1.3 all hang on one leaf: ICG copy
``u_record_table.g_record[2].u_lookup_gate.u_icg_copy18`` (ICGx5) drives 21
flops of the record's lookup fields, the farthest about 8 um right and 6 um
up. OpenSTA at TT with the hand-off SPEF gives the same 61.40 ps at
``lookup_q[43]/CLK``; with the copy swapped for ICGx6p67DC on the same
wires the worst sink of the leaf is 53.4 ps, and 50.8 ps with ICGx8DC.

The drop of 2.2 peaks at ``clock_tree_clk_3``, a BUFx24 at (167.3, 111.0) um
in the row that ends 2 um short of the column of weight tables 6 and 7
(x from 171.7 um), level with the gap between the two macros. The rail of
that row segment is fed from the west only, and the voltage falls along it
to the buffer.

Both misses stand in ``signoff/pending``. Their fix is an ECO on the routed
databases (the leaf's clock gate made larger, the buffer moved into the
channel), which this run did not write.

The ``record`` check compares the figures with ``runs/signoff.csv``, whose
rows of ``itp`` and ``itp_1ghz`` were written by 1.0 and 2.0. The bench's
workload run now takes 204 and 180 cycles more. Every ring frame is two
symbols longer, and the run ends with ten register reads behind the
background frames, which alone adds about 20 ring cycles. The targets'
``--record`` rewrites the rows.

The targets
~~~~~~~~~~~

``make signoff`` and ``make 1ghz-signoff`` found every stage and view up to
date, ran the model check and compared the step tables and the abstract,
then ran ``signoff run --record`` and the own checks.

- The model check passed every comparison of both releases (172 result
  lines of 1.3 and 174 of 2.2, none failed), and the measured step tables
  equal the committed ones. Largest differences: at grid points 0.03 ps
  (1.3) and 0.01 ps (2.2); between points outside the step segments 1.03 ps
  and 1.98 ps (hold requirement, 2.2 at FF in shift); in step segments
  5.45 ps against a bar of 7.48 ps (``ring_out[5]`` of 1.3 at FF, step
  10.96 ps) and 4.66 ps against 6.71 ps (``ring_out[7]`` of 2.2 at FF, step
  9.42 ps). Every line is in ``runs/r27_model_check.txt``. The block
  sessions took 1,554 to about 3,600 s each, one thread each, beside the
  other runs.
- The abstracts' outline and 199 signal pins equal ``handoff/itp.lef``.
- ``make signoff``: SIGNOFF FAIL itp, 28 passed, failed: clocks (the same
  four pins), ``record`` not judged since it records; own checks 5 passed,
  0 failed. ``clk`` insertion at SS 321.7 ps and skew 79.8 ps (TT 255.0 and
  64.9 ps, FF 216.3 and 57.2 ps), ``ring_clk`` 141.2 and 15.4 ps at SS;
  SLVT 0.00%; floorplan check, four-state reset check and scan shift on the
  final netlist pass. The skew at SS is 0.2 ps inside its bar.
- ``make 1ghz-signoff``: SIGNOFF FAIL itp_1ghz, 28 passed, failed: ir (the
  same drop), ``record`` not judged; own checks 5 passed, 0 failed.
  ``clk`` insertion at SS 304.5 ps and skew 58.6 ps (TT 243.4 and 53.1 ps,
  FF 207.9 and 49.7 ps), ``ring_clk`` 141.2 and 21.1 ps at SS; SLVT
  1.51% of the cells other than taps, fill and decap.
- Both targets exited with status 2 (make's for a failed part).
- The ``--record`` of both targets wrote the rows of ``itp`` and
  ``itp_1ghz`` in ``runs/signoff.csv``, which are committed with this
  record.
