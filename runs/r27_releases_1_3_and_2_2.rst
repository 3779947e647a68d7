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
