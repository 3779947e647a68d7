Run r24: sign-off of releases 1.2 and 2.1
=========================================

Run r24 signed off the views of 1.2 and 2.1 in the clone of run r23
(``/work/r23a``, cloned clean from a5e0d82, a path of the same length as
r19's), brought to d912e41 with ``git pull``. Its layouts of 1.0, 1.1 and 2.0
were those that r23 had built; no layout stage key changed at the pull, and
no layout stage ran.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make fold-handoff THREADS=6`` and ``make 1ghz-handoff THREADS=8``,
       side by side, with a refinement that halved bent load segments down
       to 0.02 fF and had no round limit
     - d21bf7d, not kept
     - stopped after about 35 minutes
     - the outputs sessions added a point at every step of an output's
       figures (below), over 40 points between 23 and 35 fF at 2.1's SS
       alone in the part of its log that was read; the commit was dropped and the generator stays as in r23
   * - ``make fold-handoff THREADS=6`` and ``make 1ghz-handoff THREADS=8``,
       side by side
     - d912e41
     - 1,634 s and 1,469 s of sessions
     - the views of r23 again (the generator's key had changed and changed
       back); all twelve models byte-equal to the committed ``handoff/1.2``
       and ``handoff/1ghz`` files
   * - ``scripts/port_steps.tcl`` at SS, TT and FF on both final databases,
       six single-threaded sessions side by side
     - d912e41 (script committed after the run)
     - about 5 minutes each
     - the step load and height of every output (``runs/r24_port_steps.txt``)
   * - ``make signoff THREADS=6`` and ``make 1ghz-signoff THREADS=8``, side
       by side
     - d912e41
     - 6,622 s and 5,006 s
     - see below; both exit with an error from the model check
   * - ``signoff run signoff/itp_1ghz.toml --release -j 8``
     - d912e41
     - 694 s
     - SIGNOFF PASS itp_1ghz: 30 passed (lock, rebuilt 10 of 10 and record
       among them); not applicable: frozen, antenna, levels, faults
   * - ``signoff run signoff/itp_fold.toml --release -j 8``
     - d912e41
     - 628 s
     - SIGNOFF PASS itp_fold: 31 passed (lock, rebuilt 8 of 8 and record
       among them); not applicable: antenna, levels, faults

``make signoff`` (6,622 s):

- 1.0: the views unchanged; 1.0's models as released pass their check (0.00 ps
  on the requirements and insertion, 0.08 ps on clock to output);
  ``signoff run signoff/itp.toml``: SIGNOFF PASS itp: 29 passed (``rebuilt``
  8 of 8); the project's own checks 5 passed, 0 failed.
- 1.1 and 1.2 (``make fold-signoff``): the views unchanged; the model check
  passes every comparison at SS and TT and misses the midpoint bar at FF (12
  of 57 lines, below); ``signoff run signoff/itp_fold.toml``: SIGNOFF PASS
  itp_fold: 30 passed; the project's own checks 5 passed, 0 failed.

``make 1ghz-signoff`` (5,006 s): the model check passes every grid point and
misses the midpoint bar at SS, TT and FF (21 of 171 lines, below); the
abstract's outline and 199 signal pins equal 1.1's; ``signoff run
signoff/itp_1ghz.toml``: SIGNOFF PASS itp_1ghz: 29 passed (``rebuilt`` 10 of
10); the project's own checks 5 passed, 0 failed.

The model check's block sessions took 1,270 to 2,850 s each (one thread, six
or eight at a time); they are most of both targets' time.

``signoff run --record`` in ``make signoff`` wrote 1.0's bench cycles
(4,133, from 4,141) and power (99.97 mW, from 100.02 mW) into
``runs/signoff.csv``: the bench of 283fc67 adds the locked ring phases to
``core_reset``, which changes the workload's length.

Checksums
---------

sha256, first 20 digits, unchanged since r23 since no stage ran:

.. code-block:: text

   367a75fe828b4c360a3e  build/flow/1_synth.v          equal to r19
   d65808bca04bd6f76f69  build/flow/6_final.odb        r19: 1bda712cca7bcf8f187b
   05e10dac08250c80c7bd  build/fold/synth/1_synth.v    not recorded in r20
   672de3b0df5a85e2fa18  build/fold/flow/6_final.odb   not recorded in r20
   84afa51bf5edd486d980  build/1ghz/flow/1_synth.v     equal to r22
   384ad49edd8c81abee30  build/1ghz/flow/6_final.odb   equal to r22
   687b0ed9e4e7ef2d808c  build/1ghz/handoff/itp.v      equal to r22
   18be85f85bb6296ca7c6  build/fold/handoff/itp.v
   f175899e72e7ee367b23  build/handoff/itp.v

