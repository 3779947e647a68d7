Run r20: release 1.1, the address fold as an ECO on 1.0's database
===================================================================

Release 1.1 folds ``req_pc[45:21]`` onto bits 20:9 ahead of the request
register. It was built in the clone of run r19, after that clone's ``make
signoff`` of 1.0, by the ECO's own targets. The clone was brought from
b57205a to 4e23de4 by ``git pull`` first, and ``make gds handoff`` then
found every 1.0 stage and view up to date, so the ECO started from the
database that r19 signed off (sha256 1bda712c... in run r19).

Steps and times, at 6 threads, while three DRC draws of r19 shared the
machine:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make fold-gds fold-synth fold-handoff``
     - 1,355 s
     - ECO stage 407 s, then fill, GDS, the patched copy's synthesis and the
       1.1 views; every timing model equal to the committed one
   * - ``make fold-signoff``
     - 2,465 s
     - nothing to rebuild; timing models against the flat block pass at SS, TT
       and FF; SIGNOFF PASS, 30 passed; own checks 5 passed, 0 failed;
       ``runs/signoff.csv`` rows of ``itp_fold`` recorded
   * - ``signoff run signoff/itp_fold.toml --release``
     - 1,366 s
     - SIGNOFF PASS, 31 passed, record included

The ECO stage
-------------

``flow/fold_edit.tcl`` read 1.0's final database, checked the south band
for router markers (the baseline), took out the fillers, added the cells and
locked every 1.0 cell for legalization. The fillers then went back with the
same command, so only those where new cells stand changed. The 1.0 stage's
window route, merge and measurement followed unchanged.

.. code-block:: text

   [INFO FLW-0148] 50 cells added for the fold
   [INFO FLW-0150] 87 nets to route
   [INFO FLW-0151] fill: 61 of 79359 fillers removed or changed, 105 placed
   [INFO FLW-0095] window of round 1: 154 tiles of 2 um, 1267 cells kept, 71 nets held as fixed routes and 34 as special wiring with 37 patches, ...
   [INFO FLW-0124] checker over 77.1 -5.0 119.0 7.8 um: 0 markers, 0 of them not in the baseline
   [INFO FLW-0164] round 1: setup 6.4 ps, hold 5.4 ps, 0 routing violations, 0 electrical, measured in 215 s
   [INFO FLW-0167] fold ECO took 407 s

One round sufficed, since the new inputs share the hold buffers of the
``req_pc[20:9]`` chains. The first development run of the stage wrote nets
and cells of the same name (``fold_upper_0_0``), which the structure check
could not read, so the XOR cells are now named ``fold_xor_*``.

Frozen table
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 50 (25 BUFx2 port buffers, 25 XOR2x1), fill not counted
   * - cells removed, moved, resized
     - 0, 0, 0
   * - nets rerouted
     - 87
   * - fillers replaced
     - 61 of 79,359 taken out where the new cells stand, 105 placed in the
       gaps beside them (``reports/fold_fill.rpt``)
   * - ports, pins, pin order, outline, placement, clock tree
     - unchanged

Paths through the new cells
---------------------------

``scripts/fold_paths.tcl`` timed the ECO's final database with the stage's
extraction:

.. code-block:: text

   req_pc[33] -> fold_input_33 -> fold_xor_0_0 -> fold_xor_0_1 -> fold_mix_0 -> hold8161
     -> hold10365 -> input7324 -> hold8162 -> u_request_stage.pc_q[9]/D    setup +306.0 ps (SS)
   req_pc[17] -> hold10366 -> fold_mix_8 -> hold8185 -> input7313 -> hold8186
     -> u_request_stage.pc_q[17]/D                                         hold +23.1 ps (FF)

Over the twelve registers of the fold, setup lies between +306.0 and +377.0
ps and hold between +23.1 and +34.3 ps. The block's worst paths are 1.0's
(run r19).

Sign-off
--------

``make fold-signoff`` ran ``signoff run signoff/itp_fold.toml --record``:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS itp_fold: 30 passed; not applicable: antenna, levels, faults, record

``signoff run signoff/itp_fold.toml --release -j 8 --out
build/signoff-fold-release`` then ran on the same built files, after
``make fold-signoff`` had ended and recorded its figures:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS itp_fold: 31 passed; not applicable: antenna, levels, faults

Equivalence proves the ECO's final netlist against the synthesis of the
patched copy, and the rtl check compares it with the patched RTL. The
gate-level runs are the first of the bench with the ring checks of r19 and
the fold cases, on the synthesized and final netlists of 1.1. Setup is +6.4
ps and hold +7.6 ps, as in 1.0, since the worst paths do not pass the new
cells. Power at the TT workload is 99.95 mW against 1.0's 100.02 mW. The
workload itself differs (4,107 against 4,141 cycles), since the bench's
addresses now carry random upper bits, which the fold sends into every
field. The drop on the worst rail is 1.79%. The project's own checks on the ECO's final views give
1.0's clock figures (``clk`` 310.8 ps and 67.8 ps at SS), an SLVT share of 0,
the floorplan, the four-state reset check and the shift through all nine
chains.

The three committed 1.1 timing-model pairs came from a development run of the
same stage on the database of run r17f. The clone's views equal them byte for
byte, and its abstract and pin order equal 1.0's committed files.

What was not done: the stage repeats, in ``flow/fold_eco.tcl``, the session
procedures of ``flow/eco.tcl``, which stays unchanged because it is an input
of 1.0's ECO stage. The fold's inverted bits 1 to 11 cannot be caught by any
bench (``doc/verification.rst``).