1.0's final database differs from r19's in its bytes (run r23 gives the
reasons found); every 1.0 view rebuilt from it is byte-equal to the released
one (``rebuilt`` 8 of 8). Run r20 recorded no checksum of 1.1's netlist or
database, so neither can be compared; ``rebuilt`` compares 1.1's views.

The model check
---------------

Largest differences by arc kind, corner and release, over ``func``, ``shift``
and the free pass, grid / midpoints, in ps (integration notes, Timing models;
every line in ``runs/r24_model_check.txt``):

.. code-block:: text

   arc kind          1.2 SS       1.2 TT       1.2 FF        2.1 SS        2.1 TT        2.1 FF
   setup             0.00/0.61    0.01/0.65    0.00/0.49     0.00/0.26     0.00/0.41     0.00/0.24
   hold              0.00/0.76    0.00/0.62    0.00/0.41     0.06/1.95     0.79/1.99     0.22/1.97
   reset slack       0.00/0.02    0.00/0.02    0.00/0.01     0.00/0.06     0.00/0.02     0.00/0.07
   output, late      0.00/0.75    0.00/1.15    0.00/3.85 x   0.00/1.36     0.00/1.35     0.00/2.54 x
   output, early     0.00/0.70    0.00/1.02    0.00/3.47 x   0.00/1.23     0.00/1.23     0.00/2.29 x
   transition, late  0.00/1.15    0.00/1.73    0.00/5.26 x   0.00/2.12 x   0.00/2.13 x   0.00/4.17 x
   transition, early 0.00/1.15    0.00/1.73    0.00/5.26 x   0.00/2.12 x   0.00/2.13 x   0.00/4.18 x
   insertion, late   0.00/0.42    0.00/0.42    0.00/0.35     0.00/0.25     0.00/0.25     0.00/0.23
   insertion, early  0.00/0.32    0.00/0.34    0.00/0.30     0.00/0.19     0.95/1.13     0.06/0.17
   (x: the 2 ps midpoint bar missed)

The figures that the failure lines print are ``ring_out[5]`` at 77.65 fF and
``ring_out[7]`` at 72.16 fF (1.2, FF), ``scan_out[2]`` at 45.36 fF (2.1, SS
and TT) and ``scan_out[0]`` at 80.79 fF (2.1, FF). Each is the middle of a
load segment that holds a step of that port (``runs/r24_port_steps.txt``):
``ring_out[5]`` 10.61 ps at 76.39 fF between points 76.28 and 79.02 fF,
``ring_out[7]`` 8.62 ps at 72.97 fF between 70.79 and 73.53 fF,
``scan_out[2]`` 4.44 ps at 45.33 fF between 44.64 and 46.08 fF, and
``scan_out[0]`` 8.32 ps at 81.32 fF between 79.40 and 82.18 fF. The lines
print up to ten figures each, so figures beyond those ten are not named
there.

Steps at the output ports
-------------------------

A probe of this run (a script that was not kept) swept 2.1's
``scan_out[2]`` at SS in 0.1 fF steps from 43.2 to 47.5 fF,
which showed its port transition rising by 0.615 ps each step and by 4.93 ps
between 45.3 and 45.4 fF, and its clock to output by 0.26 ps each step and
2.57 ps there. ``report_dcalc`` of its driver (a BUFx2) gave the pi model
C2 0.0455 fF, Rpi 0.138 kohm, C1 45.51 fF and an effective capacitance of
44.09 fF at 45.3 fF, and C1 45.61 fF with an effective capacitance equal to
C1 at 45.4 fF. OpenSTA's DMP delay calculation takes its zero-C2 form once
C2 is below a thousandth of C1, which happens there.
``scripts/port_steps.tcl`` finds that load for every output by bisection and
times each port 0.01 fF below and above its own:

.. code-block:: text

   SUMMARY SS: 72 output ports, 62 steps inside the load limit, 17 over 2 ps, 0 over 4 ps   (1.2)
   SUMMARY TT: 72 output ports, 63 steps inside the load limit, 18 over 2 ps, 0 over 4 ps   (1.2)
   SUMMARY FF: 72 output ports, 66 steps inside the load limit, 21 over 2 ps, 3 over 4 ps   (1.2)
   SUMMARY SS: 72 output ports, 63 steps inside the load limit, 23 over 2 ps, 1 over 4 ps   (2.1)
   SUMMARY TT: 72 output ports, 63 steps inside the load limit, 18 over 2 ps, 1 over 4 ps   (2.1)
   SUMMARY FF: 72 output ports, 64 steps inside the load limit, 19 over 2 ps, 2 over 4 ps   (2.1)

A table interpolates a step linearly, so at the middle of the segment that
holds it a model is off by half the step, however close its points are; a
step over 4 ps cannot meet the 2 ps bar. The bar was set before the first
run of r23 and was not changed. With a missing SPEF, ``port_steps.tcl``
stops with ``FAIL port_steps: .../itp.spef does not exist``.
